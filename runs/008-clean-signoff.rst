Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit ``ba1adf3`` with an empty build folder, after
the outline was frozen at 341.334 x 85.32 um and coverage joined CI. It rebuilt synthesis, every
layout stage and the views in about five minutes, then ran the sign-off command and the
project's own checks, 23 minutes 49 seconds in all. The frozen outline is the one that
synthesis had given, so the layout came out equal to run 006's and every figure within the
recorded ones.

::

  PASS  slack        42 of 42 items passed, 364 s
        setup/func/SS 0.034431 ns (at least 0), u_drift.g_cordic[5].y_q[6]$_DFF_P_/QN
          to u_drift.g_cordic[6].y_q[17]$_DFF_P_/D
        hold/func/FF 0.002952 ns (at least 0), cfg_wdata[25] to u_regport.write_data_q[25]$_DFF_P_/D
  PASS  mutants      2 of 2 items passed, 886 s
  PASS  ir           2 of 2 items passed, 1085 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed on the same layout: the loop report (worst slack +41.2 ps
through ``u_corr``, no exception), the scan shift of all eight chains, the threshold share
(SLVT 5.2% of 59,084 cells), the layout report and the floorplan and chain check.

==========================  ==========
Figure                      Value
==========================  ==========
Cells after synthesis       48,073
Setup slack (SS, func)      +34.4 ps
Hold slack (FF)             +3.0 ps
Clock skew                  32.2 ps
Port register skew          13.8 ps
Clock slew at TT            36.1 ps
IR drop                     2.69 %
Power                       101.5 mW
Utilization                 57.8 %
Mutants caught              26 of 30, 20 of 20
Lines and branches covered  100 %, 100 %
==========================  ==========

The hold slack's worst path runs from the ``cfg_wdata`` port with its zero minimum input delay
into the register port's capture register; it is thin but the same at every run.
