Clock tree trials
=================

Run 013's instance power put 4.5 mW in the clock buffers, and almost all of it at the leaves::

  leaf buffers          1,530   3.78 mW   (1.34 internal, 2.43 switching)
  buffers above them      164   0.72 mW
  clock gates             249   0.27 mW

The ``clk`` tree has six to eight levels from the west edge, 1,670 leaf buffers after run 014
and about 26 mm of routed clock wire (7% of the block's wire). Its first level, one BUFx12
driving half the strip, takes 70 ps at the slow corner. A shallower trunk along the strip could
therefore save at most the few tenths of a milliwatt that the levels above the leaves draw, and
it would move the insertion that the top balances to. Fewer leaf buffers, each driving more
flops, was the change that the figures pointed to. Run 014's mean ``clk`` arrival at the port
registers was already 6 to 7 ps later than run 012's at every corner.

We tried two trees on run 014's netlist with the routed repair at 12 ps, each taken through
routing and the sign-off command's power and clocks checks. Both ran with four threads, so their
placement is not the release build's.

- Sink clusters of up to 32 flops across 30 um, in place of 24 across 20 um.
- The trunk cells BUFx16f and BUFx24 added to the tree's buffer list.

==============================  ===========  ===========  ===========
Figure                          Run 014      Clusters 32  Big buffers
==============================  ===========  ===========  ===========
Leaf buffers                    1,670        1,173        1,639
Levels                          6 to 8       6 to 7       7 to 8
Tree latency (tree builder)     323 to 342   309 to 332   326 to 343
Power                           66.69 mW     66.46 mW     66.90 mW
Clock network power             3.91 mW      3.63 mW      4.04 mW
``clk`` mean arrival, SS        301.7 ps     298.2 ps     309.7 ps
``clk`` mean arrival, TT        228.8 ps     228.8 ps     234.8 ps
``clk`` mean arrival, FF        186.7 ps     188.7 ps     192.2 ps
==============================  ===========  ===========  ===========

Larger clusters saved 0.23 mW but moved the fast corner's mean arrival 8.2 ps from release
1.0's, beyond the 8 ps hold margin that a top built for 1.0 has. The longer leaf wires count for
more at the fast corner, where the cells are quick. The bigger buffers cost power and insertion.
Neither was taken, and the tree stays as run 014 built it, with the port registers' mean
arrival 6 to 7 ps later than in release 1.0, which the release note gives as an interface
change.
