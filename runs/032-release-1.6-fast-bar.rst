Release 1.6: the fast grade's release bar, after the machine was shut down
===========================================================================

Run 031's ``signoff run signoff/tabora_rcb_fast.toml --release`` was still running when its
machine was shut down, and its verdict and build folder were lost. Run 032 rebuilt the fast
grade on the new machine and ran that release bar again: a fresh clone of ``7f53c18`` with an
empty build folder, ``make signoff GRADE=fast RUN=032`` (8 threads), then ``signoff run
signoff/tabora_rcb_fast.toml --release -j 4`` on that build once the make run's sign-off had
passed, side by side with its project checks. ``7f53c18`` is the release commit ``009fd6c`` with
the rows that run 031 recorded in ``runs/signoff.csv``, which both runs' record checks compared;
it builds nothing else. The base grades were not run again: run 031 signed off both and passed
their release bars.

Layout
------

The flow wrote run 029's and run 031's layout byte for byte (SHA-256):

=============  ====================================================================
File           SHA-256
=============  ====================================================================
final DEF      ``292b3a13a9477e7f92f1e59f4eac912879d0be0f6ff55396ecc442777ea1242a``
final netlist  ``db9f17fee692e9392f278b1e75590d81ad6874b3522b6dec7bef35729c348821``
GDS            ``b98b45ea9412bc6db703122725d95a5a062e057e21d200492d942832fc18e60c``
LEF            ``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``
=============  ====================================================================

Sign-off
--------

The make run ended without a make error in 50 minutes 14 seconds. Its sign-off, without
``--record``, compared the record:

::

  PASS  faults       7 of 7 items passed, 86 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bar, 39 minutes 38 seconds:

::

  $ signoff run signoff/tabora_rcb_fast.toml --release -j 4 --out build/signoff-release-fast
  PASS  faults       7 of 7 items passed, 249 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_re_per_cycle=2 bench_estimate_latency_cycles=59 bench_cycles=68539 synth_cells=45734
    die_area_um2=30984 core_area_um2=29123 cell_area_um2=10558 wire_length_um=4.044e+05 power_mw=79.535
    period_ns=0.67817 setup_slack_ns=0.005521 hold_slack_ns=0.010232 timed_endpoints=63774
    exceptions=26 excepted_endpoints=7520 max_delays_ns=4.492
  SIGNOFF PASS tabora_rcb_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals run 031's row, and nothing was open. The mutant check kept the four
survivors of release 1.0 on the grade's copy.

Project checks
--------------

Every project check and pattern check passed, with run 031's figures: the twelve four-state
bench runs on the grade's copy and on the routed netlist; loop report setup +6.58 ps (SS) and
hold +12.72 ps (FF) over 5,896 paths, no exception and no untimed data pin; eight chains shift,
the longest 2,183 flops; SLVT 10.6% of 61,872 cells; utilization 59.0%, ``clk`` insertion 340.4
ps (SS), port hold 24.2 ps at ``cfg_we`` (FF, both modes); the floorplan and chain check; views
check with 332 ports at each corner, worst difference 1.08 ps; and the source step's demo
refused the bench diff, the same diff through ``rtl/../tb`` and a reference bench one byte
longer.

The ATPG wrote ``patterns.txt`` ``4218cb2c...0dedc7`` twice the same and ``tabora_rcb.stil``
``bdb2e36d...2c65a``: 1,293 patterns, 95.945% internal test coverage (96.330% collapsed), 28.322
ms at 100 MHz. The tool's 74 tests passed, the cell check matched 243 kinds, the latest
``scan_en`` arrival was 451.7 ps, the pattern bench matched 39,153,084 bits over two fills with
no miss, and fault forcing had no failure in 1,006 s with 1,242 unused spares open and tied.
Each demo failed on its bad input, the fault sample's on ``_050671_/Y`` stuck at 0 presented as
redundant (21,000 misses).

DRC draws
---------

Once the release bar had passed, seeded draws on the fast layout went on in the run's build, three
and then four at a time at ``-j 4`` and a low priority, and two at a time while CI ran beside
them: ``signoff run signoff/tabora_rcb_fast.toml --only drc --seed N --out
build/fast/signoff-drc/seedN``, about 11 minutes each. Seeds 18 to 73 were all clean (``PASS drc 3
of 3``); every one that started finished. ``make drc-windows GRADE=fast
DRC_EARLIER=FILE DRC_RECORD=runs/drc-windows-1.6.txt``, with FILE the record of runs 030 and 031
(223 windows), counted them and wrote the record again:

::

  build/fast/signoff-drc/seed18/drc: 63 windows, 4 not read before, 227 so far
  ...
  build/fast/signoff-drc/seed72/drc: 63 windows, 1 not read before, 270 so far
  build/fast/signoff-drc/seed73/drc: 63 windows, 1 not read before, 271 so far
  windows read: 271 of 315, 263 of them by the runs given here
  tally only, no object listed: 44 of 315 windows never read

The new windows came slowly: 48 over 56 seeds, with no run of more than five seeds without
one. The 44 never read lie mostly over the bank macros along the south edge and in the east
column, so the whole die was not checked.
