# Tabora-RCB

Tabora-RCB is the uplink repetition combiner of a massive-MIMO radio unit's
baseband. It takes beam-combined PUSCH resource elements of up to 32
coverage-enhanced users, estimates each repetition's phase and frequency drift
against the first repetition's DMRS, derotates the data and accumulates it
coherently, and streams the combined REs to the demapper on the last
repetition. It is hardened as one flat ASAP7 block at 1228.8 MHz, with about
48,000 cells and ten SRAM macros, taking two REs every cycle. The baseband
places four copies, one per 100 MHz carrier.

![Routed layout of tabora_rcb](doc/layout.png)

The routed block, 345.7 x 89.6 um: lane 0's four accumulation banks at the
west end of the south edge, lane 1's at the east end, the reference store and
the tracking-state register file in the centre (picture made by
`flow/pictures.tcl` from the layout of runs 007 and 008).

## Targets and results

Figures are from run 008 (Runs, Sign-off from a clean checkout): `make signoff` in a fresh
clone of commit `ba1adf3`, which rebuilt every stage and gave SIGNOFF PASS, and from the
bench's workload run in the same sign-off. Paths through the macros rest on their typical-only timing views and are
estimates, as are the macro power and the IR drop that follows from it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with 5% OCV | 1228.8 MHz (813.8 ps) | setup slack +34.4 ps | run 008 |
| Hold, FF (and SS, TT) | slack at least 0 | +3.0 ps (FF) | run 008 |
| Register port clock | 200 MHz, 2.5 ns each way | met in both modes | run 008 |
| Scan shift | 100 MHz, full scan | met; 8 chains shift in simulation | run 008, scan shift check |
| Context register file loop | single cycle, no exception | +41.2 ps over 5,896 paths, 0 exceptions | loop report, run 008 layout |
| Control outputs after reset | never unknown in four-state simulation | none unknown in all eleven runs | `make sim` |
| Estimate hold | at most 64 cycles | 59 cycles | bench `workload` |
| Throughput | 2 RE per cycle | 2.000 | bench `workload` |
| Size | about 50,000 cells | 48,073 after synthesis | run 008 |
| Utilization | 54% at the start | 53.7% at floorplan, 57.8% routed | run 008 |
| SLVT share | at most 35% of cells | 5.2% | threshold report, run 008 |
| Signal layers | M1 to M7, power on M8 and M9 | M2 to M7 used | run 008 |
| Static IR drop | at most 3% per rail | 2.69% | run 008 |
| Clock slew at TT | at most 60 ps | 36.1 ps | run 008 |
| DRC, LVS | clean | 0 markers beyond the stock set, LVS clean | run 008 |
| Power on the workload | | 101.5 mW, of which macros 83.7 mW | run 008 |

## Status

**Signed off.** Run 008 gave SIGNOFF PASS at the block's one level from a clean checkout,
and the project's own checks passed on the same layout. The block is one level, so its sign-off timing is the flat timing.

- RTL freeze is at commit `1d88213`, the last change of logic. Later RTL changes need a reason
  from a report, a review or a failing test, named in the commit message; the only one so far,
  `ce6f177`, removed a stale comment found in review.
- The outline is frozen at a core of 341.334 x 85.32 um with a 2.16 um margin.
- `signoff/pending` is empty. The sign-off's cell figure of 100,000 is twice the size estimate
  on purpose; the specification's section Parameters and sizes says what it bounds.
- The mutant check passes exactly at its bar (26 of 30). Its four survivors are explained in
  the Tabora-RCB verification note, section Results.
- Hold at the fast corner has only 3.0 ps of margin.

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
| `make views` | GDS, LEF, netlist, per-corner Liberty, SPEF and SDC for integration |
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks |

Each stage of the flow saves a database under `build/` and reruns only when
the content of its inputs changes.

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
