Tabora-RCB 1.2 release note
===========================

Release 1.2 adds the pilot check that the baseband top needs, as a functional ECO on release
1.1's routed database, and changes nothing else. It was signed off in run 021: ``make signoff``
in a fresh clone of ``3604c20`` with an empty build folder rebuilt release 1.1's database byte
for byte as in run 019, built the ECO from it, and gave SIGNOFF PASS on both configurations,
``signoff/tabora_rcb.toml`` for release 1.1 and ``signoff/tabora_rcb_pilot.toml`` for the ECO.
``signoff run --release`` passed on both with nothing open, and the project's own checks passed
on both layouts.

What changed
------------

Release 1.1 took a DMRS beat whose symbol is not its context's ``dmrs1`` as ``dmrs2``. A user
configured with a third DMRS symbol therefore ran the drift loop twice in one repetition and
corrupted its drift with no sign at the ports.

- A beat with the DMRS flag set whose symbol equals neither ``dmrs1`` nor ``dmrs2`` is a pilot
  error. It is dropped, counts in ``DROP_COUNT`` and sets the new sticky bit ``pilot``,
  ``STATUS`` bit 3 (read, write 1 to clear, reset 0), as an out-of-range beat does.
- A beat that is also for a disabled context or out of range sets only the bit that it sets in
  1.1 and counts once. Data beats are not checked.
- The estimate hold still follows every DMRS beat at the pins, dropped or not. A context whose
  DMRS beats in a symbol were all dropped gets no estimator update from that symbol.

The RTL, the model, the bench and its cases change by the patches in ``eco/``, which
``make ECO=pilot`` applies to a copy of the sources. Both are in release 1.2's commit. From
release 1.3 the sources hold the change and the patches are gone. Release 1.1's RTL and scripts are those of
``76cc326``. The ECO stage (specification, section Release 1.2) added 17 cells on free sites
beside the logic they join, with every 1.1 cell locked, hung the two new flops on ungated
``clk`` leaves, stitched them into chains 4 and 6, and routed only the nets that gained or lost
a pin. Repair, held to the new nets, added two hold buffers on the new flops' scan inputs.

Targets and results
-------------------

The ECO's own targets, derived in the specification's section Release 1.2, and the locked
limits, which it shares with release 1.1. All figures are from run 021.

=====================================  =====================  =====================  ==============
Figure                                 Target                 Release 1.1            Release 1.2
=====================================  =====================  =====================  ==============
cells added                            at most 30                                    19
cells removed, resized, moved          none                                          0, 0, 0
nets routed again                      at most 60                                    46
clock tree                             unchanged but the two  reference              2 sinks added
                                       new flops
pins, pin order, outline, placement    unchanged              reference              unchanged
power on the workload                  at most 80 mW          66.28 mW               66.29 mW
setup slack, SS (sign-off)             at least 0             +27.6 ps               +27.6 ps
hold slack, FF (sign-off)              at least 0, 10 ps      +10.7 ps               +10.7 ps
                                       kept inside
worst setup and hold on the change's   at least 0 and 10 ps   n/a                    +41.3 ps,
pins (flow's extraction)                                                             +26.5 ps
static drop, VDD                       at most 3%             0.59%                  0.59%
SLVT share                             at most 35%            4.1% of 58,840 cells   4.1% of 58,859
core chains, spread                    at most 2 flops        2,181 to 2,183         2,181 to 2,183
mutants caught                         26 of 30, 14 of 20     26, 20                 26, 20
=====================================  =====================  =====================  ==============

The 46 nets routed again are 19 new nets, 25 nets that gained or lost a pin, and two
neighbours that the router moved (``_011748_``, ``_034385_``). The loop report, the scan shift
of all eight chains, the four-state bench runs on the RTL and on the routed netlist (twelve
runs each), the threshold share, the layout report, the floorplan and chain check and the views
check passed on the ECO's layout, reading its chain listing and database.

Interface change
----------------

The register map is the one interface change: ``STATUS`` bit 3 is ``pilot``. Ports, pin
positions and layers, the outline, the abstract and the port budgets are those of release 1.1.
Against release 1.1's views:

- ``clk``'s insertion at the slow corner's reference register moved by +0.04 ps (271.21 ps
  early and 321.53 ps late), and its mean over the port registers by +0.01 ps. At the typical
  and fast corners and for ``cfg_clk`` nothing moved.
- The hand-off constraints follow: stream and scan port delays at the slow corner by 0.04 ps,
  and the ``rst_n`` bound by 0.64 ps (234.13 ps), because the reset synchronizer's leaf now
  carries ``drop_pilot`` as well.
- Every arc of the three timing models moved by at most 1.2 ps (slow), 0.85 ps (typical) and
  0.6 ps (fast), and the abstract (LEF) is byte for byte release 1.1's.
- The port hold margin stays at +24.8 ps in the layout report, and the views check agrees
  within 1.24 ps.
- The scan chains 4 and 6 hold one flop more (2,183), so tester patterns of release 1.1 do not
  fit them (integration notes, section Scan).

A top that has rebalanced ``cfg_clk`` for release 1.1 needs nothing more.

Estimates and what was not run
------------------------------

The estimates and gaps of release 1.1 stand: macro timing, power and layout rest on
typical-only views and black boxes, and scan capture, ATPG, dynamic drop and the whole die's
DRC were not run. The sign-off DRC read its sample of 63 windows with the default seed and with
seeds 1 and 2, clean each time. The three draws together held all 19 of the ECO's cells, though
not every wire that it routed again. The layout has no spare
cells, so a metal-only ECO is not possible on it. The pilot run's same-cycle checks hold
``STATUS`` and ``DROP_COUNT`` to each other rather than to an absolute cycle, and the default
mutant draw put no mutant in the changed lines (Tabora-RCB verification note, section Pilot
check in release 1.2).
