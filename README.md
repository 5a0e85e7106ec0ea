# Tabora-RCB

Tabora-RCB is the uplink repetition combiner of a massive-MIMO radio unit's
baseband. It takes beam-combined PUSCH resource elements of up to 32
coverage-enhanced users, estimates each repetition's phase and frequency drift
against the first repetition's DMRS, derotates the data and accumulates it
coherently, and streams the combined REs to the demapper on the last
repetition. It is hardened as one flat ASAP7 block at 1228.8 MHz, with about
46,000 cells and ten SRAM macros, taking two REs every cycle. The baseband
places four copies, one per 100 MHz carrier. Release 1.2 adds a pilot check
(a DMRS beat on a symbol that is neither of its context's DMRS symbols is
dropped and flagged) as a functional ECO on release 1.1's routed database.

![Placed and routed tabora_rcb, cells coloured by unit](doc/layout.png)

The placed and routed block, 345.7 x 89.6 um, with its routing hidden and the
registers, clock gates and tie cells coloured by unit (combinational cells
carry no unit name after synthesis and are left out). Lane 0's four accumulation banks sit at the west
end of the south edge and lane 1's at the east end, with the reference store
and the tracking-state register file in the centre. The stream pins are in
the middle of the north and south edges, the clock and register pins on the
west edge. Picture made by `flow/pictures.tcl` from the ECO layout of run 021
(release 1.2), and `doc/layout_routed.png` shows the same layout with its
routing. `doc/pilot_eco.png` (`make pilot-picture ECO=pilot`) shows the pilot
check's 19 cells in red among the cells they join.

| Unit | Colour | Cells coloured |
|---|---|---|
| `u_in` | yellow | 882 |
| `u_table` | orange | 1,848 |
| `u_phasor` | magenta | 1,538 |
| `u_cmul` | pink | 918 |
| `u_corr` | red | 1,972 |
| `u_drift` | cyan | 1,312 |
| `u_acc0` | green | 1,714 |
| `u_acc1` | lime | 1,581 |
| `u_out` | blue | 3,078 |
| `u_regport` | turquoise | 113 |

## Releases

Each release builds from its commit with `make signoff`, which rebuilds every stage from a
clean checkout and runs the sign-off and the project's own checks. From release 1.2 it
builds release 1.1's layout first and then the ECO on it.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | `0379050` | 012 | first release |
| 1.1 | `76cc326` | 019 | power recovery by clock gating, 66.3 mW from 101.5 mW |
| 1.2 | `3604c20` | 021 | pilot check as a functional ECO on release 1.1's routed database |

The release notes in `doc/` (Tabora-RCB 1.0, 1.1 and 1.2 release notes) say what each holds.

## Targets and results

