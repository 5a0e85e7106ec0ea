Release 1.0
===========

Run 011 passed as a release, but its thinnest hold at the fast corner was an internal scan
path at +5.3 ps::

  hold/func/FF 0.005274 ns (at least 0), u_drift.first_drift_9[12]$_DFF_P_/QN
    to u_drift.g_state[11].first_drift_q[7]$_DFF_P_/SI

The top's flat timing can read hold inside a block 4 to 6 ps worse than the block alone, the
same reason that gave the ports their 8 ps margin. The routed repair (ECO stage) repaired hold
to 0 ps on the flow's extraction, and at sign-off 32 endpoints had less than 10 ps and 383 less
than 12 ps. It now repairs to 10 ps. On the same routed database it found 160 endpoints under
that margin, port paths among them since the ports keep their 12 ps on top, added 1,485 hold
buffers and resized 100 cells, and the router finished with no violation.

``make signoff RUN=012 SIGNOFF_ARGS=--record`` then ran in a fresh clone of commit ``0379050``
with an empty build folder, 17 minutes 30 seconds with the project's own checks, and
``signoff run signoff/tabora_rcb.toml --release`` ran on the same build.

::

  PASS  slack        42 of 42 items passed
        setup/func/SS 0.032489 ns (at least 0), u_drift.g_cordic[7].x_q[0]$_DFF_P_/QN
          to u_drift.g_cordic[8].y_q[15]$_DFF_P_/D
        hold/func/FF 0.010267 ns (at least 0), u_in.g_skid[0].entry[33]$_DFF_P_/QN
          to u_in.iss_re[57]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed
        drop/VDD 1.2251 % (at most 3), 8.58 mV at u_drift.u_state.u_mem (191.867, 44.976)
        drop/VSS 1.3766 % (at most 3), 9.64 mV at u_drift.u_state.u_mem (191.867, 44.208)
  PASS  drc          3 of 3 items passed
        note: the deck ran on 63 of the die's 315 windows; --seed draws others
  PASS  lvs          7 of 7 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tabora_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  $ signoff run signoff/tabora_rcb.toml --release --out build/signoff-release
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 12 minutes 54 seconds; its report gives the verdict PASS with the release
bars applied, and its record check compared every figure with the file that the first run had
just written.

The project's own checks passed on the same layout:

- the bench's eleven runs in four-state simulation, with no control output unknown after
  reset;
- the loop report: 5,896 paths through ``u_corr`` at each corner, worst setup +36.35 ps at the
  slow corner and worst hold +13.24 ps at the fast one, no exception and no untimed data pin;
- the scan shift of all eight chains (2,181 to 2,183 flops on ``clk``, 73 on ``cfg_clk``);
- the threshold share, SLVT 4.0% of 60,045 cells;
- the layout report: utilization 58.0%, ``clk`` insertion 350.3 ps and spread 87.5 ps at the
  slow corner, worst port hold slack +22.0 ps at the fast corner in both modes;
- the floorplan and chain check;
- the views check: 332 port checks at each corner within 0.83 ps (slow), 0.64 ps (typical) and
  0.70 ps (fast) of the block's own timing, the abstract's pins and obstructions, and both
  netlists.

The manifest that ``make views RUN=012`` wrote:

::

  design     tabora_rcb
  commit     0379050b85f12f8f7f2380a3a1772cd76dcbd583
  run        012
  rc corner  nominal: tabora_rcb_nominal.spef is the extraction that tabora_rcb_slow.lib,
             tabora_rcb_typical.lib, tabora_rcb_fast.lib were timed with

  file                                      bytes  sha256
  tabora_rcb.gds                        105489552  78039416f78fad6a449302f706fa0ee6e00095ee8b6ee32debbd6c2b059c70b8
  tabora_rcb.lef                            65293  0d445b5425bacd6f0f3ef9a77cc28ddae45a2c2565a1a9695bbb17362d45b39f
  tabora_rcb.v                            8017532  2da4079ad833e768657c493c106b3184a02113b6139e3bf07f17f257df6913c1
  tabora_rcb_pg.v                        33370261  6b43bbfd0d8600f43487f93fdeaff60668969df579587fe6cff029478e4f6a0c
  tabora_rcb_nominal.spef                68155513  4d1fc41f310c5369bb30408e151d9d66528bd3554cf2ab5573e9adec8952a326
  tabora_rcb_slow.lib                      884899  0252a0d8fea372e5085ce6b1a6d1aaa8b03202ab74fe2d0efbb19b3b13fbae85
  tabora_rcb_typical.lib                   904206  c62e5ee449654a1b08d47d8049f5c45c3ed51e88e7308afd02682b84a17c8bf2
  tabora_rcb_fast.lib                      889998  f7a844614022164251b16e5a971a165ee08b381621c66e74af046f92bb3c1b22
  tabora_rcb_func_slow.sdc                   4479  b86074dd607ea75f393e1969e79b005e845f22fd594b0225867d3667d66c0c18
  tabora_rcb_func_typical.sdc                4481  749ab572311486ac5b9557828745dea73da01cb19386ec35d019846a0e6183a1
  tabora_rcb_func_fast.sdc                   4477  4dd8d632160697bfbf4294239c66cb8f6dcff81918b5a35a62e8cc871edda04c
  tabora_rcb_shift_slow.sdc                  3690  482b4379ee631e7a49bc99364016e15ef1f0c68d0c922fcc2ebd15c39e301dcb
  tabora_rcb_shift_typical.sdc               3690  2624ad060e00b33eff87d3945286ab13baaef7faa285cab6162e5670d3e0c95d
  tabora_rcb_shift_fast.sdc                  3686  adf2c1d084ed88dbb499d7247a925b96694ce0757db939a64fa52494d16059e9
  tabora_rcb_insertion.txt                   1349  39a5ee249dabcd10543c9511f244a977f0f20f5e1498ad0c961e417f065719a5

The clock tree, the abstract and the insertion table are those of run 011 to within 0.03 ps.
Two more draws of the DRC sample on the same build (``--only drc --seed 1`` and ``--seed 2``)
passed as well, so three different samples of 63 windows were clean.

==========================  =========  =========
Figure                      Run 011    Run 012
==========================  =========  =========
Setup slack (SS, func)      +32.5 ps   +32.5 ps
Hold slack (FF)             +5.3 ps    +10.3 ps
Port hold slack (FF)        +14.7 ps   +19.7 ps
Loop hold slack (FF)        +11.6 ps   +13.2 ps
Hold endpoints under 10 ps  32         0
Hold endpoints under 12 ps  383        23
Cell area                   10,281     10,345 um2
Power                       101.5 mW   101.5 mW
IR drop                     1.38 %     1.38 %
Clock slew at TT            34.8 ps    34.8 ps
Port register skew (SS)     12.7 ps    12.7 ps
Mutants caught              26 of 30   26 of 30
==========================  =========  =========

Not run: scan capture and ATPG, DRC over the whole die, and any timing, DRC or LVS of the
baseband top.
