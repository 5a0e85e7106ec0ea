Tabora-RCB 1.6 release note
===========================

Release 1.6 is a second grade of the block at 1474.56 MHz (678.168 ps), for a radio unit that
carries 32 layers on one 100 MHz carrier: 2.949 G RE/s at two REs a cycle, against the 2.94 G
RE/s it needs. It holds release 1.4's function (with the ``CHECKS`` register), ports, register
map, outline, pin positions and pin order, in a base layout of its own with every mask new, so
that the baseband's floorplan takes either grade. The 1228.8 MHz grade stays a product:
releases 1.3 to 1.5 build from the same commit to their release notes' digests.

It was signed off in run 031, which repeated run 030 (whose sign-off of the grade was cut off)
alone on the machine: ``make signoff RUN=031 SIGNOFF_ARGS=--record`` in a fresh clone
of ``009fd6c`` with an empty build folder gave SIGNOFF PASS on ``signoff/tabora_rcb.toml``
(release 1.3), ``signoff/tabora_rcb_switch.toml`` (release 1.4, with release 1.5's patterns)
and ``signoff/tabora_rcb_fast.toml`` (release 1.6), every project check passed on each layout,
and ``signoff run --release`` passed on the first two with nothing open. The fast grade's
release bar was cut off when the machine was shut down; run 032 rebuilt the grade on the new
machine to the same digests from ``7f53c18`` (``009fd6c`` with run 031's recorded rows), and
``signoff run --release`` passed on ``signoff/tabora_rcb_fast.toml`` with nothing open.

What is new
-----------

- ``GRADE=fast`` on every make target builds the grade in ``build/fast/``: release 1.4's
  patched copy of the sources with the grade's RTL diffs from ``fast/`` (none in this
  release), its functional and layout constraints (``constraints/fast/``) and its flow settings
  (``flow/fast_settings.tcl``), with the base grade's flow.
- The grade's source step refuses a diff outside ``rtl/`` and holds the copy's bench, cases,
  model and design description byte for byte to release 1.4's patched copy
  (``make fast-source-demo GRADE=fast``).
- The spare groups are the base grade's 46 groups of 27 cells on the same grid, five cells of
  each SLVT, the fastest threshold that the grade's logic uses (specification, section Release
  1.6).
- ``make atpg GRADE=fast`` writes the grade's own stuck-at patterns with every check of release
  1.5.

What is the same as release 1.4
-------------------------------

The RTL, bench, cases and model are release 1.4's patched copy, unchanged. The abstract (LEF) is
byte for byte the base grade's (``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``):
outline, pins, layers and obstructions. The floorplan, macro places, power grid and supply
pins, eight scan chains, clock gating and the tree's settings are the base grade's. The stream
port budgets are too: 370 ps in and 325 ps out.

Targets and results
-------------------

All figures are from run 031, and run 032 gave the same; release 1.4's are from run 031.

====================================  =====================  ==============  ==============
Figure                                Target (fast grade)    Release 1.4     Release 1.6
====================================  =====================  ==============  ==============
clock                                 1474.56 MHz            1228.8 MHz      1474.56 MHz
setup slack, SS (sign-off)            at least 0             +28.1 ps        +5.5 ps
hold slack, FF (sign-off)             at least 0, 10 ps      +10.4 ps        +10.2 ps
                                      kept inside
port hold, FF (layout report)         at least 8 ps          +17.2 ps        +24.2 ps
loop setup (SS) and hold (FF)         at least 0, no         +53.1, +13.1    +6.6, +12.7
                                      exception              ps              ps
estimate hold, unstalled              exactly 59 cycles      59              59
power on the workload                 at most 96 mW          66.48 mW        79.54 mW
leakage                                                      1.33 mW         1.39 mW
static drop, VDD and VSS              at most 3%             0.50%, 0.48%    0.60%, 0.61%
SLVT share                            at most 35%            3.3% of 61,239  10.6% of 61,872
clock slew, TT                        at most 60 ps          35.8 ps         36.7 ps
cells after synthesis                 at most 100,000        45,859          45,734
spare groups and cells                                       46, 1,242       46, 1,242
internal test coverage                at least 95%           95.74%          95.95%
patterns and test time at 100 MHz                            1,247, 27.3 ms  1,293, 28.3 ms
====================================  =====================  ==============  ==============

The grade's margins are thin: its worst setup path is a scan input in ``func`` under the stream
ports' 370 ps budget, and the stream inputs keep 10.6 ps and ``m_axis_tready`` 12.6 ps on the
flow's extraction (integration notes, section The 1474.56 MHz grade). Release 1.4's power is
counted with its macros at 5.0 and 1.0 mW, release 1.6's at 6.0 and 1.2 mW.

Digests
-------

Release 1.6's final layout, as built by runs 031 and 032:

=============  ====================================================================
File           SHA-256
=============  ====================================================================
final DEF      ``292b3a13a9477e7f92f1e59f4eac912879d0be0f6ff55396ecc442777ea1242a``
final netlist  ``db9f17fee692e9392f278b1e75590d81ad6874b3522b6dec7bef35729c348821``
GDS            ``b98b45ea9412bc6db703122725d95a5a062e057e21d200492d942832fc18e60c``
LEF            ``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``
=============  ====================================================================

The views manifest in ``build/fast/flow/views/`` gives the digests of the timing models, the
hand-off constraints, the SPEF and the power netlist. The test views, from ``make atpg
GRADE=fast`` into ``build/fast/flow/dft``:

=====================  ====================================================================
File                   SHA-256
=====================  ====================================================================
``tabora_rcb.stil``    ``bdb2e36d183b7355f9fc8c0a34ecfd137a219fecee568a8008023c0f3cc2a65a``
``patterns.txt``       ``4218cb2c9ce715bfb04e75e030888aa78d8951063a15594bdb42c180b10dedc7``
=====================  ====================================================================

Coverage over 498,584 pin faults, internal patterns: DT 448,957 (DS 316,307, DI 132,650), UD
30,650, AU 18,960 (shift-only 8,464, input-port 5,158, macro 2,533, macro-input 2,438,
gate-test-enable 267, macro-clock 88, non-scan-clock 12), ND 17; 95.945% test coverage
uncollapsed, 96.330% collapsed. The ``coverage.rpt``, ``chains.txt`` and ``test_time.rpt`` beside
them hold the rest.

Releases 1.3 to 1.5 unchanged
-----------------------------

Run 031 rebuilt release 1.3 to its release note's digests, release 1.4 from it to the 1.4
release note's, and release 1.5's patterns to the 1.5 release note's, from the same commit.

Open items
----------

- No RTL change was made for speed. The fixes that the plan listed for the CORDIC stages, the
  products and ``s_axis_tready`` were not built, because the baseline closed without them (run
  028 record); the grade's setup margin is +5.5 ps.
- The grade's patterns share release 1.5's limits: transition faults, the macros' cells and the
  faults behind the macros are not tested, shift-only AU faults are not counted as detected,
  and the patterns were checked in zero-delay simulation only.
- DRC: the sign-off reads 63 of the 315 windows. With seeded draws 1 to 73 on the fast layout,
  all clean, 271 windows were read and 44 never (runs 030 to 032 records), so the whole die
  was not checked.
- The macros' timing, power and layout are estimates or black boxes with typical-only timing
  views, as in every release.
