Release 1.3
===========

``make signoff RUN=023 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``e5646a6`` with an
empty build folder, 15 minutes 49 seconds from synthesis to the last project check, and gave
SIGNOFF PASS. ``signoff run --release`` then ran on the same build. The final DEF, netlist,
SPEF, chain listing, GDS, LEF and timing models came out byte for byte as in run 022.

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS  faults       7 of 7 items passed, 72 s
  PASS  slack        42 of 42 items passed
        setup/func/SS 0.028177 ns (at least 0), u_drift.g_cordic[6].x_q[8]$_DFF_P_/QN
          to u_drift.g_cordic[7].x_q[18]$_DFF_P_/D
        hold/func/FF 0.01036 ns (at least 0), u_acc0.g_bank[1].command_data[16]$_DFF_P_/QN
          to u_acc0.g_bank[1].first_data[20]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed
        drop/VDD 0.50071 % (at most 3), 3.5 mV at u_acc1.u_bank3.u_mem (335.134, 23.328)

::

  $ signoff run signoff/tabora_rcb.toml --release --out build/signoff-release
  PASS  faults       7 of 7 items passed, 62 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 11 minutes 22 seconds, applied the release bars with nothing open, and its
record check compared every figure with the rows that the first run had just written to
``runs/signoff.csv``.

Sources
-------

Before the sources were changed, ``make pilot-source`` at ``77f2746`` wrote release 1.2's
patched copy. The new ``rtl/``, ``model/``, ``tb/``, ``tests/cases/`` and ``design.json`` of
``22da9aa`` were compared with it file by file: all 50 files have equal SHA-256 digests, and
none is missing on either side. The bench changes and the fault patches came after that
commit.

Abstract against release 1.2
----------------------------

Release 1.2 was built once from ``3604c20`` (``make views ECO=pilot RUN=021``, 2 minutes 50
seconds). Its LEF has the digest of its views manifest in run 021,
``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``, and its final DEF equals
run 021's. Release 1.3's LEF has the same digest, so the abstract did not change. That rebuild's
GDS differed from run 021's in 1,578 bytes, all of them the stream's dates, which is why the
GDS is now written without time stamps. Two merges of release 1.3's final DEF gave the same
GDS digest.

Against release 1.2
-------------------

Sign-off figures unless a row names a project check. Release 1.2 is run 021's ECO layout.

====================================  ==================  ==================
Figure                                Release 1.2 (021)   Release 1.3 (023)
====================================  ==================  ==================
setup slack, SS                       +27.6 ps            +28.2 ps
setup slack, FF                       +216.6 ps           +219.2 ps
hold slack, SS                        +30.9 ps            +17.6 ps
hold slack, FF                        +10.7 ps            +10.4 ps
port hold, FF (layout report)         +24.8 ps            +17.2 ps
loop setup, SS (loop report)          +40.55 ps           +53.14 ps
loop hold, FF (loop report)           +12.46 ps           +13.14 ps
power on the workload                 66.29 mW            66.48 mW
clock tree power                      3.23 mW             3.27 mW
standard cells' power                 13.94 mW            14.13 mW
leakage                               1.334 mW            1.329 mW
static drop, VDD and VSS              0.59%, 0.56%        0.50%, 0.48%
SLVT share (threshold report)         4.1% of 58,859      3.3% of 61,239
cells after synthesis                 45,881              45,881
placed cells                          58,859              61,239
cell area                             10,200 um2          10,471 um2
utilization                           57.5%               58.5%
wire length                           385,563 um          387,585 um
vias                                  591,423             605,335
clk mean insertion, SS, TT, FF        292.5, 218.8,       298.8, 224.9,
                                      176.9 ps            182.5 ps
cfg_clk mean insertion, SS, TT, FF    84.5, 62.0, 49.6    64.7, 47.1, 37.6
                                      ps                  ps
