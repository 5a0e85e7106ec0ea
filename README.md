# Tabora-RCB

Tabora-RCB is the uplink repetition combiner of a massive-MIMO radio unit's
baseband. It takes beam-combined PUSCH resource elements of up to 32
coverage-enhanced users, estimates each repetition's phase and frequency drift
against the first repetition's DMRS, derotates the data and accumulates it
coherently, and streams the combined REs to the demapper on the last
repetition. It is hardened as one flat ASAP7 block at 1228.8 MHz, with about
46,000 cells and ten SRAM macros, taking two REs every cycle. The baseband
places four copies, one per 100 MHz carrier. Release 1.3 is a new base layout
of release 1.2's function, with 46 groups of spare cells in its base layers so
that a later fix can be made in the metal and via layers alone. Release 1.4 is
such a fix, and release 1.5 adds stuck-at test patterns for release 1.4's
layout, which it leaves unchanged. Release 1.6 is a second speed grade: release
1.4's function at 1474.56 MHz, for a carrier of 32 layers, in the same outline
and pins and a base layout of its own (`GRADE=fast`). Release 1.7 mends the
register port's handshake under a core reset, in new base layouts of both
grades.

![Placed and routed tabora_rcb, cells coloured by unit](doc/layout.png)

The placed and routed block, 345.7 x 89.6 um, with its routing hidden and the
registers, clock gates and tie cells coloured by unit (combinational cells
carry no unit name after synthesis and are left out). Each white ring marks a
spare group. Lane 0's four accumulation banks sit at the west end of the south
edge and lane 1's at the east end, with the reference store and the
tracking-state register file in the centre. The stream pins are in the middle of the north and south edges,
the clock and register pins on the west edge. Picture made by
`flow/pictures.tcl` from run 034 (release 1.7), and `doc/layout_routed.png`
shows the same layout with its routing.

| Unit | Colour | Cells coloured |
|---|---|---|
| `u_in` | yellow | 882 |
| `u_table` | orange | 1,849 |
| `u_phasor` | magenta | 1,538 |
| `u_cmul` | pink | 919 |
| `u_corr` | red | 1,972 |
| `u_drift` | cyan | 1,312 |
| `u_acc0` | green | 1,714 |
| `u_acc1` | lime | 1,581 |
| `u_out` | blue | 3,078 |
| `u_regport` | turquoise | 116 |
| spare groups | white ring | 46 groups of 27 cells |

## Releases

Each release builds from the commit that was signed off with `make signoff`, which rebuilds
every stage from a clean checkout and runs the sign-off and the project's own checks. The
documents that describe a release are those of a later commit, named in the Documents column;
for releases 1.3 to 1.7 they are those of this tree.

