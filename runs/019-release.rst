Release 1.1
===========

``make signoff RUN=019 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``76cc326`` with an
empty build folder, 14 minutes 25 seconds with the project's own checks, and
``signoff run signoff/tabora_rcb.toml --release`` ran on the same build. Its routed DEF is byte
for byte run 018's, so the two runs differ only in the views check's script.

::

  PASS  slack        42 of 42 items passed
        setup/func/SS 0.027569 ns (at least 0), u_drift.g_cordic[4].y_q[0]$_DFF_P_/QN
          to u_drift.g_cordic[5].z_q[15]$_DFF_P_/D
        hold/func/FF 0.010747 ns (at least 0), u_acc0.g_bank[3].second_data[33]$_DFF_P_/QN
          to u_acc0.g_bank[3].first_data[39]$_DFF_P_/SI
  PASS  power        4 of 4 items passed
        total 66.28 mW on the run test=workload, mode func, corner TT
  PASS  ir           2 of 2 items passed
        drop/VDD 0.59457 % (at most 3), 4.16 mV at clkbuf_1_0__f_clk (159.408, 56.97)
        drop/VSS 0.55657 % (at most 3), 3.9 mV at clkbuf_1_0__f_clk (159.408, 56.7)
  PASS  mutants      2 of 2 items passed
        all 86.667 % (at least 85), 26 of 30 caught
        control 100 % (at least 70), 20 of 20 caught (1 set aside)
  PASS  goals        4 of 4 items passed
        power_mw 66.281 (at most 80)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 63 of the die's 315 windows; --seed draws others
  SIGNOFF PASS tabora_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

  $ signoff run signoff/tabora_rcb.toml --release --out build/signoff-release
  PASS  record       18 of 18 items passed
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 11 minutes 44 seconds, applied the release bars with nothing open, and its
record check compared every figure with the file that the first run had just written.

The project's own checks passed on the same layout:

- the bench's eleven runs in four-state simulation, with no control output unknown after
  reset;
- the loop report: 5,896 paths through ``u_corr`` at each corner, worst setup +40.55 ps at the
  slow corner and worst hold +12.46 ps at the fast one, no exception and no untimed data pin;
- the scan shift of all eight chains (2,181 to 2,183 flops on ``clk``, 73 on ``cfg_clk``);
- the threshold share, SLVT 4.1% of 58,840 cells;
- the layout report: utilization 58.0%, ``clk`` insertion 322.3 ps and spread 58.2 ps at the
  slow corner, worst port hold slack +24.8 ps at the fast corner in both modes;
- the floorplan and chain check, pins included;
- the views check: 332 port checks at each corner within 1.24 ps (slow), 1.04 ps (typical) and
  0.95 ps (fast) of the block's own timing, the abstract's pins and obstructions, and both
  netlists.

Timed in the layout tool with the sign-off's fast-corner parasitics, the worst port hold slack
is +23.6 ps (``scan_in[6]``). The same reading of run 012 gives +21.7 ps, against the +19.7 ps
that its record gives; that record did not keep how the figure was read.

The macro clock pins' arrival in the routed layout, timed in the layout tool, against release
1.0. The gates put the banks within 12 ps of 1.0, all but one of them earlier, the reference
store 12 to 15 ps earlier and the register file 24 to 45 ps earlier. Release 1.0 had clocked the
register file about 25 ps after the banks. An earlier macro clock costs setup at the macro's
inputs, where the first address pin of each macro keeps 426 ps or more at the slow corner, and
helps their hold::

  macro pin                 SS, 1.0       SS, 1.1       FF, 1.0       FF, 1.1      (ps)
  u_acc0 banks              292.7-296.4   282.3-287.2   175.9-179.3   167.3-170.1
  u_acc1 banks              290.9-292.7   285.2-294.4   173.8-174.8   168.8-177.2
  u_ref                     293.1         278.5         174.6         162.1
  u_drift.u_state rclk      320.6         275.7         186.7         162.7
  u_drift.u_state wclk      320.7         275.6         186.7         162.7

