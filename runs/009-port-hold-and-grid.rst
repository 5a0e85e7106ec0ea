Port hold margin and supply grid
================================

Run 008 passed sign-off with two thin figures: hold at the fast corner was +3.0 ps, on a port
path, and the static drop was 2.69% of the 3% limit. Both left almost nothing for the baseband
top. This run rebuilt the layout from the grid on with the fixes below and ran the sign-off
command's grid, slack, clocks, electrical, drc and ir checks on it (``--only``).

Hold at the ports
-----------------

Run 008's 30 worst hold paths at the fast corner all started at a port, 20 of them at
``cfg_wdata``. The worst::

  cfg_wdata[25] (in)                          0.0345
  input27/Y (BUFx2_ASAP7_75t_R)        0.0142   0.0487
  hold10041/Y (BUFx2_ASAP7_75t_R)      0.0133   0.0620   data arrival
  u_regport.write_data_q[25]/CLK               0.0428   capture clock, late
  clock uncertainty                    0.0080   0.0508
  library hold time                    0.0083   0.0591   data required
  slack (MET)                                   0.0030

The input delay counts from the early arrival at the reference register
(``u_regport.address_q[10]``, 33.8 ps), and the capture register's late arrival is 9.0 ps
after it: about 4 ps of that is the 5% derate on either side of a 40 ps tree, the rest the
capture register's place on its branch. The input buffer and one hold buffer give 28 ps of
delay, just enough. The cause is the repair: port paths are the shortest in the block, and the
flow repaired them to its hold margin of 5 ps at the clock tree and to 0 ps in the ECO, on its
own extraction, which reads about 2 ps more optimistic than the sign-off's.

The fix leaves the budgets alone. The flow's own constraints give every port a minimum delay
12 ps tighter than the interface's, so that repair and ECO add delay to port paths until they
have 12 ps more than the budget asks. The specification now gives 8 ps at the fast corner as
the block's hand-off margin, and the layout report checks it on every port path in both modes.

Supply drop
-----------

The IR report put the worst drop of both nets at the register file macro
(``u_drift.u_state.u_mem``): 18.2 mV (VDD) and 18.8 mV (VSS). Every other instance stayed under
8.3 mV, the SRAMs at 7.4 to 8.5 mV and the cells at about 1.2% or less::

  drop/VDD  2.606 % (at most 3), 18.2 mV at u_drift.u_state.u_mem (191.867, 44.976)
  drop/VSS  2.6873 % (at most 3), 18.8 mV at u_drift.u_state.u_mem (191.867, 44.208)

The register file draws 7.7 mW (its Liberty's internal power and the counted 1 mW) through a
6.08 um wide footprint. Its current came up through three M5 straps of 0.12 um, 11 vias to the
core's M6 straps and 33 two-cut vias to its M4 pins (counted in the routed DEF). We read the
extra 10 mV as the drop in those vias and the short M5 and M6 runs between them. None of it was in M1 to M4 near the context register
file. The changes cost no signal track outside the register file's footprint:

- The register file has a macro grid of its own: M5 straps of 0.216 um at a 1.08 um pitch, in
  place of 0.12 um at 2.16 um, which doubles the crossings and the cuts in each via.
- The M8 and M9 straps, which carry no signals, moved from a 21.6 um to a 10.8 um pitch. The
  block now has 31 VDD and 32 VSS pin straps on M9.
- Only the M9 straps reach the die edge. The M8 straps had done so too, and their ends came out
  as supply pins in the abstract. That last change came after the checks below and was judged
  by run 010.

Results
-------

=============================  =========  =========
Figure                         Run 008    Run 009
=============================  =========  =========
Setup slack (SS, func)         +34.4 ps   +32.5 ps
Hold slack (FF)                +3.0 ps    +5.3 ps
Port hold slack (FF)           +3.0 ps    +14.7 ps
Ports under 8 ps at FF         30         0
IR drop VDD                    2.61 %     1.23 %
IR drop VSS                    2.69 %     1.38 %
Worst SRAM (VSS)               1.22 %     0.70 %
Worst cell (VDD)               1.17 %     0.77 %
Clock slew at TT               36.1 ps    34.8 ps
Port register skew (SS, clk)   13.8 ps    12.7 ps
=============================  =========  =========

The worst hold path is now an internal scan path (``u_drift.first_drift_9[12]`` into
``u_drift.g_state[11].first_drift_q[7]/SI``), not a port. Global routing ended without
overflow, and the router's DRC was clean after the ECO. The sign-off DRC passed on its sample
of 63 of the die's 315 windows. The drop is below the 2.0% aimed at, so no change in M1 to M6
was needed.
