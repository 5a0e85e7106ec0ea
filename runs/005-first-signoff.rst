First sign-off
==============

The first whole sign-off of the routed layout passed 23 checks, among them slack at every
corner in both modes, DRC, LVS, routing, crossings, equivalence and the RTL check. It failed
on these:

::

  FAIL  clocks  slew/func/TT: 82.744 ps (at most 60),
        u_acc0.g_bank[2].command_data[14]$_DFFE_PP_/CLK; 157 of 15351 pins over
  FAIL  ir      drop/VDD: 7.8217 % (at most 3), 54.8 mV at u_drift.u_state.u_mem (191.867, 44.976)
  FAIL  sdc     input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
  FAIL  structure  11 constant outputs and 16 unread inputs not listed under [[allow]]
  FAIL  mutants 73.3 % (at least 85)
  ERROR record  runs/signoff.csv has no row for tabora_rcb

Clock slew. After the tree we had hung each macro's clock pin on the nearest leaf net. The 157
slow pins were the flops on those ten leaves, which now also drove a macro clock pin and its
wire. The register file's pins had also landed on a net that fed clock gates, so the macro was
clocked 150 ps ahead of the flops around it (207 ps against 355 ps).

IR drop. The drop map showed 55 mV at the register file macro and up to 29 mV in the centre,
where the context register file and the multipliers sit. Between straps the current runs along
the M1 and M2 rails, which are 0.018 um wide, and the M5 straps were 10.8 um apart.

The port, structure, mutant and record failures are entries of the sign-off configuration and
the testbench, not of the layout.

========================  ==========
Figure                    Value
========================  ==========
Setup slack (SS)          +29.4 ps
Hold slack (FF)           +2.3 ps
Clock slew at TT          82.7 ps
Clock skew                55.0 ps
IR drop                   7.82 %
Power                     101.5 mW
DRC markers beyond stock  0
========================  ==========