The manifest that ``make views RUN=019`` wrote:

::

  design     tabora_rcb
  commit     76cc32660a72f7d3a4b038b9c5fa20a214903cce
  run        019
  rc corner  nominal: tabora_rcb_nominal.spef is the extraction that tabora_rcb_slow.lib, tabora_rcb_typical.lib, tabora_rcb_fast.lib were timed with
  
  file                                      bytes  sha256
  tabora_rcb.gds                        103060332  ec0d861f07665dacda68e868265b7053ae75bfea0205c7cddbd819631ab545ed
  tabora_rcb.lef                            65130  6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10
  tabora_rcb.v                            7797515  317d9d914f3137875aed394ed8d63754196f0dfaa385d3ce787926b3d0bbc426
  tabora_rcb_pg.v                        33424154  90b3cf3614889494545c6c1d48b48e266df9d5ff7060feaa21560913c9e0ea6c
  tabora_rcb_nominal.spef                65732055  b6171f61f7924b245cae44f87a03b0f0484576f870a85a5dd0f82ae2a2dc6781
  tabora_rcb_slow.lib                      908590  889051173a12b8f3f2c3407de211b98f496ef930924b3cca98f2119e47859a7e
  tabora_rcb_typical.lib                   903328  9a43fbdada23ec1683e34f2a5bb57976ceadb104cbd75ea3e1d2a5373ece0b1e
  tabora_rcb_fast.lib                      898366  158a485e42bbc4e3bf2abb1e2eb9a16c47d0b5e4ff69eb2369fe8ecfa55d9e70
  tabora_rcb_func_slow.sdc                   4469  48c7e65b34ecc154b02e84272a0e0cd0d7a8ea5e9a5931edf0c940f24baa30a4
  tabora_rcb_func_typical.sdc                4488  fee1ab0249c221aa10e6059edbfee25b9810720523f0a09749a23d3c8c6dca47
  tabora_rcb_func_fast.sdc                   4477  46219c2556a9835b56c4539cde231c88de32b5a9ad5a54a89ecaa6a08a0bf3ff
  tabora_rcb_shift_slow.sdc                  3680  8a5c5681f711288a69ca742835c5a294c6b680e60476232436ede1aa22efe13f
  tabora_rcb_shift_typical.sdc               3697  881a4858626088bb4e2e40f161b9f8a4a242ea5c40a3a11b01b96f2be80e35f8
  tabora_rcb_shift_fast.sdc                  3686  f965f053f9c61ab18b93ea5d9735f844fe957d5d705583bc89df9c262746ea63
  tabora_rcb_insertion.txt                   1343  5defa25a9ac5be0d22c5d1d0b1e3ffe11d65e6f77a237d978fa828ee3a60bae0

==========================  =========  =========
Figure                      Run 012    Run 019
==========================  =========  =========
Power                       101.5 mW   66.3 mW
Setup slack (SS, func)      +32.5 ps   +27.6 ps
Hold slack (FF)             +10.3 ps   +10.7 ps
Port hold slack (FF)        +22.0 ps   +24.8 ps   (layout report)
Loop setup slack (SS)       +36.4 ps   +40.6 ps
Loop hold slack (FF)        +13.2 ps   +12.5 ps
Cells after synthesis       48,073     45,887
Cell area                   10,345     10,198 um2
IR drop                     1.38 %     0.59 %
Clock slew at TT            34.8 ps    35.4 ps
Port register skew (SS)     12.7 ps    8.7 ps
``clk`` mean, SS            291.0 ps   292.5 ps   (insertion table)
``cfg_clk`` mean, SS        64.4 ps    84.5 ps    (insertion table)
Mutants caught              26 of 30   26 of 30
==========================  =========  =========

A second draw of the DRC sample on the same build (``--only drc --seed 1``) passed as well, so
two different samples of 63 windows were clean. Not run: scan capture and ATPG, DRC over the
whole die, and any timing, DRC or LVS of the baseband top.