Figures are from run 021 (Runs, Release 1.2): `make signoff RUN=021` in a fresh clone of
commit `3604c20` with an empty build folder, which rebuilt release 1.1's layout byte for byte
as in run 019, built the ECO on it and gave SIGNOFF PASS for both, followed by
`signoff run --release` on both configurations, which passed with nothing open. The figures
are the ECO's, which are release 1.1's where the change did not move them. Paths through the
macros rest on their typical-only timing views and are estimates, as are the macro power and
the IR drop that follows from it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with 5% OCV | 1228.8 MHz (813.8 ps) | setup slack +27.6 ps | run 021 |
| Hold, FF (and SS, TT) | slack at least 0, 10 ps kept inside the block | +10.7 ps (FF) | run 021 |
| Hold at the ports, FF | at least 8 ps (hand-off margin) | +24.8 ps in the layout report (+23.6 ps on the sign-off's extraction in run 019) | run 021, layout report |
| Register port clock | 200 MHz, 2.5 ns each way | met in both modes | run 021 |
| Scan shift | 100 MHz, full scan | met; 8 chains shift in simulation | run 021, scan shift check |
| Context register file loop | single cycle, no exception, slack at least 0 | setup +40.6 ps (SS), hold +12.5 ps (FF), 5,896 paths each, 0 exceptions | loop report, run 021 layout |
| Control outputs after reset | never unknown in four-state simulation | none unknown in all twelve runs, on the RTL and on the routed netlist | `make sim`, `make sim-netlist`, run 021 |
| Estimate hold | at most 64 cycles | 59 cycles | bench `workload`, run 021 |
| Throughput | 2 RE per cycle | 2.000 | bench `workload`, run 021 |
| Size | about 50,000 cells | 45,881 after synthesis of the patched RTL | run 021 |
| Die area | at most 30,985 um2 (frozen outline) | 30,984.4 um2 | run 021 |
| Utilization | 54% at the start | 52.9% at floorplan, 58.0% routed | run 021 |
| SLVT share | at most 35% of cells | 4.1% of 58,859 cells | threshold report, run 021 |
| Signal layers | M1 to M7, power on M8 and M9 | M2 to M7 used | run 021 |
| Static IR drop | at most 3% per rail | 0.59% (VDD), 0.56% (VSS) | run 021 |
| Clock slew at TT | at most 60 ps | 35.4 ps | run 021 |
| DRC, LVS | clean | no marker beyond the stock rules on the sampled windows, LVS clean | run 021 |
| Hand-off views | match the block's timing | every port within 1.3 ps at each corner | views check, run 021 |
| Power on the workload | at most 80 mW (release 1.1) | 66.3 mW (101.5 mW in release 1.0), of which macros are an estimate | run 021 |
| ECO size (release 1.2) | at most 30 cells added, none removed, resized or moved, at most 60 nets routed again | 19 added, 0 removed, resized or moved, 46 nets | `[frozen]` check, run 021 |
| ECO frozen items (release 1.2) | ports, pins, pin order, outline, placement and clock tree as release 1.1, but the two new flops | unchanged | `[frozen]` check, run 021 |

The workload's power by unit, from the sign-off's instance power report
(`scripts/power_by_unit.py`, with the specification's section Power saying how
cells are counted). The macros' own figures are those of their timing views,
and the counted figure is the one that the specification adds for each macro.

| Unit | Run 012, release 1.0 (mW) | Run 019, release 1.1 (mW) |
|---|---:|---:|
| `u_in` | 1.12 | 1.11 |
| `u_table` | 0.11 | 0.11 |
| `u_phasor` | 0.85 | 0.82 |
| `u_cmul` | 3.52 | 3.00 |
| `u_corr` | 0.39 | 0.35 |
| `u_drift` | 0.33 | 0.32 |
| `u_acc0` | 2.59 | 1.49 |
| `u_acc1` | 2.41 | 1.47 |
| `u_out` | 1.07 | 1.08 |
| `u_regport` | 0.01 | 0.01 |
| `tabora_rcb` | 1.02 | 0.92 |
| clock tree | 4.33 | 3.23 |
| standard cells, rows above | 17.75 | 13.93 |
| accumulation banks, timing views | 27.56 | 5.71 |
| reference store, timing views | 3.43 | 0.39 |
| register file, timing views | 6.74 | 0.26 |
| macros, counted figure | 46.00 | 46.00 |
| total | 101.48 | 66.28 |

## Status

**Released as 1.2 and signed off.** Run 021 gave SIGNOFF PASS from a clean checkout of commit
`3604c20` on both sign-off configurations: `signoff/tabora_rcb.toml` on release 1.1's layout,
which the flow rebuilt byte for byte as in run 019, and `signoff/tabora_rcb_pilot.toml` on the
ECO's layout. `signoff run --release` passed on both with nothing open, and the project's own
checks passed on both layouts: the loop report at both corners, scan shift, the four-state
bench runs on the RTL and on the routed netlist, the threshold share, the layout report, the
floorplan and chain check and the views check. The block is one level, so its sign-off timing
is the flat timing. The Tabora-RCB 1.2 release note says what changed from 1.1, and the 1.1
and 1.0 release notes what those releases hold and rest on.

- RTL freeze was at commit `1d88213` for release 1.0. For release 1.1 the logic changed after
  freeze, because run 012's power report showed the macros' clock pins and about 2,600
  free-running bank and multiplier flops drawing power in idle cycles: `baa983c` gates the
  macro clocks, `90744ec` the bank registers and `0099915` the multiplier stages, the last
  change of logic in `rtl/`. The function did not change.
- Release 1.2's change of function is a patch in `eco/`, applied by `make ECO=pilot` to a copy
  of the sources, and its layout is an ECO on release 1.1's routed database, so `rtl/` and the
  flow of release 1.1 stay as they were. The ECO added 19 cells and moved, resized or removed
  none.
- The outline is frozen at a core of 341.334 x 85.32 um with a 2.16 um margin, and since
  release 1.1 the pins at release 1.0's positions.
- Release 1.2 changes the register map (`STATUS` bit 3) and the length of scan chains 4 and 6
  (2,183 flops). Clock insertion and port timing moved by at most 1.2 ps (the 1.2 release
  note). Release 1.1 changed `cfg_clk`'s insertion at the register port's flops, 12 to 20 ps
  later than in 1.0, and the top rebalances `cfg_clk` to the figures in the Tabora-RCB
  integration notes, section Clocks and resets.
- The layout has no spare cells, so a metal-only ECO is not possible on it today. Release
  1.2's ECO placed its cells on sites freed by taking out the fill.
- `signoff/pending` is empty, and the bench lists no open item. The sign-off's cell figure of
  100,000 is twice the size estimate on purpose, and the specification's section Parameters and
  sizes says what it bounds.
- The mutant check passes exactly at its bar (26 of 30) on both configurations, with the four
  survivors of 1.0, which the Tabora-RCB verification note explains in its section Results.
  The default draw puts no mutant in release 1.2's changed lines, and the pilot run's
  same-cycle checks have a blind spot that the note's section Pilot check in release 1.2
  describes.
- The sign-off DRC reads a sample of the die (63 of 315 windows of 10 um), as it does for every
  block of this size. Two different draws on release 1.1's layout (the default seed and seed 1,
  run 019) and three on release 1.2's (the default seed and seeds 1 and 2, run 021) were clean.
  Between them the three draws on 1.2 held every one of the ECO's 19 cells (13, 17 and 19 after
  each draw), but the whole die, and every rerouted wire, was not checked.
