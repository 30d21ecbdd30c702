First load message and BUSY gap
===============================

Two faults of the top's control RTL, which release 1.1's top and release
1.2's patched top share, so ``stu_top``, ``stu_top_eco`` and
``stu_top_1100`` all had them. The tile is not involved.

Cause
-----

- A commit that waited in load mode did not close the port, and the
  ingress's "no message yet" boundary term was the state before the
  cycle's accept. The commit could therefore be applied in the very cycle
  that took the load's first message. The apply cleared the row counters
  and loaded the new mode, so that message became part 0 of a word that the
  next message overwrote (load commit) or a first half that the next
  message overwrote (compute commit). The message was taken and lost.
- ``BUSY`` was ``vector_open | buffer_full | feeder_busy | drain_busy``.
  The ingress clears ``vector_open`` at the edge E that takes a vector's
  last message, and the buffer reads full only at E + 1, so with the rest
  of the unit idle the status sample taken at E + 1 read ``BUSY`` 0.

Fix
---

- 8ccf6e0: a commit that waits while the load has taken no message closes
  the port from the next cycle, as a waiting commit does between vectors,
  and the boundary term reads the same state. The assertion
  ``apply_takes_no_message`` holds in every bench run that no commit is
  applied in a cycle that takes a message.
- 628972e: ``vector_complete`` counts in ``BUSY``. The other hand-overs
  between its terms were read and have no gap.
- Two new tests in the released bench, which the ECO bench carries: the
  first load message races in ``modes`` (a load commit and a compute
  commit, 12 offsets at four phases each) and the ``BUSY`` poll in ``apb``.

Bench runs before and after
---------------------------

The simulator, four threads, ``make bench`` and ``make eco-bench``, with
the new bench on the RTL of 47418d7 (before) and of 628972e (after). The
released bench at 1.0 GHz before the mend::

   ERROR 210794.445 ns cycle 210794 [modes first load message load commit race at offset 5, phase 0.12]: STATUS 019, SKIP_COUNT 5, PASS_COUNT 212 after the race, expected 009, 5, 212
   ERROR 210794.445 ns cycle 210794 [modes first load message load commit race at offset 5, phase 0.12]: 44 of the second row's 45 messages left untaken, 0 expected with the message first
   ERROR 256737.375 ns cycle 256737 [modes first load message compute commit race at offset 5, phase 0.12]: STATUS 021, SKIP_COUNT 0, PASS_COUNT 44 fit neither order of the race
   ERROR 10340.500 ns cycle 10341 [apb BUSY poll, last message 11 clk edges after the reference]: STATUS 011 read at 10205.370 ns, 48.9 ns after the vector's last message: BUSY clear

``modes`` failed with 12 errors, at offset 5 in all four phases, and
``apb`` with 1. The ECO bench failed on the same races (at 211320.425 ns
and 257355.425 ns) and on two ``BUSY`` reads (offset 21), and both benches
failed in the same way at 909 ps (``BUSY`` at offset 12).

=========================================  ===========================  ============================
Test (both benches, 1.0 GHz and 909 ps)    Before the mend              After the mend
=========================================  ===========================  ============================
first load message load commit race        fails at offset 5            28 message first, 20 request first
first load message compute commit race     fails at offset 5            28 message first, 20 request first
``BUSY`` poll                              1 or 2 reads with BUSY clear  0 of 536 reads (590 at 909 ps)
=========================================  ===========================  ============================

Offsets -2 to 4 came out message first and 5 to 9 request first. Sign-off's
bench (``--only lock,design,bench``) passed 16 of 16 items on ``stu_top``
and on ``stu_top_eco`` with the new bench and the mended RTL. With the late
synchronizer model bound, the old RTL lost the message at offset 6 instead
(taken after the load had ended), and the mended RTL passed ``modes`` and
``apb`` in both benches.

The new tests cost 82 us of simulated time in ``modes`` (313 to 395 us)
and 15 us in ``apb``. ``modes`` now runs past the 400 us watchdog of the
short runs, so it takes the default of 1 ms.

Layout
------

The mend changes every top, so each was laid out again by the full flow
from the mended RTL (the ECO then runs on the new released top). The tiles
are unchanged. Three faults of the flow showed on the way:

- The new netlist moved 44 pins of the 1.0 GHz top (``make
  check-top-pins`` failed), although core integration has taken the
  released positions. Both grades now place their pins from the committed
  plan (1654648).
- Sign-off's electrical check failed on the rebuilt 1.1 GHz top, where
  chain 43 ended 256 um from its pin and a BUFx2 drove the wire
  (development run, ``--only`` of every check but the function ones)::

     fail slew/func/SS: 1 pins over; worst scan_out_buffer_scan_out_43/Y 0.3204 ns (at most 0.32)

  The top now puts a BUFx4 at its own scan outputs (7a92dce).
- The ECO patch stage stopped with ODB-0370 when a new flop was nearest to
  the last flop of chain 42, since the buffer at ``scan_out[42]`` is
  dont_touch. The mark is lifted for the move (1c96c6c).

Development run ``first_load_layout`` on 1c96c6c: sign-off with every check
but lock, design, bench, coverage, mutants, gatesim, rebuilt, levels and
faults, four threads each, ``--record``. Every check that ran passed on the
three tops, DRC and LVS included; ``goals`` failed only on the bench
figures, which the run did not measure.

========================  ================  ================  ================
Figure                    ``stu_top``       ``stu_top_eco``   ``stu_top_1100``
========================  ================  ================  ================
Setup at SS, before       +108.6 ps         +108.3 ps         +81.4 ps
Setup at SS, after        +149.4 ps         +138.4 ps         +37.7 ps
Hold at FF, before        +10.1 ps          +10.3 ps          +10.6 ps
Hold at FF, after         +9.9 ps           +10.3 ps          +9.4 ps
Placed cells, after       13,254            13,778            13,398
Static IR drop, after     0.98%             0.98%             1.38%
========================  ================  ================  ================

"Before" is release ``release_1_4_1``. The 1.1 GHz top's worst setup path
is now ``rx_valid`` to ``rx_ready``, through the accept term that the
mend adds to the load-mode port decision. The ECO added 767 cells
(at most 968), removed 243 (at most 475), moved none and routed 1,627 nets
again (at most 1,876).

Runs ``first_load_power`` (``--only design,bench,power,record --record``
on each top, and ``--only design,bench,power`` on each tile) measured the
bench's figures and power on the same databases. The new bench moves the
workload window by 10 ns (13,795 to 18,037 ns at 1.0 GHz), and a tile's
power at TT is 2.446 mW at 1.0 GHz (was 2.440) and 2.536 mW at 1.1 GHz.
Without a passing run of the tile beside it, a top's power check counts
the tiles as nothing: it read 96.94 mW for ``stu_top``, 97.02 mW for
``stu_top_eco`` and 106.45 mW for ``stu_top_1100``. With eight tiles added
these come to 116.5, 116.6 and 126.7 mW, within 0.1% of release 1.4.1's
figures, so the tops' power rows of ``runs/signoff.csv`` keep those
figures, and the release run judges them. The other rows are this run's.
