Integration notes, 1.1 GHz grade
================================

The 1.1 GHz grade of the unit (``stu_top_1100`` with eight ``stu_tile_1100``)
has release 1.2's function and runs ``clk`` at 909 ps. Its outline, pins,
keep-out, bumps, supplies, macro placement, scan chains and test mode are
those of the 1.0 GHz grade in :doc:`integration`, so core integration takes
either grade on one floorplan. The hand-off is ``make handoff GRADE=1100``,
in ``build/handoff_1100``. This note gives only what differs.

Clocks
------

The grade's clock trees are its own, so the insertion from the clock pin to
the unit's registers differs from the 1.0 GHz grade's. The core balances the
router's registers to ``clk`` and the APB master's to ``pclk`` at the middle
of the range below, as in the 1.0 GHz grade.

========  ======  ===========  =========  ===================================
Clock     Corner  Earliest ps  Latest ps  Run
========  ======  ===========  =========  ===================================
``clk``   SS      290.4        437.0      ``release_1_5``
``clk``   TT      225.4        331.4      ``release_1_5``
``clk``   FF      187.9        274.1      ``release_1_5``
``pclk``  SS      97.8         106.8      ``release_1_5``
``pclk``  TT      74.2         81.4       ``release_1_5``
``pclk``  FF      61.0         68.1       ``release_1_5``
========  ======  ===========  =========  ===================================

Port budgets
------------

The router keeps 360 ps either way, since its own share does not shrink
with this unit's grade, so the unit has 519 ps of the 909 ps period at its
router ports. APB and scan keep their 1.0 GHz budgets. Clock-domain
crossings and the resets are bounded to 909 ps, one core period.

==================  ========  =========  ========  ========  =======
Ports               Clock     Period ps  Delay ps  Setup ps  Hold ps
==================  ========  =========  ========  ========  =======
``rx_*``, ``tx_*``  ``clk``   909        360       30        8
``apb_*``           ``pclk``  10000      5000      300       8
==================  ========  =========  ========  ========  =======

Margins and power
-----------------

In the stand-in parent of ``make accept-top GRADE=1100`` the router inputs
keep +112.3 ps of setup at SS and +31.6 ps of hold at FF, and the APB
inputs +55.5 ps of hold at FF. Inside the unit the worst setup path is
``rx_valid`` into the ingress's ``rx_ready`` register (+37.7 ps at SS), and
the worst hold path at FF has +9.4 ps at the top and +9.8 ps inside a tile.

The unit draws 126.74 mW at TT on the workload, with the SRAMs at the
specification's 4.4 and 2.2 mW, against 116.59 mW in the 1.0 GHz grade.
The static drop is 1.383% at the top and 0.169% in a tile, 1.552% on VDD
in all against 3%. All figures are from ``release_1_5``.
