Tabora-RCB 1.1 release note
===========================

Release 1.1 lowers the block's power on the bench's workload from 101.5 mW to 66.3 mW, with the
function, the 1228.8 MHz clock, the frozen outline and every limit of release 1.0 kept. It was
signed off in run 019: ``make signoff`` in a fresh clone of ``76cc326`` with an empty build
folder gave SIGNOFF PASS, ``signoff run --release`` passed on the same build with nothing open,
and the project's own checks passed on the same layout, the views check included.

What changed
------------

Run 012's instance power report showed where the power went. The macros' timing views charge
each clock edge whether or not the macro is enabled, so the nine 256x64 SRAMs and the register
file drew 37.7 mW of their own beside the 46 mW counted for them, while the banks are enabled on
17% of the workload's cycles and the register file's ports on 2% or less. About 3,250 flops,
most of them bank and multiplier registers, also loaded on every cycle while their stage was
idle.

- Each macro clock pin has a clock gate in the macro's wrapper, enabled by that pin's access,
  with its test enable on ``scan_en``. A gated cycle is one in which the macro would neither
  read nor write, and its read data holds, so the function does not change.
- Each bank's command data and write-back buffer entries load on a clock gate enabled by exactly
  their old load condition.
- The multiplier stages are gated by the valid of the beat entering them. Without a beat they
  hold rather than load, which no port can see.
- The clock tree stage takes the macros' gates off the clock before the tree is built and then
  hangs each one, with a buffer after it, beside the leaf nearest to its macro pin, one level
  higher in the tree, so that the gate adds no delay. The banks are clocked within 12 ps of
  1.0, the reference store 12 to 15 ps and the register file 24 to 45 ps earlier (run 019).
- The routed repair aims at 12 ps of hold instead of 10, so that 10 ps remain at sign-off.
- The pins are frozen at release 1.0's positions. The pin placer had chosen new positions
  inside each edge's region for the changed netlist (run 016), up to 11 um from 1.0's.
- The views check now compares each output port with the path that has the least slack once
  its clock credit is off. An output driven from two registers had failed it by 8 ps although
  the views were right (run 018).

This is a change of RTL after freeze, made for the power report above. The bench and its cases
did not change, and the mutant draw catches 26 of 30 and 20 of 20 in control logic, as in 1.0,
with the same four survivors.

Power by unit on the workload, from the sign-off's instance power report
(``scripts/power_by_unit.py``, counted as the specification's section Power says):

====================================  ============  ============
Unit                                  Run 012 (mW)  Run 019 (mW)
====================================  ============  ============
``u_in``                                      1.12          1.11
``u_table``                                   0.11          0.11
``u_phasor``                                  0.85          0.82
``u_cmul``                                    3.52          3.00
``u_corr``                                    0.39          0.35
``u_drift``                                   0.33          0.32
``u_acc0``                                    2.59          1.49
``u_acc1``                                    2.41          1.47
``u_out``                                     1.07          1.08
``u_regport``                                 0.01          0.01
``tabora_rcb``                                1.02          0.92
clock tree                                    4.33          3.23
standard cells, rows above                   17.75         13.93
accumulation banks, timing views             27.56          5.71
reference store, timing views                 3.43          0.39
register file, timing views                   6.74          0.26
macros, counted figure                       46.00         46.00
total                                       101.48         66.28
====================================  ============  ============

Interface change
----------------

Ports, pin positions and layers, the outline, the abstract's obstructions, the register map,
the port budgets and ``clk``'s insertion are those of release 1.0. The south edge's M7 pins are
1 nm longer (0.070 um), which the pin placer needs for the layer's least area. ``cfg_clk``'s
insertion is not that of 1.0. The top balances
each clock to the mean arrival at the block's port registers, and the tree builder gave the
register port's flops a tree of three levels in place of two (run 017), so ``cfg_clk``'s
mean is 12.2 to 20.1 ps later than in 1.0. The top must rebalance ``cfg_clk`` to these figures
(Tabora-RCB integration notes, section Clocks and resets):

=======  =======  ===========  ===========  ===========
Clock    Corner   1.0 (ps)     1.1 (ps)     Change (ps)
=======  =======  ===========  ===========  ===========
clk      slow     291.0        292.5        +1.5
clk      typical  218.6        218.8        +0.2
clk      fast     177.0        176.9        -0.1
cfg_clk  slow     64.4         84.5         +20.1
cfg_clk  typical  46.9         62.0         +15.1
cfg_clk  fast     37.4         49.6         +12.2
=======  =======  ===========  ===========  ===========

A top built for 1.0 that has not yet rebalanced keeps 12.6 ps of hold at the fast corner on the
block's worst register port input, above the 8 ps hand-off margin, and its register outputs
lose up to 20.1 ps of their 2.5 ns budget.

Views
-----

``make views RUN=019`` wrote every view from the routed database of run 019, and its manifest
gives each file's SHA-256 and the commit (run 019's record lists it). The files and their kinds are those of release 1.0.

Estimates and what was not run
------------------------------

The estimates and the gaps of release 1.0 stand. Macro timing, power and layout rest on
typical-only views and black boxes, so the power and the static drop are estimates, and so is
the saving that the macro gates give. Scan capture and ATPG, timing inside the baseband top,
dynamic drop and the whole die's DRC were not run. The multiplier change rests on an argument
and the bench, since an equivalence check of the whole block against 1.0's RTL ended undecided.
