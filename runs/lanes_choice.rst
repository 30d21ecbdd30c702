Choice of LANES
===============

The first synthesis of the tile at ``LANES`` = 4 (run
``tile_first_synthesis``, commit 0b2514a) gave 15,048 cells, and its first
placement (run ``tile_first_placement``) 16,544. That is about 3,900 cells a
lane and about 600 for the tile's own logic, against the 5,500 a lane that
the plan's 24,000 cells a tile assumed.

We estimated the placed total of the unit for each accepted ``LANES``,
adding about 1,100 cells a tile for the clock tree and hold repair (the
kit's notes give about 800 hold buffers for 2,900 flops) and about 18,000
for the top's own logic with its tree and wire buffers:

=======  ===========  ============  ===========  =============  ========
LANES    Tile cells   Eight tiles   Outputs      Drain cycles   Total
=======  ===========  ============  ===========  =============  ========
3        about 13.7k  about 110k    96           96             128k
4        about 17.6k  about 141k    128          128            159k
5        about 21.5k  about 172k    160          160            190k
=======  ===========  ============  ===========  =============  ========

Five lanes would come nearest the planned 206,000 cells, but they break the
specification's throughput. Every lane holds four outputs in flight, so the
outputs of a pass are ``32 x LANES``, and the router takes one result a
cycle. The specification's pass is 128 outputs by 256 inputs, drained in 128
cycles, and the locked goals are 128 drain cycles and 384 cycles between
passes. At five lanes the drain alone takes 160 cycles, and the next pass
cannot issue before about cycle 409. Three lanes would keep the goals but
give 96 outputs, not the specified 128.

We keep ``LANES`` = 4. The design is not padded to reach the planned size:
its placed total stays about 20% below 206,000, and the README says so.
