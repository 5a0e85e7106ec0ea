Recorded sign-off after closure
===============================

``make signoff RUN=010 SIGNOFF_ARGS=--record`` ran in the working build after the closure
changes of run 009 and the hand-off views had landed (commit ``5f2b851``). The layout was rebuilt
from the grid on, since only the M9 straps reach the die edge now. The whole run, with the
project's own checks, took 17 minutes 41 seconds.

::

  PASS  slack        42 of 42 items passed, 339 s
  PASS  ir           2 of 2 items passed, 980 s
        drop/VDD 1.2251 % (at most 3), 8.58 mV at u_drift.u_state.u_mem (191.867, 44.976)
        drop/VSS 1.3766 % (at most 3), 9.64 mV at u_drift.u_state.u_mem (191.867, 44.208)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tabora_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal run 009's, so the shorter M8 straps changed nothing that sign-off measures.
The abstract now has supply pins on M9 only (31 VDD and 32 VSS straps).

The project's own checks passed on the same layout:

- loop report: 5,896 paths through ``u_corr`` at each corner, worst setup +36.4 ps at the slow
  corner and worst hold +11.6 ps at the fast one, no exception, no data pin untimed;
- layout report: utilization 58.0%, ``clk`` insertion 350.3 ps and latency spread 87.5 ps at
  the slow corner, worst port hold slack +17.0 ps at the fast corner on the flow's extraction
  (``cfg_wdata[5]``), in both modes;
- views check: 332 port checks at each corner within 0.9 ps of the block's own timing;
- the scan shift of all eight chains, the threshold share, the floorplan and chain check and
  the four-state bench runs.

The loop report's exception scan, rewritten in this round, was first seen to fail on its two
bad inputs (``make loop-report-demo``). The sign-off DRC ran on its sample of 63 of the die's
315 windows.

==========================  =========
Figure                      Run 010
==========================  =========
Setup slack (SS, func)      +32.5 ps
Hold slack (FF)             +5.3 ps
Port hold slack (FF)        +14.7 ps
Clock slew at TT            34.8 ps
Port register skew (SS)     12.7 ps
IR drop                     1.38 %
Power                       101.5 mW
Cell area                   10,281 um2
Mutants caught              26 of 30, 20 of 20
==========================  =========
