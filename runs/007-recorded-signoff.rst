Recorded sign-off
=================

The layout of run 006 was signed off once more with ``--record``, after the testbench had
gained the checks that the mutant score asked for. Every check passed:

::

  SIGNOFF PASS tabora_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults, record

==========================  ============
Figure                      Value
==========================  ============
Setup slack (SS, func)      +34.4 ps
Hold slack (FF)             +3.0 ps
Clock latency (SS)          296 ps
Clock skew                  32.2 ps
Port register skew          13.8 ps
Clock slew at TT            36.1 ps
IR drop                     2.69 %
Power                       101.5 mW
Core                        341.33 x 85.32 um
Cell area (no fill, taps)   10,269 um2
Utilization                 58.0 %
Wire length                 397,812 um
Router violations           0
==========================  ============

The figures were written to ``signoff.csv``. The figures of paths through the macros rest on
their typical-only views and are estimates.
