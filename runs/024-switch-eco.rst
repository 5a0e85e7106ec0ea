Pilot check switch as a metal-only ECO
======================================

``make signoff RUN=024 SIGNOFF_ARGS=--record THREADS=8`` ran in the working tree of ``b2f3350``
(documents uncommitted, no source or script changed since) with an empty build folder, 40 minutes
35 seconds from synthesis of release 1.3 to the ECO's last project check. It rebuilt release 1.3,
found its final DEF, netlist and GDS equal to the 1.3 release note's digests, ran the ECO, and
signed off both configurations. It is not the release run; run 025, from a fresh clone, is (Release
1.4).

::

  match    def      build/flow/pnr/final.def 1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4
  match    netlist  build/flow/pnr/final.v 87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b
  match    gds      build/flow/views/tabora_rcb.gds b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc
  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  PASS  frozen       15 of 15 items passed, 217 s
        note: clock_tree: frozen.except allows 1 changes
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       7 of 7 items passed, 101 s
  SIGNOFF PASS tabora_rcb_switch: 30 passed; not applicable: antenna, rebuilt, levels, record

Every project check passed on the ECO layout: both simulators on the patched RTL and the ECO
netlist, the loop report at both corners, scan shift through all eight chains (chain 6 now 2,184
flops with ``spare_29_sdfh_1``; 91 spare flops left apart), the threshold share, the layout
report, the floorplan and chain check with the 11 used spares listed, the views check, and the
demonstrations that the build stops on a changed base DEF, on a tapped net on a held layer and on
wiring of unchanged nets.

Decisions before this run
-------------------------

- One-spare trial (M-6). A trial that used ``spare_29_inv_2`` and ``spare_29_buf_0`` alone, with
  M1 and V1 held in ``[frozen]``, failed the frozen layers items on M1 and V1: the router put a
  new VIA12 on each of the spare's two tie nets and on its output, and VIA12 carries an M1 shape.
  M1 and V1 are therefore among the changed masks. M6 to M9 and V5 to V8 are held.
- M5 and V4 change by removal alone. Two tapped nets (``_001793_``, the ``write_data_q[0]``
  output, and the decode net ``_016985_``) had M5 wiring that the new routes do not need: their
  M5 segment and one VIA45 are gone, and no new shape is on M5 or V4.
- Read path. The first version put ``CHECKS`` into read data bit 0 with an AO21 spare and left
  4.8 ps on the flow's extraction against the 813.8 ps crossing bound from ``address_q``. A NOR2
  and an inverter of the LVT kind, both spares, gave 13.6 ps on the flow's extraction and
  28.1 ps at sign-off.
- The reset of the spare flop is a NOR with the asserted-level leaf ``net1831`` (M1 to M4), 31 um
  away; ``net1839``, 3 um away, has M6 and M7 wiring and was passed over (M-1).
- The tap report listed 20 nets before any connection, none above M5. The ceiling of 31 rerouted
  nets (20 tapped and 11 new) was set in the configuration before the run, and the sign-off
  counted 31.

Before and after
----------------

