Macro clock gates
=================

Run 012's power report put 83.7 mW of the block's 101.5 mW in the macros. Of that, 46.0 mW is
the counted figure per instance and 37.7 mW the macros' own Liberty power, which charges
1.345 pJ on every edge of a clock pin whether or not the macro is enabled::

  u_drift.u_state.u_mem   fakeregfile_32x46   6.739 mW   two clock pins
  u_acc0.u_bank2.u_mem    fakeram_256x64      3.445 mW
  u_ref.u_mem             fakeram_256x64      3.435 mW

On the workload each bank's ``ce_in`` is high on 17% of the cycles, the reference store's on
8%, and the register file's read and write enables on 2.3% and 1.5%.

Each memory wrapper now gates its macro's clock pins with the pin's own access (``rcb_icg``,
test enable on ``scan_en``), one gate for each of the eleven pins. The clock tree stage took the
macro pins off the clock before the tree and hung each on a buffer beside the nearest leaf
afterwards. It now does the same with the gates. Each gate is fed one level above the leaf's
input net and drives a BUFx4 beside the leaf, which drives the macro pin, since a gate is slower
than a buffer. At the clock tree stage (placement parasitics, capture edge at the slow corner)
the macro pins' arrivals compare as follows:

====================  ==================  ==================
Macro pin             Run 012 (ps)        Run 013 (ps)
====================  ==================  ==================
banks, lane 0         1137.6 to 1141.5    1134.3 to 1140.0
banks, lane 1         1130.4 to 1133.9    1135.0 to 1141.7
reference store       1134.2              1128.9
register file, read   1165.2              1141.4
register file, write  1165.3              1139.1
====================  ==================  ==================

The layout was rebuilt from synthesis and the sign-off command's power, slack and clocks checks
ran on it (``--only``).

::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  figures: power_mw=70.302 period_ns=0.8138 setup_slack_ns=0.019265 hold_slack_ns=0.011123

==========================  =========  =========
Figure                      Run 012    Run 013
==========================  =========  =========
Power                       101.5 mW   70.3 mW
Macros, Liberty power       37.7 mW    6.4 mW
Standard cells              17.8 mW    18.0 mW
Setup slack (SS)            +32.5 ps   +19.3 ps
Hold slack (FF)             +10.3 ps   +11.1 ps
``clk`` mean arrival (SS)   294.9 ps   303.9 ps
``cfg_clk`` mean arrival    64.1 ps    100.5 ps
==========================  =========  =========

The setup path moved to ``m_axis_tready`` into ``u_out.occupancy[18]``. Synthesis gave 47,249
cells instead of 48,083 for a change of eleven gates, so placement and the tree moved with it.
The register port's flops were spread over 21 um of height instead of 7.5, and the tree builder
gave ``cfg_clk`` eight buffers in three to four levels instead of two in two, which is the
36 ps on its mean arrival. Run 014 rebuilt the netlist again and got the two-buffer tree back.
Not run: the other checks.
