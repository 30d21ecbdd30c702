Top, register fanout
====================

The fanout check (``make check-fanout``) on the placed top of 25247b0, with
the routed tile's netlist linked in, found two registers of the APB side
over the limit of 24 sinks::

   stu_top: 22266 register outputs, 2 over 24 sinks
     111        0  u_cdc.u_apb_reset_sync.q$_DFF_P_/QN
      56        0  regs_apb_reset$_DFF_P_/QN

The first is the clk-side synchronizer of the APB side's reset, which clears
the 103-bit status holding register. The second is the APB reset tree's leaf
for the register file, which resets the bus outputs and the staging
registers. A buffer tree cannot help, since the target counts through
buffers. The layout's register copy stage would have copied both (six
copies in a trial), but the copies stand off the scan chains, so we split
the loads in the RTL instead (1bedf0e): five registered copies of the
synchronized reset clear the holding register a cycle later, and the
register file takes five leaves of the APB tree, one for each register
group, at the same depth of the tree as before.

=========================  ==========  =========
Register                   Before      After
=========================  ==========  =========
APB reset synchronizer     111 sinks   5
APB register file leaf     56 sinks    5 leaves, at most 18
Worst register, top        111         23
=========================  ==========  =========

All twelve bench runs pass on the change. The routed top and its sign-off
run are redone on it.
