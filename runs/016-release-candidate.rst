Release candidate with moved pins
=================================

``make signoff RUN=016 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``e9d0dbc`` with
an empty build folder. Its first attempt stopped at the layout picture, which had no colour for
the reference store's new clock gate (fixed in ``b44585f``). The second, from ``b44585f``, gave
SIGNOFF PASS with every project check passing, and ``signoff run --release`` passed on the same
build::

  PASS  goals        4 of 4 items passed
        power_mw 66.712 (at most 80)
  SIGNOFF PASS tabora_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  $ signoff run signoff/tabora_rcb.toml --release --out build/signoff-release
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was not released. Reading its views for the integration notes showed that the pins had
moved, which the checks do not judge, since they hold pins to their edges and layers only::

  port            release 1.0 (um)     run 016 (um)
  s_axis_tdata    157.356 to 166.764   149.100 to 158.508   north
  m_axis_tdata    121.744 to 142.480   133.008 to 153.744   south
  cfg_rdata       75.276 to 78.252     72.684 to 75.660     west

The pin placer chooses a position inside each edge's region from the netlist, and the netlist
had changed. A top built for release 1.0 routes to the old positions, so the pins were frozen at
1.0's (run 017). The mean ``clk`` arrival at the port registers was also 6.2 to 6.8 ps later than
1.0's at sign-off, and 7.0 to 7.9 ps later in the hand-off insertion table, close to the 8 ps hold
margin that the block hands over.

==========================  =========  =========
Figure                      Run 012    Run 016
==========================  =========  =========
Power                       101.5 mW   66.7 mW
Setup slack (SS)            +32.5 ps   +26.5 ps
Hold slack (FF)             +10.3 ps   +10.6 ps
IR drop                     1.38 %     0.63 %
``clk`` mean arrival, SS    294.9 ps   301.7 ps
``clk`` mean arrival, FF    180.5 ps   186.7 ps
``cfg_clk`` mean, SS        64.1 ps    64.5 ps
Cells after synthesis       48,073     45,887
==========================  =========  =========