- Scan capture and ATPG were not run, and the macros' timing, power and layout are estimates or
  black boxes (the 1.0 release note's section Estimates).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, regenerates the bench cases and compares them
with the committed ones, runs the bank analysis, runs the sign-off command's
lock, design, bench, coverage and mutant checks, does the same for release
1.2's patched copy with the ECO's configuration (its model's tests and cases
too), and takes the flow through global placement with its floorplan check,
the equivalence check and the sign-off command's early checks. It ends with a
line `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in the four-state simulator |
| `make sim-two-state` | every bench run in Verilator |
| `make sim-netlist` | every bench run in the four-state simulator on the routed netlist |
| `make synth`, `make place`, `make route`, `make final` | the layout flow up to that stage |
| `make views RUN=NNN` | GDS, LEF, both netlists, per-corner Liberty and hand-off SDC, SPEF and a manifest for integration |
| `make views-check` | reads the block from its LEF and models as the top will and compares each port's timing |
| `make loop-report`, `make layout-report` | the context register file loop at both corners; utilization, clock tree and port hold margin |
| `make loop-report-demo`, `make layout-report-demo`, `make views-check-demo` | feed those checks a bad input, which each must reject |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks, for release 1.1's layout and then the ECO's |
| `make final ECO=pilot`, `make views ECO=pilot` | release 1.2's ECO on release 1.1's routed database, in `build/pilot/`; any target takes `ECO=pilot` |
| `make pilot-source` | the copy of the sources with the patches in `eco/` applied |

Each stage of the flow saves a database under `build/` and reruns only when
the content of its inputs changes. The thread count (`THREADS`, 8 by default) is
one of those inputs, because the tools' results repeat exactly only at a fixed
thread count: keep it at 8 to rebuild the released layout.

## Tools

The project needs the sign-off command `signoff`, which judges every level;
only its SIGNOFF PASS counts as signed off. Synthesis, placement and routing,
simulation and the equivalence check run on the tools listed, with their
versions and the step each one runs, in the Tools note in [tools/](tools/).
OpenROAD draws the pictures, KLayout merges the GDS, Verilator runs the
two-state bench, and Python 3 runs the model and the project's checks.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `eco/` | release 1.2's change of RTL, model, bench and cases, as patches on the sources |
| `macros/` | simulation models of the two memory macros |
| `model/` | the bit-exact reference model, case generator and bank analysis |
| `tests/cases/` | bench stimulus and expected output, generated by the model |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC per mode |
| `flow/` | the layout flow's stages and settings |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, their shared rules and the locked limits |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
