Frozen pins
===========

The pins stage now places every signal pin at the layer, centre and size that release 1.0's
abstract gives, from ``flow/pin_positions.txt``, which ``scripts/pin_map.py --positions`` wrote
from that abstract. On the rebuilt layout all 362 signal pins match run 012's DEF except the 163
pins on M7, whose shapes the placer makes 1 nm longer (0.070 um instead of 0.069) to reach the
layer's least area. The sign-off command's slack, power and clocks checks ran on the layout
(``--only``)::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  figures: power_mw=66.281 period_ns=0.8138 setup_slack_ns=0.027569 hold_slack_ns=0.010747

The placement moved with the pins, and the trees with it. ``clk`` came back to within a few
picoseconds of release 1.0's insertion, while ``cfg_clk`` got thirteen buffers in three levels
where 1.0 had two in two, because its flops spread over 23 um of width, more than one sink
cluster of 20 um.

==============================  =========  =========  =========
Mean arrival at port registers  Run 012    Run 016    Run 017
==============================  =========  =========  =========
``clk``, SS                     294.9 ps   301.7 ps   298.4 ps
``clk``, TT                     222.4 ps   228.8 ps   224.2 ps
``clk``, FF                     180.5 ps   186.7 ps   181.9 ps
``cfg_clk``, SS                 64.1 ps    64.5 ps    84.3 ps
``cfg_clk``, TT                 46.7 ps    47.0 ps    61.8 ps
``cfg_clk``, FF                 37.3 ps    37.5 ps    49.5 ps
==============================  =========  =========  =========

We tried to give ``cfg_clk`` its two-level tree back by keeping its sinks in a 16 um box beside
the register port's pins during global placement. The box held only the eight cells that
``cfg_clk`` reaches before the register port's own clock gates, and the changed placement gave
``clk`` a tree of 355 to 377 ps (tree builder's figure), 40 ps later than this run's 315 to 340.
The box was taken out again. The trees follow the placement closely, and no setting we have
holds both insertions to release 1.0's. We kept this layout, whose ``clk`` insertion the top
needs no change for, and the release note gives ``cfg_clk``'s new insertion as an interface
change.