clk skew at the port registers, SS    8.7 ps              14.2 ps
clock skew (sign-off's figure)        33.6 ps             30.2 ps
clock slew, TT                        35.4 ps             35.8 ps
====================================  ==================  ==================

Power by unit is in the README (Targets and results) for releases 1.1, 1.2 and 1.3. No unit
moved by more than 0.11 mW, and the spare cells draw 0.63 uW.

The worst setup path is again in the estimator's CORDIC, between stages 6 and 7 where release
1.2's ran between stages 4 and 5, and the worst hold path is again a scan input in lane 0's
bank registers. Neither has a spare group on it. On the flow's extraction at the slow corner,
per unit, the products (``u_cmul``) lost 4.5 ps (+43.4 to +38.9 ps) and the loop
(``u_corr``) gained 12.6 ps (+40.6 to +53.1 ps). The same sources laid out without spares
(commit ``22da9aa``) gave +43.5 ps for the products and +27.5 ps for the loop. Both keep far
more than the block's worst path, and the moves are of the size that a new placement brings,
so no group in the centre was moved or left out.

``s_axis_tready`` lost the most of any port: its setup slack at the slow corner fell from
230.5 to 63.4 ps on the flow's extraction (94.3 ps at sign-off). Its path runs from the core
reset synchronizer through a reset tree one inverter pair deeper than in release 1.2 and two
hold buffers that the port hold repair put ahead of the pin. The integration notes give every
port group.

Project checks
--------------

All passed on run 023's layout:

- the twelve four-state runs on the RTL and on the routed netlist;
- the loop report, 5,896 paths at each corner, 0 exceptions, 92 spare registers apart and no
  loop path ending at one;
- scan shift of the eight chains (2,182 to 2,183 flops in the core chains, 73 in chain 7),
  15,349 chained flops and 92 spare flops apart, all unused;
- threshold share, SLVT 3.3% of all cells and 3.4% of the logic cells alone;
- the layout report, 15,363 logic registers all clocked, 92 spare flops none clocked, port
  hold 17.2 ps;
- the floorplan and chain check: 46 groups on the 17 x 4 grid with every kind, no used spare,
  the farthest logic register ``u_acc1.g_bank[3].read_data_q[0]`` 52.0 um from a group;
- the views check, every port within 0.83 ps at each corner after the credit and driver
  effects.

Each check that the specification's section Spare cells names found the spares by name in
this run or in CI:

- the flow's clock and endpoint rule, in the spare and later stages' reports: ``spare flop
  pins, not counted: 92``;
- scan stitching: ``Scan flops: 15349 in chains, 92 spares left out``;
- power by unit: a row of its own, ``1242 spare cells, 0.626 uW, of it 0.626 uW leakage``;
- the threshold share, scan shift, loop and layout reports and the floorplan check, as above;
- the equivalence check, in CI (below).

CI passed at ``e5646a6`` in a fresh clone with no HOME, 5 minutes 39 seconds, ``ci: 5 passed,
0 failed``. Its flow step's equivalence log reads ``spare cells kept in the netlist: 1242, of
them flops: 92`` before the proof.

DRC draws
---------

The sign-off DRC reads 63 of the die's 315 windows of 10 um. Six more draws ran on the same
build (``signoff run signoff/tabora_rcb.toml --only drc --seed N -j 7`` for N = 1 to 6, about
6 minutes each, two side by side), and all seven were clean. Counting each spare cell whose
origin lies inside a drawn window:

=======  ================  ===========================  ======================
Draw     Markers not       Spare cells held so far      Groups touched so far
         judged (stock)
=======  ================  ===========================  ======================
default  51,082            378                          14
seed 1   50,674            513                          19
seed 2   49,076            783                          29
seed 3   50,435            972                          36
seed 4   50,094            1,026                        38
seed 5   50,762            1,080                        40
seed 6   50,938            1,134                        42
=======  ================  ===========================  ======================

Between them the draws read 186 distinct windows. Four groups and 108 spare cells, and the
other 129 windows, were never read.

Not checked
-----------

Scan capture and ATPG were not run. The DRC read samples of the die, not all of it. The macros'
timing views are typical only.
