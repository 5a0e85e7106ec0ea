First sign-off with spare cells
===============================

Release 1.3 lays the block out again from release 1.2's sources with spare cells. The spare
stage put 46 groups of 27 cells on the 17 x 4 grid, 1,242 cells and 150.2 um2, each cell at most
2.04 um from its group's point. On the flow's own timing the layout closed as the same sources
did without the stage, built side by side from commit ``22da9aa``:

==================================  ===============  ============
Flow's worst slack, ps              without spares   with spares
==================================  ===============  ============
setup, detailed placement (SS)      +20.7            +21.4
setup, clock tree (SS)              +18.3            +21.2
setup, global route (SS)            +20.1            +23.1
setup, final (SS)                   +23.9            +25.1
hold, final (FF)                    +11.4            +11.9
global route overflow               0                0
wire length after global route, um  506,800          509,955
==================================  ===============  ============

A first full sign-off of that layout, not recorded, passed every check but the record, whose
rows are release 1.1's. The floorplan check, extended for the spares meanwhile, then read that
layout's final DEF and failed on all 46 groups::

  FAIL spare_20_sdfh_0 is SDFHx1_ASAP7_75t_R, not SDFHx1_ASAP7_75t_L

Spare flops are left unmarked, because the tree builder stops on a marked flop, and the repair
after the tree had resized every LVT spare flop to RVT. The flop is now marked once the tree is
built (``cdbd0d1``), and all 46 stay LVT. The flow's final setup became +23.0 ps and hold
+12.0 ps.

Run 022 is ``make signoff RUN=022`` on that flow, at commit ``901c1fd`` in a working tree whose
only other changes were to documents, so it is not a clean checkout. It took 15 minutes 18
seconds with the flow already built.

::

  SIGNOFF FAIL tabora_rcb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
  FAIL  record       16 of 18 items passed, 0 s
          fail cell_area_um2: 10471, recorded as 10198 (within 204)
          fail excepted_endpoints: 7516, recorded as 7512 (within 0.02)
  PASS  faults       7 of 7 items passed, 107 s

The record held release 1.1's figures. The cell area grew by 271 um2 against release 1.2
(10,200 um2 in run 021), 150 um2 of it the spares, and the excepted endpoints are release 1.2's
(7,516 in run 021), so the release run records the new figures. Every project check
passed: the twelve four-state runs on the RTL and on the routed netlist, the loop report
(+53.14 ps setup at SS, +13.14 ps hold at FF, 0 exceptions), scan shift with 15,349 chained
flops and 92 spare flops apart, threshold share (3.3%), layout report (port hold 17.2 ps at
``s_axis_tdata[35]``), the floorplan and chain check with every group, and the views check
(within 0.83 ps).
