Release 1.2
===========

``make signoff RUN=021 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``3604c20`` with
an empty build folder, 28 minutes 47 seconds with the project's own checks. It rebuilt release
1.1's layout, signed it off with ``signoff/tabora_rcb.toml``, then built the pilot check's ECO
on it and signed that off with ``signoff/tabora_rcb_pilot.toml``. ``signoff run --release`` then
ran on the same build for both configurations.

Release 1.1's final database, DEF, netlist, SPEF and chain listing came out byte for byte as in
run 019, so the frozen start of the ECO is the released 1.1 layout. The ECO's sign-off figures
repeat run 020's.

::

  SIGNOFF PASS tabora_rcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tabora_rcb_pilot: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed
        ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        note: clock_tree: frozen.except allows 2 changes
  PASS  goals        9 of 9 items passed
        power_mw 66.286 (at most 80)
        cells_added 19 (at most 30)
        cells_removed 0 (at most 0), cells_resized 0 (at most 0), cells_moved 0 (at most 0)
        nets_rerouted 46 (at most 60)
  PASS  slack        42 of 42 items passed
        setup/func/SS 0.027569 ns (at least 0), u_drift.g_cordic[4].y_q[0]$_DFF_P_/QN
          to u_drift.g_cordic[5].z_q[15]$_DFF_P_/D
  PASS  mutants      2 of 2 items passed
        all 86.667 % (at least 85), 26 of 30 caught
        control 100 % (at least 70), 20 of 20 caught (1 set aside)
  PASS  ir           2 of 2 items passed
        drop/VDD 0.59457 % (at most 3), 4.16 mV at clkbuf_1_0__f_clk (159.408, 56.97)

::

  $ signoff run signoff/tabora_rcb.toml --release -j 7 --out build/signoff-release
  PASS  record       18 of 18 items passed
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  $ signoff run signoff/tabora_rcb_pilot.toml --release -j 7 --out build/signoff-release-pilot
  PASS  record       18 of 18 items passed
  SIGNOFF PASS tabora_rcb_pilot: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two release runs ran side by side, 16 minutes 23 seconds and 16 minutes 49 seconds, applied
the release bars with nothing open, and their record checks compared every figure with the rows
that the first run had just written for each configuration.

The ECO stage's log:

::

  u_in.drop_pilot$_SDFF_PP0_ hangs on clknet_leaf_71_clk, reached from clk through buffers
  u_table.status\[3\]$_SDFF_PP0_ hangs on clknet_leaf_64_clk, reached from clk through buffers
  u_in.drop_pilot$_SDFF_PP0_ joins chain 6 after u_in.look_width\[9\]$_DFF_P_, 4.806 um away
  u_table.status\[3\]$_SDFF_PP0_ joins chain 4 after u_table.g_row\[27\].g_used.first_sc_q\[11\]$_SDFF_PP0_, 3.402 um away
  ECO adds 17 cells and routes 42 nets again
  repair adds 2 cells
  worst slack max 22.40
  worst slack min 12.04

==============================  ============  ============
Figure                          Release 1.1   Release 1.2
==============================  ============  ============
setup slack, SS (sign-off)      +27.57 ps     +27.57 ps
hold slack, FF (sign-off)       +10.75 ps     +10.75 ps
worst setup, flow's extraction  +22.40 ps     +22.40 ps
worst hold, flow's extraction   +12.04 ps     +12.04 ps
synthesized cells               45,887        45,881
placed cells                    58,840        58,859
cell area                       10,197.8 um2  10,200.4 um2
wire length                     385,297 um    385,563 um
power on the workload           66.28 mW      66.29 mW
static drop, VDD                0.59%         0.59%
clock slew, TT                  35.38 ps      35.38 ps
==============================  ============  ============

Synthesis of the patched RTL gives six cells fewer than release 1.1's, since it maps the
changed cones afresh. The equivalence check pairs the ECO's netlist with that synthesis
register by register, and the layout keeps release 1.1's cells.

Touched nets. The stage routed 44 nets again: its 19 new nets (17 of the change, 2 of the
repair) and the 25 nets that gained or lost a pin. Those are the nine look-up registers' QN nets
that the compare reads, ``symbol == dmrs1``, the old ``good`` net, ``look_valid``, both reset
nets, the drop counter's ``~drop_range``, write data bit 3, ``status_write``, the ``STATUS``
read decode, ``access_rdata[3]``'s old input, the two clock leaves, both scan enable nets and
the scan links at both insertion points. The sign-off counts 46, because the router also moved the wires of
two neighbours (``_011748_`` and ``_034385_``).

The project's own checks passed on both layouts: the four-state bench runs on the RTL and on the
routed netlist (eleven runs each for 1.1, twelve for 1.2), the loop report (+40.55 ps setup,
+12.46 ps hold, 5,896 paths, no exception), the scan shift of all eight chains, the threshold
share (SLVT 4.1%), the layout report (port hold +24.8 ps in both modes), the floorplan and chain
check (chains 2,181 to 2,183 on the ECO) and the views check (within 1.24, 1.04 and 0.95 ps on
the ECO).

Two more DRC draws on the ECO's layout (``signoff run signoff/tabora_rcb_pilot.toml --only drc
--seed 1`` and ``--seed 2``) were clean. Counting each ECO cell inside a drawn window, the
default draw held 13 of the 19, seed 1 brought it to 17 and seed 2 to all 19.

Not run: the whole die's DRC, scan capture and ATPG.