From this tree, `make TARGET` builds release 1.7's 1228.8 MHz grade in `build/flow/` and `make
TARGET GRADE=fast` its 1474.56 MHz grade in `build/fast/`, both from the patched copy of the
sources (`rtl/` with the patches in `eco/`, in `build/switch/src`), and `make signoff` signs off
both with their patterns. Earlier releases build from their own commits. At release 1.6's
commit `009fd6c`, `make` builds release 1.3, `make TARGET ECO=switch` checks its digests and
makes the metal-only ECO of release 1.4 on it, `make atpg ECO=switch` writes release 1.5's
patterns, and `make TARGET GRADE=fast` builds release 1.6. The metal-only ECO's stages
(`flow/switch_*.tcl`), scripts (`scripts/check_base.py`, `scripts/splice_routes.py`), used spares
(`eco/spares_used.txt`) and configuration (`signoff/tabora_rcb_switch.toml`) stay in this tree
outside the build and CI, and run at that commit.

| Release | Built and signed off | Run | Documents | What it is |
|---|---|---|---|---|
| 1.0 | `0379050` | 012 | `54998c6` | first release |
| 1.1 | `76cc326` | 019 | `05fd9b5` | power recovery by clock gating, 66.3 mW from 101.5 mW |
| 1.2 | `3604c20` | 021 | `77f2746` | pilot check as a functional ECO on release 1.1's routed database |
| 1.3 | `e5646a6` | 023 | this tree | new base layout of release 1.2's function, with spare cells |
| 1.4 | `0228a16` | 025 | this tree | pilot check switch as a metal-only ECO on release 1.3, with its spare cells |
| 1.5 | `0fd6623` | 026, 027 | this tree | stuck-at test patterns for release 1.4's layout, which is unchanged |
| 1.6 | `009fd6c` | 031, 032 | this tree | the 1474.56 MHz grade of release 1.4's function, a base layout of its own with its patterns |
| 1.7 | `76ff525` | 034 | this tree | the register port's handshake under a core reset mended, in new base layouts of both grades with their patterns |

The release notes in `doc/` (Tabora-RCB 1.0 to 1.7 release notes) say what each
holds. The 1.3 release note gives the SHA-256 digests of its final DEF, netlist and GDS, which
the metal-only ECO of release 1.4 matches before it starts; the 1.4 release note gives release
1.4's digests and the masks that changed, the 1.5 release note the test views, their
digests and the coverage, the 1.6 release note the fast grade's digests and test views, and the
1.7 release note both grades' digests and test views.

## Targets and results

### Release 1.7

Figures from run 034 (Runs, Release 1.7): in a fresh clone of the release commit `76ff525` with
an empty build folder, `make signoff-layout RUN=034 SIGNOFF_ARGS=--record` for each grade gave
SIGNOFF PASS and every project check passed; `signoff run --release` then passed on both with
nothing open. The Tabora-RCB 1.7 release note gives both grades' figures against releases 1.4
and 1.6, their digests and test views, and the integration notes their port timing and clock
insertion. The tables after this one are release 1.4's and 1.6's, whose targets release 1.7
keeps.

| Target | Required | 1228.8 MHz | 1474.56 MHz | Source |
|---|---|---|---|---|
| Core clock, SS with 5% OCV | 813.8 ps; 678.168 ps | setup +27.7 ps | setup +10.9 ps, on `scan_in[2]` in `func` | run 034 |
| Hold, FF | at least 0, 10 ps kept inside | +10.5 ps | +11.4 ps | run 034 |
| Hold at the ports, FF | at least 8 ps | +24.4 ps | +24.9 ps | layout report, run 034 |
| Context register file loop | slack at least 0, no exception | +39.2 ps (SS), +12.1 ps (FF) | +19.1, +13.0 ps | loop report, run 034 |
| Register port under a core reset | the rules of the specification's section Resets | all bench runs pass, `core_reset` among them | the same bench | run 034 |
| Estimate hold, throughput | at most 64 cycles; 2 RE per cycle | 59; 2.000 | 59; 2.000 | run 034 |
| Cells | about 50,000 | 44,569 after synthesis, 61,429 placed | 44,527, 63,146 | run 034 |
| SLVT share | at most 35% | 7.5% | 12.7% | threshold report, run 034 |
| Static IR drop | at most 3% per rail | 0.61% (VDD), 0.63% (VSS) | 0.69%, 0.71% | run 034 |
| Clock slew at TT | at most 60 ps | 35.9 ps | 35.2 ps | run 034 |
| Power on the workload | at most 80 mW; 96 mW | 66.79 mW | 80.10 mW | run 034 |
| DRC, LVS | clean | 0 on the sampled windows, LVS clean | the same | run 034 |
| Hand-off views | match the block's timing | every port within 0.88 ps | within 1.11 ps | views check, run 034 |
| Stuck-at test coverage | at least 95%, internal | 95.82%, 1,351 patterns, 29.6 ms | 95.00%, 1,249 patterns, 27.4 ms | `make atpg`, run 034 |

Power by unit in run 034 (`scripts/power_by_unit.py`): standard cells 14.38 mW (fast grade
17.58), clock tree 3.33 mW (4.33), the macros' timing views 6.41 mW (7.32), their counted
figure 46.00 mW (55.20), total 66.79 mW (80.10).

### Release 1.4 and the 1474.56 MHz grade of release 1.6

Figures are release 1.4's, from run 025 (Runs, Release 1.4): `make signoff RUN=025` in a fresh
clone of commit `0228a16` with an empty build folder, which rebuilt release 1.3, made the
metal-only ECO and gave SIGNOFF PASS on both, followed by `signoff run --release` on both, which
passed with nothing open. Release 1.3's own figures, from the same run, equal run 023's; the
run 024 record sets the two releases side by side, and run 025 repeated its figures. The test rows are release 1.5's, from run 026, which run 027 repeated. Paths through the macros rest on their typical-only
timing views and are estimates, as are the macro power and the IR drop that follows from it.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with 5% OCV | 1228.8 MHz (813.8 ps) | setup slack +28.1 ps, on the `CHECKS` read path | run 025 |
| Hold, FF (and SS, TT) | slack at least 0, 10 ps kept inside the block | +10.4 ps (FF) | run 025 |
| Hold at the ports, FF | at least 8 ps (hand-off margin) | +17.2 ps in the layout report | run 025, layout report |
| Register port clock | 200 MHz, 2.5 ns each way | met in both modes | run 025 |
| Scan shift | 100 MHz, full scan | met; 8 chains shift in simulation, the used spare flop in chain 6 | run 025, scan shift check |
| Context register file loop | single cycle, no exception, slack at least 0 | setup +53.1 ps (SS), hold +13.1 ps (FF), 5,896 paths each, 0 exceptions | loop report, run 025 |
| Control outputs after reset | never unknown in four-state simulation | none unknown in all twelve runs, on the patched RTL and on the ECO netlist | `make sim ECO=switch`, `make sim-netlist ECO=switch`, run 025 |
| Estimate hold | at most 64 cycles | 59 cycles | bench `workload`, run 025 |
| Throughput | 2 RE per cycle | 2.000 | bench `workload`, run 025 |
| Size | about 50,000 cells | 45,881 after synthesis of release 1.3; the ECO adds no cell | run 025 |
| Die area | at most 30,985 um2 (frozen outline) | 30,984.4 um2 | run 025 |
| Utilization | 54% at the start | 52.9% at floorplan, 58.0% routed (release 1.3's) | run 025 |
| SLVT share | at most 35% of cells | 3.3% of 61,239 cells (3.4% of the logic cells alone) | threshold report, run 025 |
| Signal layers | M1 to M7, power on M8 and M9 | M2 to M7 used; the ECO changed M1 to M5 and V1 to V4 only | run 025 |
| Static IR drop | at most 3% per rail | 0.50% (VDD), 0.48% (VSS) | run 025 |
| Clock slew at TT | at most 60 ps | 35.8 ps | run 025 |
| DRC, LVS | clean | no marker beyond the stock rules on the sampled windows, LVS clean | run 025 |
| Hand-off views | match the block's timing | every port within 0.9 ps at each corner | views check, run 025 |
| Power on the workload | at most 80 mW (release 1.1) | 66.5 mW, of which macros are an estimate | run 025 |
| Spare cells | a group of release 1.2's change, about 2% of the cells, on a grid over the standard-cell area | 46 groups of 27 cells, 1,242 cells; 11 used by release 1.4, 1,231 left | floorplan and chain check, run 025 |
| Metal-only change | base layers, cells and clock tree held | 0 cells added, removed, moved or resized; 31 nets routed again (ceiling 31); M6 to M9 and V5 to V8 unchanged | sign-off frozen and goals items, run 025 |
| Function against release 1.3 | release 1.3's with the `CHECKS` register | all twelve bench runs on the patched copy, bit-exact against the model; seven planted faults of the switch each fail the bench | run 025 |
| Stuck-at test coverage (release 1.5) | at least 95%, internal patterns | 95.74% (96.14% collapsed), 96.85% with the ports driven and observed | run 026, `make atpg ECO=switch` |
| Test patterns | on the delivered netlist | 1,247 patterns and the chain test; every unmasked bit matched in gate-level simulation with two fill seeds; 200 forced detected faults each caught, 25 redundant ones never | run 026, pattern bench |
| Test time | | 27.3 ms per instance at 100 MHz (four instances in parallel: the same) | run 026 |

The workload's power by unit, from the sign-off's instance power report
(`scripts/power_by_unit.py`, with the specification's section Power saying how
cells are counted). The macros' own figures are those of their timing views,
and the counted figure is the one that the specification adds for each macro.
In release 1.3 the 1,242 spare cells draw 0.63 uW, all of it leakage; in release 1.4 they draw
2.12 uW, of it 0.63 uW leakage, the rest in the 11 spares that the ECO connected.

| Unit | Run 019, release 1.1 (mW) | Run 021, release 1.2 (mW) | Run 023, release 1.3 (mW) | Run 025, release 1.4 (mW) |
|---|---:|---:|---:|---:|
| `u_in` | 1.11 | 1.11 | 1.14 | 1.14 |
| `u_table` | 0.11 | 0.11 | 0.11 | 0.11 |
| `u_phasor` | 0.82 | 0.82 | 0.80 | 0.80 |
| `u_cmul` | 3.00 | 3.00 | 3.03 | 3.03 |
| `u_corr` | 0.35 | 0.35 | 0.34 | 0.34 |
| `u_drift` | 0.32 | 0.32 | 0.32 | 0.32 |
| `u_acc0` | 1.49 | 1.49 | 1.55 | 1.55 |
| `u_acc1` | 1.47 | 1.47 | 1.46 | 1.46 |
| `u_out` | 1.08 | 1.08 | 1.06 | 1.06 |
| `u_regport` | 0.01 | 0.01 | 0.01 | 0.01 |
| `tabora_rcb` | 0.92 | 0.92 | 1.03 | 1.03 |
| spare cells | | | 0.00 | 0.00 |
| clock tree | 3.23 | 3.23 | 3.27 | 3.27 |
| standard cells, rows above | 13.93 | 13.94 | 14.13 | 14.13 |
| accumulation banks, timing views | 5.71 | 5.71 | 5.71 | 5.71 |
| reference store, timing views | 0.39 | 0.39 | 0.39 | 0.39 |
| register file, timing views | 0.26 | 0.26 | 0.26 | 0.26 |
| macros, counted figure | 46.00 | 46.00 | 46.00 | 46.00 |
| total | 66.28 | 66.29 | 66.48 | 66.48 |

Release 1.0 drew 101.48 mW on the same workload (run 012), and the specification's section
Power gives it by unit.

### The 1474.56 MHz grade (release 1.6)

Figures from run 031 (Runs, Release 1.6): `make signoff RUN=031` in a fresh clone of commit
`009fd6c` with an empty build folder, SIGNOFF PASS on `signoff/tabora_rcb_fast.toml`. Run 032
rebuilt the grade byte for byte in a fresh clone of `7f53c18` (the release commit with run 031's
recorded rows) and passed `signoff run --release` on it with the same figures and nothing open. Targets are the grade's locked limits; where a
row is not listed it is the base grade's target and met as above.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C with 5% OCV | 1474.56 MHz (678.168 ps), uncertainty 20.35 ps | setup slack +5.5 ps, on `scan_in[4]` to its chain's first flop in `func` | run 031 |
| Hold, FF (and SS, TT) | slack at least 0, 10 ps kept inside the block | +10.2 ps (FF) | run 031 |
| Hold at the ports, FF | at least 8 ps | +24.2 ps in the layout report | run 031, layout report |
| Stream ports, `func` | 370 ps in, 325 ps out, as in the base grade | met at every corner | run 031 |
| Context register file loop | single cycle, no exception, slack at least 0 at SS and FF | setup +6.58 ps (SS), hold +12.72 ps (FF), 5,896 paths each, 0 exceptions | loop report, run 031 |
| Function | release 1.4's, bit-exact, cycle for cycle | the twelve bench runs on the grade's copy at 678.168 ps; 2.000 RE per cycle, every unstalled estimate hold 59 cycles | run 031 |
| Sources | release 1.4's patched copy; diffs in `rtl/` only | no diff; bench, cases, model byte for byte release 1.4's | `make fast-source GRADE=fast` and its demo |
| SLVT share | at most 35% | 10.6% of 61,872 cells (10.4% of the logic cells) | threshold report, run 031 |
| Power on the workload | at most 96 mW, macros at 6.0 and 1.2 mW | 79.54 mW, of which macros are an estimate; leakage 1.39 mW | run 031 |
| Static IR drop | at most 3% per rail | 0.60% (VDD), 0.61% (VSS) | run 031 |
| Clock slew at TT | at most 60 ps | 36.7 ps | run 031 |
| Outline, pins, layers | release 1.3's core and die, release 1.0's pins, signals M1 to M7 | 30,984 um2; abstract byte for byte the base grade's | run 031 |
| Cells | at most 100,000 | 45,734 after synthesis, 61,872 placed | run 031 |
| Spare cells | groups on the grid, part of each of the fastest threshold the logic uses | 46 groups of 27 cells, five of them SLVT | floorplan and chain check, run 031 |
| Stuck-at test coverage | at least 95%, internal patterns | 95.95% (96.33% collapsed), 1,293 patterns, 28.3 ms at 100 MHz | `make atpg GRADE=fast`, run 031 |

Power by unit, as above (`scripts/power_by_unit.py` with the grade's counted macro figures):
the standard cells draw 17.10 mW (release 1.4: 14.13), the clock tree 4.13 mW (3.27), the
macros' timing views 7.24 mW (6.36) and their counted figure 55.20 mW (46.00).

## Status

**Released as 1.7 and signed off.** Run 034 gave SIGNOFF PASS from a clean checkout of commit
`76ff525` on `signoff/tabora_rcb.toml` and `signoff/tabora_rcb_fast.toml`, every project check
passed on both layouts, and `signoff run --release` passed on both with nothing open. The
register port now keeps the rule of the specification's section Resets for a register access
during a core reset; the bench's `core_reset` run checks it, and failed 845 checks on release
1.6's RTL.

- The fast grade's internal test coverage is 95.001%, just over its 95% bar, because the routed
  repair's hold buffers ahead of the macro inputs are untestable (6,714 macro-input AU faults,
  2,438 in release 1.6).
- Margins: the fast grade keeps +10.9 ps of setup at sign-off; the base grade's tightest port
  group is `m_axis_tready` at 41.7 ps.
- The fault `regport_ack_sync` passes every bench run and is a listed miss; a `rst_n` falling
  within about 500 ps of the `cfg_clk` edge that raises `cfg_ack` may count as after it. The
  Tabora-RCB verification note and the 1.7 release note list both.
- DRC read only the sign-off's sample of 63 of 315 windows on each new layout; the whole die was
  not checked. The macros remain estimates.
- CI was started from a fresh clone of `6d4e0fe` (the release commit with run 034's rows and
  document changes) beside the release bars, and had not ended when this status was written, so
  CI has not been seen to pass at release 1.7.
- `signoff/pending` is empty.

**Released as 1.6 and signed off.** Run 031 gave SIGNOFF PASS from a clean checkout of commit
`009fd6c` on all three configurations: release 1.3 and release 1.4 rebuilt to their release
notes' digests with release 1.5's patterns to theirs, and the 1474.56 MHz grade on
`signoff/tabora_rcb_fast.toml`. Every project check passed on each layout, the fast grade's
ATPG and pattern checks among them, and `signoff run --release` passed on both base
configurations with nothing open. The fast grade's release bar was still running when the
machine was shut down; run 032 rebuilt the grade on the new machine to the same digests, passed
its sign-off and every project check again, and passed `signoff run --release` on
`signoff/tabora_rcb_fast.toml` with nothing open. The Tabora-RCB 1.6 release note gives the fast
grade's digests, and the run 028 to 032 records how it was closed. Run 030, the first release
run from `c0f99e3`, signed off releases 1.3 and 1.4 the same way but lost the fast grade's
sign-off process midway (most likely to memory, with a DRC draw beside it), so run 031 repeated
the whole run alone.

- Release 1.4's RTL met 678.168 ps with the base grade's flow unchanged (run 028): before any
  repair the placed netlist missed by at most 21 ps in the ramp, 5.7 ps in the CORDIC stages and
  4.1 ps in the output buffer, and the flow's threshold swaps and sizing closed every class. So
  the grade has no RTL diff (`fast/` holds none), and the CORDIC, product and `s_axis_tready`
  restructurings that the plan listed were not built. The one flow setting of its own is its
  spare groups, with five SLVT cells each.
- The margins are thin: setup +5.5 ps at the slow corner on a scan input in `func`, +10.6 ps at
  the stream inputs and +12.6 ps at `m_axis_tready` on the flow's extraction, hold +10.2 ps at
  the fast corner against the 10 ps kept inside the block. A top that takes the fast grade has
  no setup margin to lend at those ports.
- The fast grade's abstract is byte for byte the base grade's; every other view is new. The
  integration notes' section on the grade gives the clock insertion (`cfg_clk` 24.5 to 41.7 ps
  later than the base grade's) and each port group's timing at each corner against the base
  grade.
- The fast grade's ATPG leaves 18,960 faults AU (8,464 of them scan enables stuck inactive,
  shift-only as in release 1.5) and 17 ND; transition faults are not tested, and the patterns
  were checked in zero-delay simulation only, as for release 1.5.
- DRC on the fast layout: the sign-off draw and seeded draws 1 to 73 on idle cores were all
  clean (runs 030 to 032 records). Together they read 271 of the 315 windows and 44 were never
  read, so the whole die was not checked; `runs/drc-windows-1.6.txt` records which were read.
  The last 20 draws still found about one new window in two, so neither every window nor a long
  run of draws with nothing new was reached. Most unread windows lie over the bank macros
  along the south edge and at the east edge.
- `signoff/pending` is empty. The fast grade adds no row for the bench, gate-level simulation,
  coverage or mutants, since its function is release 1.4's; the mutant check passes at its bar
  with the four survivors of 1.0 on the grade's copy too.

**Release 1.5, signed off.** Run 026 gave SIGNOFF PASS from a clean checkout of commit
`0fd6623` on both configurations, and every project check passed, the ATPG and the checks of
its patterns among them. CI passed at that commit. Its `signoff run --release` pair was cut off
when the machine was replaced; run 027 repeated the whole run from the same commit on the new
machine, with the same digests, figures and patterns, and `signoff run --release` then passed
on both with nothing open. Release 1.5 adds stuck-at test patterns for release 1.4's layout, which it leaves
as delivered (the 1.4 release note's digests). The chain test and 1,247 patterns reach 95.74%
internal test coverage (96.85% with the ports driven and observed) in 27.3 ms at 100 MHz. The
Tabora-RCB 1.5 release note gives the test views and their digests, the coverage by class and
the AU faults by cause, and the verification note's section on manufacturing test what the
patterns do and do not test.

- 19,769 faults are AU. 8,956 of them are scan enables stuck inactive that the chain test is
  not shown to detect by the proof over the last four shift cycles, 5,425 lie behind the macros
  and 5,113 need the ports, which a top's own test adds. Transition faults are not tested.
- The patterns were checked in zero-delay simulation with race-free cell models, which the cell
  check ties to the kit's own models; no simulation with the layout's delays was run.
- The layout did not change, and DRC draws on it went on: the sign-off draw and seeds 1 to 46
  and 48, all clean, read 260 of the 315 windows (run 026 record), but their folders went with
  the machine that ran them, and only the counts were kept. Drawn again on the new machine (run
  027 record), the sign-off draw and seeds 1 to 11, 17 to 24 and 33 to 37, all clean, read 242
  of the 315 windows and 73 never, among the read ones all 14 that hold a rerouted net or a
  used spare; `runs/drc-windows-1.4.txt` records which, so that later draws count against it.
  New windows per seed still came, so the whole die was not checked.

**Release 1.4, signed off.** Run 025 gave SIGNOFF PASS from a clean checkout of commit
`0228a16` on `signoff/tabora_rcb.toml` (release 1.3, rebuilt to the digests of its release
note) and on `signoff/tabora_rcb_switch.toml` (release 1.4, the metal-only ECO), and `signoff
run --release` passed on both with nothing open. Every project check passed on the ECO layout,
and CI passed at that commit. Release 1.4 adds the `CHECKS` register with `pilot_off`, which
turns the pilot check off, in the layers M1 to M5 and V1 to V4 alone, using 11 of release
1.3's spare cells; wafers of release 1.3's base layers take it. The Tabora-RCB 1.4 release note
gives the masks, spares and digests, the run 024 record the figures against release 1.3, and `doc/layout_switch.png` and `doc/layout_switch_closeup.png` mark the used spares.

- The new read path from `address_q` into read data bit 0 is the block's worst setup path,
  +28.1 ps at sign-off and +13.6 ps on the flow's extraction, and it now also leads the shift
  mode (+73.7 ps in release 1.3).
- The model has no reset; the switch's weaknesses that the bench leaves are listed in the
  Tabora-RCB verification note's section on the switch. The planted faults of the switch apply by
  hand only to the patched copy (`build/switch/src`, with `patch -p4`).
- The sign-off DRC and 25 seeded draws on release 1.4's layout were clean (run 025). Together
  they read 242 of the 315 windows, among them all 14 that hold a rerouted net or a used spare
  (`make drc-windows` passes); 73 windows were never read, so the whole die was not checked.

**Release 1.3, signed off.** Run 023 gave SIGNOFF PASS from a clean checkout of commit
`e5646a6` with `signoff/tabora_rcb.toml`, and `signoff run --release` passed with nothing
open. The project's own checks passed on the same layout: the loop report at both corners,
scan shift, the four-state bench runs on the RTL and on the routed netlist, the threshold
share, the layout report, the floorplan and chain check and the views check. The block is one
level, so its sign-off timing is the flat timing. The Tabora-RCB 1.3 release note says what
changed from 1.2, and the earlier release notes what those releases hold and rest on.

- Release 1.3 serves the next full-mask tape-out. Its function, ports, register map, outline,
  pins and pin order are release 1.2's, and its abstract is byte for byte release 1.2's, but
  every other view changed, so silicon built from release 1.2 gains nothing from the spares.
- RTL freeze was at commit `1d88213` for release 1.0. For release 1.1 the logic changed after
  freeze to gate the macro clocks and the idle bank and multiplier registers (`baa983c`,
  `90744ec`, `0099915`), with no change of function. Release 1.2's change of function was a
  patch applied to a copy, with its layout an ECO on release 1.1's routed database. For release
  1.3 the sources became that patched copy (`22da9aa`), because the base is laid out again; the
  specification's section Release 1.3: new base layout gives the comparison.
- The outline is frozen at a core of 341.334 x 85.32 um with a 2.16 um margin, and since
  release 1.1 the pins at release 1.0's positions.
- Against release 1.2 the clock insertion moved by 5.7 to 6.4 ps (later) on `clk` and by 12.0 to
  19.8 ps (earlier) on `cfg_clk`, and the port slacks by up to 167 ps at `s_axis_tready`; the
  Tabora-RCB integration notes give each port group and corner, and the top rebalances to them.
- Release 1.3's own layout uses no spare cell (`flow/spares_used.txt` lists none). Release 1.4
  uses 11, listed with their functions in `eco/spares_used.txt`; a later metal-only ECO starts
  from release 1.4's layout and takes spares from the 1,231 left.
- `signoff/pending` is empty, and the bench lists no open item. The sign-off's cell figure of
  100,000 is twice the size estimate on purpose, and the specification's section Parameters and
  sizes says what it bounds.
- The mutant check passes exactly at its bar (26 of 30), with the four survivors of 1.0, which
  the Tabora-RCB verification note explains in its section Results. The default draw puts no
  mutant in the pilot check's lines; seven planted faults there are fault entries of the
  sign-off configuration instead, and each fails the bench. The pilot run's remaining
  weaknesses are listed in the note's section Pilot check in release 1.2.
- The sign-off DRC reads a sample of the die (63 of 315 windows of 10 um), as it does for every
  block of this size. Seven draws on release 1.3's layout (the default seed and
  seeds 1 to 6, run 023) were clean. Between them they read 186 of the 315 windows and held
  1,134 of the 1,242 spare cells, in 42 of the 46 groups. The whole die was not checked.
- Scan capture and ATPG were not run on release 1.3; release 1.5 adds them for release 1.4's
  layout. The macros' timing, power and layout are estimates or black boxes with typical-only
  timing views (the 1.0 release note's section Estimates).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's own tests, regenerates the bench cases and compares them
with the committed ones, runs the bank analysis, runs the sign-off command's
lock, design, bench, coverage and mutant checks, and takes the flow through
detailed placement with its floorplan and spare check, the scan shift
demonstrations, the equivalence check and the sign-off command's early checks.
For the 1474.56 MHz grade it writes the grade's copy of the sources and runs
its demo, the model and case tests and the same sign-off checks on that copy,
and takes the grade's flow through detailed placement with the floorplan
check, equivalence and early checks. It then runs the ATPG's own tests and the
ATPG on the base grade's placed netlist, and prints its coverage. Neither
grade's routing, sign-off layout checks or ATPG on the routed netlist run in
CI; `make signoff` runs them. From a fresh clone of the release commit
`009fd6c`, with no environment but PATH, CI passed ("ci: 10 passed, 0 failed")
in 49 minutes on a machine that ran run 031's release bars and DRC draws beside
it (26 minutes before the fast grade's steps, on an idle machine, run 027). From
a fresh clone of `44744c0`, which adds run records, the recorded rows and
documents, it passed again in 21 minutes on the machine that ran run 032's DRC
draws beside it.
It ends with a line `ci: N passed, N failed`. The sign-off's fault entries run
with every full sign-off, not in CI.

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
| `make signoff` | the whole flow from a clean checkout, the sign-off command and the project's own checks |
| `make check-floorplan`, `make check-floorplan-demo` | the floorplan, chain and spare check, and its bad inputs |
| `make TARGET ECO=switch` | at release 1.6's commit `009fd6c` only: the same target for release 1.4, from the patched copy and the metal-only ECO on release 1.3's rebuilt layout |
| `make switch-source` | applies the patches in `eco/` to a copy of the sources in `build/switch/src` |
| `make base-check-demo ECO=switch`, `make switch-edit-demo ECO=switch`, `make splice-demo ECO=switch` | at release 1.6's commit only: hand the ECO a changed base DEF, a tapped net on a held layer and wiring of an unchanged net, which each must stop |
| `make atpg ECO=switch` | at release 1.6's commit only: release 1.5's test model, stuck-at patterns, STIL file, chain table and coverage for release 1.4's netlist |
| `make TARGET GRADE=fast` | the same target for the 1474.56 MHz grade, in `build/fast/`: `make atpg GRADE=fast` writes its patterns, `make drc-windows GRADE=fast` tallies the DRC windows its runs read |
| `make fast-source GRADE=fast`, `make fast-source-demo GRADE=fast` | writes the grade's copy of the sources with the diffs in `fast/`, and hands the step a diff that edits the bench, which it must refuse |
| `make endpoint-classes CLASS_STAGE=STAGE` | setup slack at a saved stage by unit and path class (the fast grade's baseline) |
| `make atpg-repeat`, `make dft-tests`, `make cell-check`, `make scan-enable-report`, `make pattern-sim`, `make fault-sample` | the patterns' checks: a repeat run, the tool's own tests, every cell kind against the kit's models, `scan_en` arrival against the dead cycle, the STIL file on the gate-level netlist, and forced faults (each but the tests with a `-demo`; `make dft-checks` runs them all) |
| `make wire-by-layer`, `make clock-arrivals`, `make drc-windows` | compare the ECO's layout with release 1.3's: wire and vias by layer, clock arrival at every sink, and the DRC windows read over the changed nets and used spares, with `DRC_RECORD=FILE` writing which windows were read and `DRC_EARLIER=FILE` counting later draws against such a record (each with a `-demo`) |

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
two-state bench, and Python 3 runs the model and the project's checks. The
ATPG is the project's own, in `dft/`; `make` installs its SAT solvers
(python-sat) and NumPy in a Python environment under the build folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the two memory macros |
| `model/` | the bit-exact reference model, case generator and bank analysis |
| `dft/` | the test model, the stuck-at ATPG (a C++ fault simulator with SAT test generation) and the STIL writer, with their tests |
| `tests/cases/` | bench stimulus and expected output, generated by the model, and the planted faults in `faults/` |
| `eco/` | release 1.4's patches on the sources, its planted faults and its list of used spare cells |
| `fast/` | the 1474.56 MHz grade's RTL diffs on release 1.4's patched copy (none in release 1.6) |
| `tb/` | the self-checking testbench |
| `constraints/` | one SDC per mode; `constraints/fast/` the 1474.56 MHz grade's functional and layout ones |
| `flow/` | the layout flow's stages and settings, the fast grade's settings (`fast_settings.tcl`), the metal-only ECO's stages (`switch_*`), and release 1.3's record of used spare cells |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configurations of release 1.3, of the ECO and of the fast grade, their shared rules and the locked limits |
| `doc/` | specification, interface, design review, verification and integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
