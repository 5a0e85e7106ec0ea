Gated bank and multiplier registers
===================================

After run 013 the standard cells drew 18.0 mW. We traced every flop's clock pin back through
the tree in run 012's routed netlist and added up its power by unit. 12,099 of the 15,351
flops sat behind clock gates, and most of the rest loaded every cycle while their stage was
idle::

  unit      free-running flops   their power
  u_cmul    912                  1.83 mW    multiplier stages, a beat on 47% of the cycles
  u_acc0    903                  1.32 mW    bank command and write-back buffer registers
  u_acc1    902                  1.32 mW
  u_out     209                  0.33 mW
  u_in      141                  0.26 mW

Two RTL changes followed:

- Each bank's command data and both write-back buffer entries have a clock gate of their own,
  enabled by exactly the condition under which they loaded before, so every register loads the
  same values in the same cycles. 1,664 flops on 24 gates. The command word (8 flops a bank)
  also loads on reads and stays on the free clock. The equivalence check of ``rcb_acc`` alone,
  run 012's RTL against the new netlist, passed, and failed as it should when the drain term
  was taken out of one enable.
- The three multiplier stages are gated by the valid of the beat entering them (I+5 to I+7).
  Without a beat they hold instead of loading. The only consumers, ``u_acc0``, ``u_acc1`` and
  ``u_corr``, take the products only with a valid beat at I+7, so no port sees the difference.
  912 flops on 3 gates. A proof of the whole block against run 012's RTL ended undecided, so
  the argument and the bench stand for it.

``u_out``'s output register loads in every cycle except one that holds a refused beat, and the
workload never refuses one. ``u_in``'s pin registers load every cycle. Neither was gated. The bench's
eleven runs pass in both simulators, coverage stays at 100% of lines and branches, and the
mutant draw caught 26 of 30 and 20 of 20 in control logic, with the same four survivors as
release 1.0. Synthesis gave 45,897 cells (area 14,146.6 um2), from 47,249 (14,311.7) in run 013,
since the hold multiplexers went. 14,675 flops are now behind 276 gates.

::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  figures: power_mw=66.695 period_ns=0.8138 setup_slack_ns=0.026525 hold_slack_ns=0.009328

==========================  =========  =========  =========
Figure                      Run 012    Run 013    Run 014
==========================  =========  =========  =========
Power                       101.5 mW   70.3 mW    66.7 mW
Sequential power            8.5 mW     8.6 mW     6.0 mW
Clock network power         4.6 mW     4.8 mW     3.9 mW
Setup slack (SS)            +32.5 ps   +19.3 ps   +26.5 ps
Hold slack (FF)             +10.3 ps   +11.1 ps   +9.3 ps
``clk`` mean arrival (SS)   294.9 ps   303.9 ps   301.7 ps
``cfg_clk`` mean arrival    64.1 ps    100.5 ps   64.5 ps
==========================  =========  =========  =========

The hold figure is a scan path, ``g_stage[7].attributes_q[18]`` into
``u_acc0.g_stage[0].beat[11]/SI``, 0.7 ps under the 10 ps that release 1.0 kept inside the
block. The flow's extraction reads about 1 ps more optimistic than the sign-off's, so the routed
repair now aims at 12 ps. On the same placement that added 449 hold buffers (1,872 against
1,423) and gave hold +10.6 ps and setup +26.5 ps at sign-off (``--only slack``).
