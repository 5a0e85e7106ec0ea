First release run
=================

This run was made as release 1.0 and passed. Reading its hold figures afterwards, the thinnest
path at the fast corner was an internal scan path at +5.3 ps, which the top's flat timing can
read 4 to 6 ps worse, as it can the port paths. The routed repair now leaves 10 ps on every path,
and release 1.0 was cut again from that layout in run 012.

``make signoff RUN=011`` ran in a fresh clone of commit ``2e6087e`` with an empty build
folder. It rebuilt synthesis, every layout stage and the views, ran the sign-off command and
then the project's own checks, 23 minutes 30 seconds in all. ``signoff run
signoff/tabora_rcb.toml --release`` then ran on the same build with the release bars and an
empty pending list.

::

  PASS  slack        42 of 42 items passed, 317 s
        setup/func/SS 0.032503 ns (at least 0), u_drift.g_cordic[7].x_q[0]$_DFF_P_/QN
          to u_drift.g_cordic[8].y_q[15]$_DFF_P_/D
        hold/func/FF 0.005274 ns (at least 0), u_drift.first_drift_9[12]$_DFF_P_/QN
          to u_drift.g_state[11].first_drift_q[7]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed, 1072 s
        drop/VDD 1.2251 % (at most 3), 8.58 mV at u_drift.u_state.u_mem
        drop/VSS 1.3766 % (at most 3), 9.64 mV at u_drift.u_state.u_mem
  PASS  drc          3 of 3 items passed, 791 s
        note: the deck ran on 63 of the die's 315 windows; --seed draws others
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  $ signoff run signoff/tabora_rcb.toml --release --out build/signoff-release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 17 minutes 24 seconds, and its report gives the verdict PASS with the
release bars applied.

Every figure equals run 010's, and the record check compared them with the file that run
wrote. The views equal run 010's byte for byte, apart from the GDS, which differs only in 1,596
bytes at the date fields of its library and cell headers. Two more draws of the DRC sample
(``--only drc --seed 1`` and ``--seed 2`` on run 010's layout) passed as well, so three
different samples of 63 windows were clean.

The project's own checks passed on the same layout:

- the bench's eleven runs in four-state simulation, with no control output unknown after
  reset;
- the loop report: 5,896 paths through ``u_corr`` at each corner, worst setup +36.35 ps at the
  slow corner and worst hold +11.57 ps at the fast one, no exception and no untimed data pin;
- the scan shift of all eight chains (2,181 to 2,183 flops on ``clk``, 73 on ``cfg_clk``);
- the threshold share, SLVT 4.1% of 59,196 cells;
- the layout report: utilization 58.0%, ``clk`` insertion 350.3 ps and spread 87.5 ps at the
  slow corner, worst port hold slack +17.0 ps at the fast corner in both modes;
- the floorplan and chain check;
- the views check: 332 port checks at each corner within 0.83 ps (slow), 0.64 ps (typical) and
  0.60 ps (fast) of the block's own timing, the abstract's pins and obstructions, and both
  netlists.

The manifest that ``make views RUN=011`` wrote:

::

  design     tabora_rcb
  commit     2e6087e995c66b1a938cf4a97541f38b99dc4202
  run        011
  rc corner  nominal: tabora_rcb_nominal.spef is the extraction that tabora_rcb_slow.lib,
             tabora_rcb_typical.lib, tabora_rcb_fast.lib were timed with

  file                                      bytes  sha256
  tabora_rcb.gds                        105288188  f8babb91900569b449211a4426bedbac106641fbd04655d7d7c1f2aac9946dc2
  tabora_rcb.lef                            65293  0d445b5425bacd6f0f3ef9a77cc28ddae45a2c2565a1a9695bbb17362d45b39f
  tabora_rcb.v                            7950461  3189c5d8454ba684204319ef09eb2affc2451d5bc3cb852761211ae95347ee36
  tabora_rcb_pg.v                        33410154  6da90eb9839eec84a57c59cd59d1b1173e2585a78ab6f81c5a10992f9961b8ff
  tabora_rcb_nominal.spef                67891066  0226b0e26da99a5f5fa7862c5dcffe537a0e7317a0f9852e3a255ee6b8a5cadf
  tabora_rcb_slow.lib                      884170  d45c85b93ebe10da2012294c5327e475a8ba3962943a00771784609a2a4308a4
  tabora_rcb_typical.lib                   902916  1567da04b93121bdd80232be9a2f57a13e4b18796c856e9e581626041b3edf9a
  tabora_rcb_fast.lib                      888900  293b229b761ba851c13e9f1ce3a92162c2ddc18ac33788de9afdd50a465fa15b
  tabora_rcb_func_slow.sdc                   4479  4129c9ca67b0239fd36fe3a45861024c58a3c81d6c71d94ac3b60b6ce68e511c
  tabora_rcb_func_typical.sdc                4481  e2d6eec74d6fa9e28626605692b913d3b8441012a4782fc20f6c21d678799951
  tabora_rcb_func_fast.sdc                   4477  1f253620556f7840e133fd0dc845094758bfa499e379c82a1068fc0773679910
  tabora_rcb_shift_slow.sdc                  3690  0ec16c694293cbc1b0e378c481a21f602f822f4a146053caf0c365263c2ce57b
  tabora_rcb_shift_typical.sdc               3690  98be2da712c1f4a0aece04aa102dacc1e4242d3398f46cee1d33a4f5f5073292
  tabora_rcb_shift_fast.sdc                  3686  7dedee4e6fe91a325edd7ce571e2049959d85c189056f023c563cdec3d1124cc
  tabora_rcb_insertion.txt                   1349  9e82e0174c9ec0c6b51fdf6bc4500fd140ba64ff573813838c9a9d2667732ae2

==========================  ==========
Figure                      Run 011
==========================  ==========
Cells after synthesis       48,073
Setup slack (SS, func)      +32.5 ps
Hold slack (FF)             +5.3 ps
Port hold slack (FF)        +14.7 ps
Port register skew (SS)     12.7 ps
Clock slew at TT            34.8 ps
IR drop                     1.38 %
Power                       101.5 mW
Utilization                 58.0 %
Mutants caught              26 of 30, 20 of 20
Lines and branches covered  100 %, 100 %
==========================  ==========

Not run: scan capture and ATPG, DRC over the whole die, and any timing, DRC or LVS of the
baseband top.
