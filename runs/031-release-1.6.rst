Release 1.6
===========

Run 031 repeated run 030's release run with nothing else on the machine until the base grades
were signed off: ``make signoff RUN=031 SIGNOFF_ARGS=--record`` (8 threads) in a fresh clone of
the release commit ``009fd6c`` with an empty build folder, then ``signoff run --release`` on
every configuration on that build. The make run took 268 minutes 55 seconds and ended without a make error.
The commits after ``c0f99e3``, run 030's commit, change documents, run records, pictures and
the power-by-unit script only, which builds nothing that sign-off reads.

Releases 1.3 to 1.5
-------------------

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  match    def      build/flow/pnr/final.def 1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4
  match    netlist  build/flow/pnr/final.v 87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b
  match    gds      build/flow/views/tabora_rcb.gds b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc
  base check: the rebuilt base is the delivered one
  SIGNOFF PASS tabora_rcb_switch: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.3 and release 1.4 (final DEF ``f9eaa842...``) came out with their release notes'
digests and figures, and release 1.5's patterns with theirs: ``patterns.txt`` ``7b1eb140...62511``
(written twice, the same), ``tabora_rcb.stil`` ``7f17eb5d...1fda7``, 95.744% internal test
coverage. Every project check and pattern check passed on both layouts (the pattern bench
matched 37,756,678 bits with no miss; fault forcing had no failure in 1,447 s), and each demo
failed on its bad input, the fault sample's on ``rebuffer397/A`` stuck at 0 presented as
redundant (526 misses). ``runs/signoff.csv`` was rewritten with the base grades' rows unchanged.

The fast grade
--------------

::

  PASS  bench        16 of 16 items passed, 304 s
  PASS  mutants      2 of 2 items passed, 2168 s
  PASS  slack        42 of 42 items passed, 1124 s
  PASS  drc          3 of 3 items passed, 2135 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: bench_re_per_cycle=2 bench_estimate_latency_cycles=59 bench_cycles=68539 synth_cells=45734
    die_area_um2=30984 core_area_um2=29123 cell_area_um2=10558 wire_length_um=4.044e+05 power_mw=79.535
    period_ns=0.67817 setup_slack_ns=0.005521 hold_slack_ns=0.010232 timed_endpoints=63774
    exceptions=26 excepted_endpoints=7520 max_delays_ns=4.492
  SIGNOFF PASS tabora_rcb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The grade's flow wrote run 029's layout byte for byte: final DEF ``292b3a13...``, netlist
``db9f17fe...``, GDS ``b98b45ea...``, LEF ``6f7f98c2...`` (the base grade's abstract). Its
figures are run 029's, and the recorded rows are committed in ``runs/signoff.csv``. The mutant
check kept the four survivors of release 1.0 on the grade's copy.

=================================  ===============================================================
Check                              Run 031, fast grade
=================================  ===============================================================
``make fast-source-demo``          refused the bench diff (``tb/tabora_rcb_tb.sv lies outside
                                   rtl/``), the same diff through ``rtl/../tb`` (not a plain
                                   path) and a reference bench one byte longer
``make loop-report``               setup +6.58 ps (SS), hold +12.72 ps (FF), no data pin of the
                                   loop untimed
``make threshold-report``          SLVT 10.6% of 61,872 cells (10.4% of the logic cells)
``make layout-report``             utilization 59.0%, ``clk`` insertion 340.4 ps (SS), port hold
                                   24.2 ps at ``cfg_we`` (FF, both modes)
``make views-check``               332 ports at each corner, worst difference 1.08 ps (limit 2 ps)
``make scan-shift``                eight chains shift in simulation, the longest 2,183 flops
``make sim``, ``sim-netlist``      twelve four-state runs pass on the copy and on the routed
                                   netlist
``make check-floorplan``           passed
=================================  ===============================================================

Manufacturing test: 95.945% internal test coverage (96.330% collapsed), ``patterns.txt``
``4218cb2c...0dedc7`` written twice the same, ``tabora_rcb.stil`` ``bdb2e36d...2c65a``, the
ATPG's 74 tests passed, the cell check matched 243 kinds, the latest ``scan_en`` arrival was
451.7 ps, the pattern bench matched 39,153,084 bits over two fills with no miss, and in the fault sample 200 detected faults (156 cell kinds, 22 units) each made a pattern miss while 25 redundant or blocked ones did not, with no failure in 1,895 s; 1,242 unused spares were open and tied. Each demo failed on its bad input, the fault sample's on ``_050671_/Y`` stuck at 0 presented as redundant (21,000 misses).

Release bars
------------

::

  $ signoff run signoff/tabora_rcb.toml --release -j 4 --out build/signoff-release-base
  PASS  faults       7 of 7 items passed, 601 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  $ signoff run signoff/tabora_rcb_switch.toml --release -j 4 --out build/signoff-release-switch
  SIGNOFF PASS tabora_rcb_switch: 31 passed; not applicable: antenna, rebuilt, levels

  $ signoff run signoff/tabora_rcb_fast.toml --release -j 4 --out build/signoff-release-fast
  (no verdict: the machine was shut down while it ran)

The base and switch runs started once the make run had signed off both layouts and went side
by side with its fast grade (81 and 84 minutes). Each record check compared every figure with
the rows of ``runs/signoff.csv``, and nothing was open. The fast grade's started once the make
run had recorded its row; it was still running when the machine was shut down, and its verdict
was lost with the build folder. Run 032 rebuilt the fast grade on the new machine and ran its
release bar again.

DRC draws
---------

Seeded draws on the fast layout went on in the working tree's build at a low priority, on
cores that the release run left idle (run 030 record): seeds 11 to 17, all clean (``PASS
drc 3 of 3``). ``make drc-windows GRADE=fast DRC_RECORD=runs/drc-windows-1.6.txt`` over the
sign-off draw and seeds 1 to 17 wrote the committed record again: 223 of the 315
windows read, 92 never.
