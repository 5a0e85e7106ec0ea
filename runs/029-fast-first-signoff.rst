First sign-off of the fast grade
================================

Run 028 closed the 1474.56 MHz grade with the base grade's flow and spare groups. The grade's
logic uses SLVT (9.3% of its cells), so its spare groups must hold cells of that threshold too:
``flow/fast_settings.tcl`` now gives each group of 27 cells five SLVT cells, an inverter, a
buffer, a NAND2, a NOR2 and an XNOR2, in place of LVT or RVT ones (``9b5b6ae``). The floorplan
check reads the grade's list, which follows the base's in one settings file. With that change
the layout was built again (``make views GRADE=fast``, 8 threads, in the working tree of that
commit with no other change to the flow's inputs), and run 029 ran the whole sign-off on
``signoff/tabora_rcb_fast.toml``, not recorded, then every project check of the grade.

Sign-off
--------

::

  SIGNOFF FAIL tabora_rcb_fast (not signed off): 28 passed; failed: faults, record; not applicable: frozen, antenna, rebuilt, levels
  FAIL  faults       0 of 7 items passed, 365 s
          fail switch_read_bit: no item of bench went from pass to fail
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tabora_rcb_fast: run once with --record, and commit it
  figures: bench_re_per_cycle=2 bench_estimate_latency_cycles=59 bench_cycles=68539 synth_cells=45734
    die_area_um2=30984 core_area_um2=29123 cell_area_um2=10558 wire_length_um=4.044e+05 power_mw=79.535
    period_ns=0.67817 setup_slack_ns=0.005521 hold_slack_ns=0.010232 timed_endpoints=63774
    exceptions=26 excepted_endpoints=7520 max_delays_ns=4.492

The 39-minute run passed the bench (12 runs on the grade's copy at 678.168 ps), coverage,
mutants (the four survivors of release 1.0), gate-level simulation, equivalence and the RTL
match, slack at every corner, power, drop, DRC on its 63 windows and LVS. Two items failed:

- ``faults``: the seven faults of the pilot check switch are patches on release 1.4's patched
  copy, ``build/switch/src``, so planted for the fast grade they changed a copy that the grade's
  bench does not read, and no bench item failed. The grade's source step now writes each of them
  again for the grade's copy into ``build/fast/faults``, and the configuration names those
  (``aa8dc52``). ``signoff run signoff/tabora_rcb_fast.toml --only faults`` then passed, 7 of 7,
  each fault failing the bench.
- ``record``: ``runs/signoff.csv`` had no row for the grade; the release run records it.

Setup +5.5 ps at SS and hold +10.2 ps at FF are below run 028's (+11.9 and +10.9 ps): the spare
groups moved the placement. The worst setup path is now the scan input ``scan_in[4]`` to its
chain's first flop's SI pin in ``func``, under the stream ports' 370 ps input budget, which the
scan ports take in that mode. Power is 79.54 mW, the clock slew at TT 36.7 ps and the port skew
of ``clk`` 10.5 ps at SS (limit 33.9 ps).

Project checks
--------------

=================================  ===============================================================
Check                              Run 029
=================================  ===============================================================
``make fast-source-demo``          refused a diff that sets the bench's hold to 60, the same diff
                                   through ``rtl/../tb``, and a reference bench one byte longer
``make threshold-report``          SLVT 10.6% of 61,872 cells (10.4% of the logic cells); spare
                                   cells 230 LVT, 782 RVT, 230 SLVT
``make check-floorplan``           passed: 46 groups on the 17 x 4 grid, five SLVT cells each,
                                   eight chains
``make loop-report``               setup +6.58 ps (SS), hold +12.72 ps (FF), 5,896 paths each, 0
                                   exceptions
``make layout-report``             utilization 59.0%, ``clk`` insertion 340.4 ps and spread 72.0
                                   ps (SS), port hold 24.2 ps at ``cfg_we`` (FF, both modes)
``make scan-shift``                eight chains, 15,350 flops, shift in simulation; 92 spare
                                   flops apart
``make views-check``               332 ports at each corner within 0.92 ps of the block's own
                                   timing
``make sim`` and ``sim-netlist``   twelve four-state runs pass on the grade's copy and on its
                                   routed netlist; ``workload``: 128 of 128 unstalled holds took
                                   exactly 59 cycles
=================================  ===============================================================

Manufacturing test (``make dft-checks GRADE=fast``): 1,293 patterns and the chain test,
95.945% internal test coverage uncollapsed (96.330% collapsed) over 498,584 pin faults, 17 ND
on the SAT budget, 432.8 s wall and 1,840 s CPU on 8 threads; 28.3 ms per instance at 100 MHz.
The repeat run wrote the same ``patterns.txt`` (``4218cb2c...0dedc7``), the ATPG's 74 tests
passed, the cell check matched 243 kinds, the latest ``scan_en`` arrival was 451.7 ps against
15 ns, the pattern bench matched 39,153,084 bits over two fills with no miss, and 200 detected
faults (156 cell kinds, 22 units) each made a pattern miss while 25 redundant ones did not;
1,242 unused spares were open and tied. Each demo failed on its bad input.

Not run here: the release bars, and DRC beyond the sign-off's 63 windows.