Release 1.3 is the base build of this run (equal to run 023's by digest); the ECO is the layout
built on it. Sign-off figures, in ps unless marked.

====================================  ==============  ==============  ========
Figure                                Release 1.3     Release 1.4     Change
====================================  ==============  ==============  ========
setup, func, SS (sign-off)            +28.177         +28.133         -0.044
setup, func, TT                       +168.652        +168.794        +0.142
setup, func, FF                       +219.159        +218.307        -0.852
setup, shift, SS                      +73.711         +28.133         -45.578
hold, func, SS                        +17.649         +17.649         0
hold, func, TT                        +17.605         +17.605         0
hold, func, FF (sign-off)             +10.360         +10.361         +0.001
port hold, FF (layout report)         +17.2           +17.2           0
loop setup (SS), hold (FF)            +53.14, +13.14  +53.14, +13.14  0
power on the workload, mW             66.480          66.482          +0.003
static drop, VDD                      0.5007%         0.5007%         0
clock skew                            30.203          30.006          -0.197
port skew, clk, SS                    14.207          14.199          -0.008
nets rerouted                         n/a             31              ceiling 31
cells added, removed, moved, resized  n/a             0, 0, 0, 0      ceiling 0
====================================  ==============  ==============  ========

The shift mode's setup fell because the new read path is now its worst path: ``shift`` keeps the
crossing bound of 813.8 ps, so the same path leads both modes.

Wire by layer (``make wire-by-layer``), in um: M2 -44.6, M3 +86.7, M4 +321.1, M5 -6.1, M1 and
M6 to M9 unchanged, total +357.1 (387,585.2 to 387,942.4). Vias: V1 +14, V2 +3, V3 +282, V4 -10,
V5 to V8 unchanged. Special nets (supply grid) unchanged on every layer. 31 nets differ.

Clock arrival at every sink (``make clock-arrivals``; 15,364 sinks in both, ``clk`` gains the
spare flop): the largest change is +1.35 ps late (+1.23 ps early) at the slow corner and +0.82 ps
at the fast, both at ``u_regport.access_q``, beside the leaf ``clknet_leaf_43_clk`` that now
clocks the spare flop. 313 sinks moved by more than 0.1 ps at the slow corner and 183 at the
fast. ``clk``'s mean moved by +0.006 ps (slow) and ``cfg_clk``'s by +0.03 ps.

Worst paths through the new logic
---------------------------------

Read with the sign-off's layout and SPEF at SS and FF, ``func`` mode, by a path search through
each used spare's output (a session outside the flow, not committed):

=====================================  ===========================  ========  ========
Path                                   Spares                       Setup SS  Hold FF
=====================================  ===========================  ========  ========
``CHECKS`` read into read data bit 0   spare_29_nor2_0, _inv_0,     +28.13    +62.18
(``address_q[4]`` to                   spare_30_nor2_0
``access_rdata[0]``, crossing bound)
``CHECKS`` write into ``pilot_off``    spare_29_ao22_0, _inv_1,     +217.86   +103.58
                                       _nor3_0, _31_nand3_0
``pilot_off`` reset                    spare_30_nor2_1              +217.86   +83.26
``pilot_off`` into the pilot check     spare_33_and2_0              +314.67   +83.98
(to ``u_in`` skid entries)
spare flop's scan output               spare_29_sdfh_1              +385.65   +65.10
=====================================  ===========================  ========  ========

The address decode spares (``spare_29_nor2_1``, ``spare_31_nand3_0``) have no hold check: they
lie on ``cfg_clk`` to ``clk`` crossings, which have a maximum delay only. The setup path through
the read data is the block's worst at sign-off, 28.1 ps, where release 1.3's was 28.2 ps on an
unchanged path.

Masks that changed
------------------

M1, M2, M3, M4, M5, V1, V2, V3 and V4. M5 and V4 change only by removed shapes. M6, M7, M8, M9
and V5 to V8 are held and unchanged (frozen layers items), as are the base layers.

DRC
---

The sign-off's own draw read 63 of the 315 windows and was clean. Seeded draws 1 to 4
(``--only drc --seed N``, each with its own ``--out``) were clean too, and the five together
read 170 of the 315 windows; 145 were never read. Of the 14 windows that hold a rerouted net
or a used spare, 12 were read and 2 were not (x1 y6 with ``clknet_leaf_43_clk``, x5 y6 with
``_016985_`` and ``net1831``), so ``make drc-windows`` still fails: more seeds are needed. Run 025 ran them (Release 1.4,
DRC draws). The ECO's router session
reported no violation on the changed nets.

Release bars
------------

``signoff run --release`` ran on this build for both configurations, each with its own
``--out``: ``SIGNOFF PASS tabora_rcb: 30 passed`` and ``SIGNOFF PASS tabora_rcb_switch: 31
passed``, nothing open, and both record checks (18 of 18) equal to the rows this run wrote.
