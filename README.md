# Tabora-RCB

Tabora-RCB is the uplink repetition combiner of a massive-MIMO radio unit's
baseband. It takes beam-combined PUSCH resource elements of up to 32
coverage-enhanced users, estimates each repetition's phase and frequency drift
against the first repetition's DMRS, derotates the data and accumulates it
coherently, and streams the combined REs to the demapper on the last
repetition. It is hardened as one flat ASAP7 block at 1228.8 MHz, with about
48,000 cells and ten SRAM macros, taking two REs every cycle. The baseband
places four copies, one per 100 MHz carrier.

![Placed and routed tabora_rcb, cells coloured by unit](doc/layout.png)

The placed and routed block, 345.7 x 89.6 um, with its routing hidden and the
registers, clock gates and tie cells coloured by unit (combinational cells
carry no unit name after synthesis and are left out). Lane 0's four accumulation banks sit at the west
end of the south edge and lane 1's at the east end, with the reference store
and the tracking-state register file in the centre. The stream pins are in
the middle of the north and south edges, the clock and register pins on the
west edge. Picture made by `flow/pictures.tcl` from the layout of run 012;
`doc/layout_routed.png` shows the same layout with its routing.

| Unit | Colour | Cells coloured |
|---|---|---|
| `u_in` | yellow | 881 |
| `u_table` | orange | 1,847 |
| `u_phasor` | magenta | 1,538 |
| `u_cmul` | pink | 916 |
| `u_corr` | red | 1,972 |
| `u_drift` | cyan | 1,310 |
| `u_acc0` | green | 1,698 |
| `u_acc1` | lime | 1,565 |
| `u_out` | blue | 3,078 |
| `u_regport` | turquoise | 113 |

## Targets and results

Figures are from run 012 (Runs, Release 1.0): `make signoff RUN=012` in a fresh clone of
commit `0379050` with an empty build folder, which rebuilt every stage and the views and
gave SIGNOFF PASS, followed by `signoff run --release` on the same build, which passed with
nothing open. Paths through the macros rest on their typical-only timing views and are
estimates, as are the macro power and the IR drop that follows from it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with 5% OCV | 1228.8 MHz (813.8 ps) | setup slack +32.5 ps | run 012 |
| Hold, FF (and SS, TT) | slack at least 0 | +10.3 ps (FF) | run 012 |
| Hold at the ports, FF | at least 8 ps (hand-off margin) | +19.7 ps at sign-off, +22.0 ps in the layout report | run 012, layout report |
| Register port clock | 200 MHz, 2.5 ns each way | met in both modes | run 012 |
| Scan shift | 100 MHz, full scan | met; 8 chains shift in simulation | run 012, scan shift check |
| Context register file loop | single cycle, no exception, slack at least 0 | setup +36.4 ps (SS), hold +13.2 ps (FF), 5,896 paths each, 0 exceptions | loop report, run 012 layout |
| Control outputs after reset | never unknown in four-state simulation | none unknown in all eleven runs | `make sim`, run 012 |
| Estimate hold | at most 64 cycles | 59 cycles | bench `workload`, run 012 |
| Throughput | 2 RE per cycle | 2.000 | bench `workload`, run 012 |
| Size | about 50,000 cells | 48,073 after synthesis | run 012 |
| Die area | at most 30,985 um2 (frozen outline) | 30,984.4 um2 | run 012 |
| Utilization | 54% at the start | 53.7% at floorplan, 58.0% routed | run 012 |
| SLVT share | at most 35% of cells | 4.0% of 60,045 cells | threshold report, run 012 |
| Signal layers | M1 to M7, power on M8 and M9 | M2 to M7 used | run 012 |
| Static IR drop | at most 3% per rail | 1.38% (VSS), 1.23% (VDD) | run 012 |
| Clock slew at TT | at most 60 ps | 34.8 ps | run 012 |
| DRC, LVS | clean | no marker beyond the stock rules on the sampled windows, LVS clean | run 012 |
| Hand-off views | match the block's timing | every port within 0.9 ps at each corner | views check, run 012 |
| Power on the workload | | 101.5 mW, of which macros are an estimate | run 012 |

## Status

**Released as 1.0 and signed off.** Run 012 gave SIGNOFF PASS at the block's one level from a
clean checkout of commit `0379050`, `signoff run --release` passed on the same build, and
the project's own checks passed on the same layout: the loop report at both corners, scan
shift, the four-state bench runs, the threshold share, the layout report, the floorplan and
chain check and the views check. The block is one level, so its sign-off timing is the flat
timing. The Tabora-RCB 1.0 release note says what 1.0 holds and what it rests on.

- RTL freeze is at commit `1d88213`, the last change of logic. The only later RTL change,
  `ce6f177`, removed a stale comment found in review.
- The outline is frozen at a core of 341.334 x 85.32 um with a 2.16 um margin.
- `signoff/pending` is empty. The sign-off's cell figure of 100,000 is twice the size estimate
  on purpose; the specification's section Parameters and sizes says what it bounds.
- The mutant check passes exactly at its bar (26 of 30). Its four survivors are explained in
  the Tabora-RCB verification note, section Results.
- The sign-off DRC reads a sample of the die (63 of 315 windows of 10 um), as it does for every
  block of this size. Three different draws on the released layout (the default seed and seeds
  1 and 2, run 012) were clean.
- Scan capture and ATPG were not run, and the macros' timing, power and layout are estimates or
  black boxes (the release note's section Estimates).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, regenerates the bench cases and compares them
with the committed ones, runs the bank analysis, runs the sign-off command's
lock, design, bench, coverage and mutant checks, and takes the flow through
global placement with its floorplan check, the equivalence check and the
sign-off command's early checks. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | every bench run in the four-state simulator |
| `make sim-two-state` | every bench run in Verilator |
| `make synth`, `make place`, `make route`, `make final` | the layout flow up to that stage |
| `make views RUN=NNN` | GDS, LEF, both netlists, per-corner Liberty and hand-off SDC, SPEF and a manifest for integration |
| `make views-check` | reads the block from its LEF and models as the top will and compares each port's timing |
| `make loop-report`, `make layout-report` | the context register file loop at both corners; utilization, clock tree and port hold margin |
| `make loop-report-demo`, `make layout-report-demo`, `make views-check-demo` | feed those checks a bad input, which each must reject |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks |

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
| `macros/` | simulation models of the two memory macros |
| `model/` | the bit-exact reference model, case generator and bank analysis |
| `tests/cases/` | bench stimulus and expected output, generated by the model |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC per mode |
| `flow/` | the layout flow's stages and settings |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
