Pilot check ECO, first sign-off
===============================

The first build of the pilot check as an ECO on release 1.1's routed database
(``make final ECO=pilot`` and ``make views ECO=pilot``, working tree of commit
``0f16225``), followed by ``signoff run signoff/tabora_rcb_pilot.toml``. The bench was still
release 1.1's, on the patched RTL, because the pilot check's cases were not written yet.

Three things failed on the way, each mended before the run below:

- The sign-off's netlist reader stopped on the ECO's netlist: ``Cannot add cell
  `\pilot_drop_early' because a signal with the same name was already created``. The stage had
  named each new cell after the net that it drives. Cells now end in ``_gate``.
- The ``[frozen]`` check could not read release 1.1's database: ``incompatible database schema
  revision 0.139 > 0.129``, because the layout tool writes a newer schema than the sign-off's
  reader takes. Its start is now release 1.1's final DEF, which the frozen flow writes with the
  database.
- In the flow's own timing ``drop_pilot`` closed at +10.4 ps of setup, against +22.4 ps for
  release 1.1's worst path. Its next value was an AND4 of the skid entries' ``good`` bit, which
  ends late in the range check, and three early inputs. The early inputs now meet in an AND3,
  and ``good`` enters a final AND2: +43.0 ps.

Repair, held to the new nets, added two hold buffers, one on each new flop's scan input
(+18.3 and +17.0 ps before, +31.9 and +30.6 ps after at the fast corner). No other repair was
needed.

::

  PASS  frozen       7 of 7 items passed
        note: clock_tree: frozen.except allows 2 changes
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  goals        9 of 9 items passed
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for tabora_rcb_pilot: run once with --record, and commit it
  SIGNOFF FAIL tabora_rcb_pilot (not signed off): 29 passed; failed: record

==============================  ===========  ============
Figure                          Release 1.1  Pilot ECO
==============================  ===========  ============
setup slack, SS (sign-off)      +27.57 ps    +27.57 ps
hold slack, FF (sign-off)       +10.75 ps    +10.75 ps
worst setup, flow's extraction  +22.40 ps    +22.40 ps
worst hold, flow's extraction   +12.04 ps    +12.04 ps
power on the workload           66.28 mW     66.29 mW
static drop, VDD                0.59%        0.59%
cells added                                  19
cells removed, resized, moved                0, 0, 0
nets routed again                            46
==============================  ===========  ============

The 19 cells are the 17 of the change and the two hold buffers. The ECO stage's own report
gives the least slack of the change's pins: setup +41.3 ps at the skid entries' ``good`` bit,
hold +26.5 ps at the scan input after ``status[3]``. The nets routed again are the 17 cells'
nets, the two clock leaves (``clknet_leaf_71_clk``, ``clknet_leaf_64_clk``), both scan enable
nets, the reset net ``drop_disabled`` reads, the nets that lost a pin to the change and the scan
links on either side of each new flop.

Against release 1.1's views the ECO's clock insertion moved by 0.04 ps at the slow corner and
not at all at the others, the ``rst_n`` bound by 0.64 ps, every Liberty arc by at most 1.2 ps,
and the abstract not at all. The project's own checks passed on the ECO's layout: loop report
(+40.55 ps setup, +12.46 ps hold), scan shift with chains 4 and 6 at 2,183 flops, threshold
share 4.1%, layout report (port hold +24.8 ps), floorplan and chain check, and views check
(within 1.24 ps). The four-state runs were not run, because the bench had no pilot run yet.
