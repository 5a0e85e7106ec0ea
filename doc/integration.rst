Tabora-RCB integration notes
============================

Tabora-RCB is delivered as one hardened ASAP7 block, ``tabora_rcb``. The
baseband top places four copies, one per 100 MHz carrier, each between its
beam combiner (north) and its demapper (south). This note lists what the top
level needs to know. The ports, stream formats and registers are in the
Tabora-RCB interface description. Figures are from the release run of
release 1.3 (run 023) unless a row says otherwise. Release 1.3 is a new base
layout of release 1.2's function, for the next full-mask tape-out: the block
was synthesized, placed and routed again with spare cells, so the top must
take every view again and repeat its DRC, LVS, drop and timing for all four
instances, as for any new base.

Views
-----

``make views RUN=NNN`` builds the hand-off views from the routed database into
``build/flow/views/``. Each timing model and each set of hand-off constraints
is written in a session of its own with one corner loaded, so that the fast
model carries the fast clock-to-output delays. The models are written from
constraints without the port driving cells.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tabora_rcb.gds``
   * - abstract
     - ``tabora_rcb.lef``
   * - netlist for timing and simulation (with scan, no taps or fill)
     - ``tabora_rcb.v``
   * - netlist with supply connections, taps and fill, for the top's LVS
     - ``tabora_rcb_pg.v``
   * - timing models
     - ``tabora_rcb_slow.lib``, ``tabora_rcb_typical.lib``,
       ``tabora_rcb_fast.lib``
   * - parasitics
     - ``tabora_rcb_nominal.spef``
   * - hand-off constraints
     - ``tabora_rcb_func_slow.sdc`` and the like, one for each of the modes
       ``func`` and ``shift`` and each corner
   * - clock insertion table
     - ``tabora_rcb_insertion.txt``
   * - manifest
     - ``tabora_rcb_manifest.txt``: size and SHA-256 of every file, the
       commit and the run

ASAP7 has one set of extraction rules, so all three models were timed with
the one nominal SPEF. The hand-off constraints stand alone. Port delays are
figures that count from the clock edge at the block's clock port, so they
include the block's clock insertion at that corner, and the clocks must be
propagated. Exceptions between the block's own registers are left out,
because the models hold no such path.

Against release 1.2 every view changed but the abstract. Release 1.2 was
built once from its commit, and its LEF matched the digest in its views
manifest (``6f7f98c2...``, which is also release 1.1's). Release 1.3's LEF has
the same digest, byte for byte. The outline, pins, pin order, obstructions and
supply pins are therefore unchanged.

==========================  ==================================================
View                        Release 1.3 against release 1.2
==========================  ==================================================
abstract                    unchanged, byte for byte
GDS                         new base layers and wiring; now written without
                            time stamps, so that a rebuild gives the same
                            digest
netlists                    new, with 1,242 spare cells (section Spare cells)
timing models, constraints  new; port timing moved as in section Port timing
parasitics                  new
clock insertion table       new; ``clk`` later and ``cfg_clk`` earlier
==========================  ==================================================

The 1.3 release note gives the SHA-256 digests of the final DEF, netlist and
GDS, and the views manifest those of every view.

``make views-check`` reads the block as the top will, from its LEF and each
corner's model with that corner's hand-off constraints, and compares every
port's setup and hold slack with the routed block's own. All 332 port
checks agree within 0.9 ps at each corner once two effects are taken out,
which the top should know:

- The block credits the clock path that an output register shares with the
  reference register. The model can't, so output slack read through the
  model is up to 31 ps more pessimistic than the block's at the slow corner
  and up to 18 ps at the others.
- A port's driver sees the extracted wire in the block and a lumped pin
  load in the model. Input hold read through the model is up to 3 ps
  optimistic. The block's hand-off margin below covers it.

Release 1.4: pilot check switch
-------------------------------

Figures from run 024. Run 025, the release run, rebuilt the same layout, LEF and GDS byte for
byte, and the port-group table below came out the same from its views checks, figure for figure.
Release 1.4 is a metal-only ECO on release 1.3: wafers of 1.3's base layers take it, and only
the masks M1 to M5 and V1 to V4 are new (Tabora-RCB 1.4 release note).

Firmware: word ``0x803`` is now ``CHECKS``. Bit 0 ``pilot_off`` (read/write, 0 after a core
reset, kept through a register-port reset) turns the pilot check off; the other bits read as
zero and ignore writes. In releases 1.2 and 1.3 the word is unmapped and reads 0. Firmware that
must run on both can write 1 and read it back: only 1.4 returns 1, and its check is then off
until bit 0 is written 0 again.

Views against release 1.3:

==========================  ==================================================
View                        Release 1.4 against release 1.3
==========================  ==================================================
abstract                    unchanged, byte for byte (``6f7f98c2...``)
GDS                         new M1 to M5 and V1 to V4; base layers and M6 to M9
                            unchanged
netlists                    11 spare cells connected, one spare flop in chain 6
timing models, constraints  new; port timing within 0.5 ps of 1.3's
parasitics                  new on the 31 changed nets
clock insertion table       new; means within 0.03 ps of 1.3's
==========================  ==================================================

Worst slack of each port group on the flow's extraction (``scripts/compare_views.py`` on the
views checks of release 1.3 and the ECO in run 024), change from 1.3 in brackets, ps. Groups
not listed changed by less than 0.05 ps at every corner.

================  =====  ================  ================  ================
Port group        Check  Slow              Typical           Fast
================  =====  ================  ================  ================
stream inputs     hold   61.8 (-0.1)       34.3 (+0.0)       17.2 (+0.0)
s_axis_tready     setup  63.2 (-0.2)       198.9 (-0.1)      267.5 (-0.1)
stream outputs    setup  134.6 (-0.2)      244.1 (-0.1)      298.0 (-0.1)
register outputs  hold   121.6 (+0.1)      78.2 (+0.1)       53.3 (+0.1)
resets            setup  377.2 (-0.1)      417.6 (-0.1)      439.4 (-0.0)
scan inputs       hold   72.3 (-0.0)       46.9 (-0.3)       25.1 (+0.0)
scan outputs      setup  179.9 (-0.5)      283.5 (-0.3)      331.9 (-0.2)
================  =====  ================  ================  ================

The views check compared all 332 ports at each corner within 0.84 ps of the routed block's own
timing. A top that took release 1.3's views needs no rebalancing for 1.4, but must take the new
GDS, netlists and models and repeat its DRC and LVS.

Size and pins
-------------

The block is 345.654 x 89.64 um (30,984.4 um2), with a 2.16 um margin from
the die edge to the core on every side. Only orientation R0 keeps the
stream inputs north, the stream outputs south and the clock and register
pins west. MX swaps north and south, and MY moves the register port east.

Signal pins, by edge, from the abstract of run 012 (``scripts/pin_map.py``
prints this table from any LEF). Release 1.1 keeps every pin at the same
layer and position, and the abstracts of releases 1.2 and 1.3 are byte for
byte 1.1's. Its M7 pins on the south edge are 1 nm longer
(0.070 um), which the pin placer needs for the layer's least area. Positions run along the edge from the
die's lower left corner. Buses interleave bit by bit on the north and south
edges, so their ranges overlap.

=====  ==================  ====  ======  ========  ========  ==================
Edge   Port                Bits  Layer   From um   To um     Order
=====  ==================  ====  ======  ========  ========  ==================
north  ``s_axis_tdata``    64    M5      157.356   166.764   bit 0 at west end
north  ``s_axis_tvalid``   1     M5      160.428
north  ``s_axis_tready``   1     M5      160.524
north  ``s_axis_tlast``    1     M5      160.620
north  ``s_axis_tuser``    32    M5      160.716   163.692   bit 0 at west end
south  ``m_axis_tdata``    128   M7      121.744   142.480   bit 0 at west end
south  ``m_axis_tvalid``   1     M7      129.936
south  ``m_axis_tready``   1     M7      130.064
south  ``m_axis_tlast``    1     M7      130.192
south  ``m_axis_tuser``    32    M7      130.320   134.288   bit 0 at west end
west   ``scan_out``        8     M4      68.748    69.420    bit 0 at south end
west   ``scan_in``         8     M4      69.516    70.188    bit 0 at south end
west   ``scan_en``         1     M4      70.284
west   ``rst_n``           1     M4      70.380
west   ``clk``             1     M4      70.476
west   ``cfg_clk``         1     M4      70.572
west   ``cfg_rst_n``       1     M4      70.668
west   ``cfg_req``         1     M4      70.764
west   ``cfg_we``          1     M4      70.860
west   ``cfg_ack``         1     M4      70.956
west   ``cfg_addr``        12    M4      71.052    72.108    bit 0 at south end
west   ``cfg_wdata``       32    M4      72.204    75.180    bit 0 at south end
west   ``cfg_rdata``       32    M4      75.276    78.252    bit 0 at south end
=====  ==================  ====  ======  ========  ========  ==================

The top should leave a placement halo of 4 um round the block, so that its
router reaches the pins on M4 to M7 and its own row ends get taps.

Clocks and resets
-----------------

- ``clk`` is the 1228.8 MHz core clock and ``cfg_clk`` the 200 MHz register
  clock. They are asynchronous, and the block handles the crossing itself.
  The top should not time paths between them.
- ``rst_n`` and ``cfg_rst_n`` may be asserted and released asynchronously.
  Either can be used alone. At power-up, assert both. They act at once, with
  or without a clock, but their release needs the clocks running. The block
  synchronizes ``rst_n`` on both clocks and ``cfg_rst_n`` on ``cfg_clk``, and
  each domain leaves reset two cycles of its own clock after the reset rises,
  in either order. ``s_axis_tready`` rises within four ``clk`` cycles of
  ``rst_n``'s release, and a register access not yet acknowledged waits until
  that release has reached both clocks. The Tabora-RCB specification's
  section Resets gives what each reset clears.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high.

The clock insertion delay to the port registers, early and late at the
reference register with 5% OCV, and the mean over all port registers, from
the clock edge at the block's port with a ``BUFx4_ASAP7_75t_R`` driver, in
ps. The spread of the port registers round the mean (port skew) is the
sign-off's figure. The top balances its tree to the mean.

=======  =======  =====  =====  =====  =========  ===========
Clock    Corner   Early  Late   Mean   Port skew  Mean in 1.2
=======  =======  =====  =====  =====  =========  ===========
clk      slow     280.0  326.2  298.8  14.2       292.5
clk      typical  209.0  241.7  224.9  7.6        218.8
clk      fast     167.6  194.3  182.5  7.8        176.9
cfg_clk  slow     58.5   72.2   64.7   1.9        84.5
cfg_clk  typical  42.8   52.2   47.1   1.6        62.0
cfg_clk  fast     34.2   41.4   37.6   1.4        49.6
=======  =======  =====  =====  =====  =========  ===========

``clk``'s mean is 5.7 to 6.4 ps later than in releases 1.1 and 1.2 and
``cfg_clk``'s 12.0 to 19.8 ps earlier, back within 0.3 ps of release 1.0's
(64.4, 46.9 and 37.4 ps), because the tree builder gave the register port
two levels of buffers again. A top balanced for 1.2 must rebalance both
clocks to the means above. Until it does, the block's inputs on ``clk`` lose
up to 6.4 ps of hold and its outputs as much of setup, while its register
port inputs lose up to 19.8 ps of their 2.5 ns for setup and its register
outputs as much of hold at the top. Port skew on ``clk`` rose from 8.7 to 14.2 ps at the slow
corner, within the sign-off's 40.7 ps.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port
registers. Stream inputs may arrive up to 370 ps after the clock edge, and
stream outputs are valid 325 ps before the next one. The register port has
2.5 ns each way and the scan ports 3 ns each way in ``shift``. Every port was
timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Every path from an input port and to an output port keeps at least 8 ps of
hold slack at the fast corner, so that the block's hold holds inside the
top's flat timing, which can read 4 to 6 ps worse than the block alone. In
run 023 the layout report read 17.2 ps at ``s_axis_tdata[35]``, and the
sign-off kept 10.4 ps on the block's own paths.

The table gives each port group's worst slack in release 1.3 against its
budget, with the change from release 1.2 in brackets, at each corner, as the
routed block times it on the flow's extraction in the views check
(``scripts/compare_views.py`` on runs 021 and 023). The register port and
scan groups are timed in ``func``. Most of the change comes from the new
placement and clock tree. ``s_axis_tready``'s setup, now the tightest
output, runs from the core reset synchronizer through a deeper reset
buffer tree and two hold buffers that the port hold repair put ahead of the
pin. It keeps 63.4 ps at the slow corner (94.3 ps on the sign-off's
extraction).

================  =====  ================  ================  ================
Port group        Check  Slow, ps          Typical, ps       Fast, ps
================  =====  ================  ================  ================
stream inputs     setup  43.2 (-2.2)       168.8 (+0.6)      233.6 (-2.7)
stream inputs     hold   61.9 (-18.7)      34.3 (-10.8)      17.2 (-9.4)
s_axis_tready     setup  63.4 (-167.1)     199.0 (-97.2)     267.6 (-70.6)
s_axis_tready     hold   173.0 (+56.1)     110.8 (+39.4)     74.3 (+20.1)
stream outputs    setup  134.8 (-45.0)     244.2 (-20.0)     298.1 (-13.4)
stream outputs    hold   114.7 (+15.7)     75.4 (+18.2)      51.2 (+9.6)
m_axis_tready     setup  65.6 (+3.5)       167.9 (+6.6)      216.6 (+0.0)
m_axis_tready     hold   63.3 (-2.0)       40.0 (-7.1)       25.4 (-8.9)
register inputs   setup  2133.7 (+10.8)    2205.7 (+8.7)     2243.9 (+9.3)
register inputs   hold   69.1 (+2.7)       40.5 (+2.7)       26.8 (+2.0)
register outputs  setup  2141.7 (-3.8)     2212.1 (-1.6)     2251.3 (-0.6)
register outputs  hold   121.5 (-4.5)      78.1 (-2.5)       53.2 (-0.4)
resets            setup  377.3 (-12.1)     417.7 (-8.7)      439.4 (-6.6)
scan inputs       setup  150.5 (-13.7)     244.5 (-3.2)      293.0 (-4.2)
scan inputs       hold   72.3 (+1.5)       47.2 (+4.4)       25.1 (-0.1)
scan outputs      setup  180.4 (-53.3)     283.8 (-18.7)     332.1 (-19.7)
scan outputs      hold   89.0 (-4.5)       63.1 (+18.7)      40.0 (+9.0)
================  =====  ================  ================  ================

Scan
----

Eight chains of scan flops (``SDFHx1`` and the like), stitched by location.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each flop passes its
inverted output on, so a chain of odd length returns the pattern inverted.

=====  =========  ===========  ===========
Chain  Clock      Flops, 1.2   Flops, 1.3
=====  =========  ===========  ===========
0      clk        2,181        2,182
1      clk        2,182        2,182
2      clk        2,182        2,182
3      clk        2,182        2,182
4      clk        2,183        2,182
5      clk        2,183        2,183
6      clk        2,183        2,183
7      cfg_clk    73           73
=====  =========  ===========  ===========

Release 1.3 stitches the same 15,349 flops again by location, so every
chain's order differs from release 1.2's and no tester pattern of an earlier
release fits. The 92 spare flops are in no chain.

Chain 7 holds the register port's flops, so no chain mixes clocks and none
ends on a synchronizer's first stage. The scan shift check shifts a pattern
through every chain of the final netlist in simulation. Release 1.4 adds
``spare_29_sdfh_1`` to chain 6, which then holds 2,184 flops.

Test
----

Release 1.5's patterns are for release 1.4's layout. The tester, or the top's
test controller, drives the block's own ports as the specification's section
Release 1.5: manufacturing test gives, in a 10 ns cycle:

==========================  ===================================================
Port                        In test
==========================  ===================================================
``scan_en``                 high while shifting, low from the dead cycle before
                            a capture pulse to the dead cycle after it
``clk``, ``cfg_clk``        from the tester at 100 MHz, both pulsing in every
                            shift cycle; one of them alone in a capture cycle
``scan_in[7:0]``            the STIL file's load data, one bit a shift cycle
``scan_out[7:0]``           strobed at 4 ns of each shift cycle against the
                            unload data
``rst_n``, ``cfg_rst_n``    the pattern's value (0 or 1), held through its load,
                            capture and unload; the chain test holds both at 1
stream and register-port    any value, held; the patterns take them as unknown
inputs
stream and register-port    not strobed
outputs
==========================  ===================================================

The patterns assume that nothing but the tester moves these ports during a
pattern, that ``scan_en`` reaches the block's pin within the dead cycle (inside
the block it reaches every scan flop and clock gate by 0.5 ns at the slow
corner, run 026), and that the clocks reach the pins with the block's own insertion
delay and no extra gating at the top. The stream and register-port inputs can
take any value, because no expected bit depends on them. The macros' contents
do not matter either: every bit that depends on them is masked.

The baseband carries four instances. With eight scan inputs and outputs of
its own for each instance, and ``scan_en`` and the clocks shared, the four
take the same patterns at once, in 27.3 ms at 100 MHz (run 026). With
shared scan ports they are tested in turn, in 109.3 ms. The chain table gives
every cell's inversion, so a failing bit at ``scan_out`` names its cell. The
patterns test stuck-at faults only (1.5 release note, section Coverage).
``make atpg ECO=switch`` writes the STIL file, the chain table and the
coverage report into ``build/switch/flow/dft``; the 1.5 release note gives
the STIL file's digest.

Power
-----

The block's supply pins are 1.6 um wide M9 straps over the full height of
the block: ``VSS`` at x = 7.36 + 10.8k um (k = 0 to 31) and ``VDD`` at
x = 10.56 + 10.8k um (k = 0 to 30). The top's grid joins them with M9 straps
of the same pitch and offsets running over the block, or with bumps on them.
The block uses M8 and M9 for its own grid, so the top can't join it on M8.

The block draws 66.5 mW on the bench's workload at the typical corner (run
023), 266 mW for the four copies, against 66.3 mW in releases 1.1 and 1.2.
46 mW of it is the macros' counted power (5 mW for each 256x64 and 1 mW for
the 32x46) and 6.4 mW their own timing views' power, both estimates. The
spare cells add 0.63 uW of leakage. In release 1.0 the block drew 101.5 mW,
and the specification's section Power gives both by unit.

The block's own static drop in run 023 was 0.50% (``VDD``, at the east end's
outer bank) and 0.48% (``VSS``), fed over its M9 pin shapes as ideal
supplies, against 0.59% in release 1.2. Of the 3% limit, 2.5% is left for the
top's grid down to those pins. The figure rests on the macros' counted power
and is an estimate. The supply pins and grid are those of release 1.2, and
the top must run its drop analysis again with 1.3's power map.

Layout standing
---------------

The GDS merges the cells' layouts with the routed block. The sign-off DRC
passed with no violation outside the rules that stock ASAP7 blocks break
too, which it does not judge, and LVS was clean. The two memory macros are
black boxes with no layout of their own in the GDS, taken as their LEF pins,
so the top's DRC and LVS treat them the same way. The DRC reads a sample of
63 of the die's 315 windows. Seven draws on release 1.3's layout were clean
and read 186 windows between them, but the whole die was not checked.

Spare cells
-----------

The block holds 46 groups of spare cells in its base layers, so that a later
fix can be made in the metal and via layers alone: 24 gates and flops of 13
kinds and three tie cells a group, 1,242 cells in all, on a grid of 17 by 4
points at about 20 x 21 um over the standard-cell area (ten groups in each
wing's band above the banks and 26 in the centre). The specification's
section Spare cells gives the contents and grid. Every spare input is tied
low inside its group and every output is open, so the spares draw leakage
alone and are no part of the function. The 92 spare flops have tied clock
pins and are in no scan chain, so they are no sinks of the tree. The top
sees them in the netlists as cells named ``spare_<group>_<kind>_<index>``,
which its LVS and equivalence must take as unused logic. They need nothing
from the top.

The abstract obstructs every layer from M1 to M9 over the whole block, apart
from the pins. The top must not route over the block on any layer: M1 to M7
carry the block's signals, and M8 and M9 its supply grid.

Configuration rules
-------------------

- Configure a context only while it is disabled, and write ``CTX_CTRL`` with
  ``enable`` last.
- Users that share one PRB and are sent pair by pair need accumulator bases
  whose residues modulo 4 rotate in the order the combiner sends them.
  Other orders stay correct but cost throughput.
- Contexts' accumulator areas may overlap only as the specification's
  Banks and write-back section allows: beats that hit one accumulator must
  reach its bank at least six cycles apart.
- The combiner must hold the next symbol for 64 cycles after each symbol
  that carries DMRS.
- A context has two DMRS symbols, ``dmrs1`` and ``dmrs2``. From release 1.2
  a DMRS beat on any other symbol is dropped and sets ``STATUS`` bit 3
  (``pilot``), so software that configures more DMRS symbols than the block
  supports sees it there. Release 1.1 took such beats as ``dmrs2``.

The 1474.56 MHz grade (release 1.6)
-----------------------------------

Release 1.6 is a second grade of the block, for a carrier of 32 layers: release 1.4's function,
ports, register map, outline, pin positions and pin order at 1474.56 MHz (678.168 ps), in a
base layout of its own. A baseband floorplan takes either grade in the same place. Everything
above holds for the fast grade too, except what this section gives. Figures are from run 029,
whose final DEF, netlist and GDS release run 031 rebuilt byte for byte and signed off; the base
grade's are release 1.4's.

Views
~~~~~

``make views GRADE=fast RUN=NNN`` writes the grade's views into ``build/fast/flow/views/``, as
for the base grade: GDS, LEF, both netlists, the SPEF, a timing model and the hand-off
constraints of both modes for each corner, with the Liberty models timed at 678.168 ps, the
clock insertion table and a manifest. The abstract is byte for byte the base grade's
(``6f7f98c2...``): the outline, pins, layers and obstructions are the same, so a top's
placement, pin access and routing over the block need no change. Every other view is new, and
every mask: the top must take the grade's GDS, netlists, models and constraints, and repeat its
DRC, LVS, drop and timing for each instance. The netlist holds 1,242 spare cells as the base
grade's does, five of each group's 27 of them SLVT (specification, section Release 1.6).

What the top changes
~~~~~~~~~~~~~~~~~~~~

=========================  =====================================================================
Item                       Fast grade
=========================  =====================================================================
``clk``                    1474.56 MHz from the baseband's 122.88 MHz reference (twelve times),
                           678.168 ps; ``cfg_clk`` stays 200 MHz
stream port budgets        unchanged: inputs up to 370 ps after the edge, outputs valid 325 ps
                           before the next, at the block's pins, so the top's wires and the
                           neighbours' clock-to-output keep the figures they have at 1228.8 MHz
                           in a period 135.6 ps shorter
clock tree                 balance ``clk`` to the grade's insertion table (within 6.2 ps of the
                           base grade's means) and ``cfg_clk`` to its own, which is 24.5 to
                           41.7 ps later than the base grade's
power                      79.5 mW for each instance on the workload, 318 mW for four, against
                           66.5 mW and 266 mW; at most 96 mW, the base grade's energy per RE
supply and drop            the same pins and grid; the block's own static drop 0.60% (VDD) and
                           0.61% (VSS), so 2.4% of the 3% is left for the top's grid
test                       the grade's own STIL file, chain table and coverage report from
                           ``make atpg GRADE=fast`` (run 029 record), 28.3 ms at
                           100 MHz for one instance or four in parallel
=========================  =====================================================================

Clock insertion of the fast grade, in ps, as the table in Clocks and resets gives it for the
base grade, with the base grade's mean beside it:

=======  =======  =====  =====  =====  ==================
Clock    Corner   Early  Late   Mean   Mean, base grade
=======  =======  =====  =====  =====  ==================
clk      slow     268.8  313.6  292.6  298.8
clk      typical  206.8  239.9  221.9  224.9
clk      fast     170.3  196.8  181.2  182.5
cfg_clk  slow     93.5   113.3  106.4  64.7
cfg_clk  typical  68.2   81.9   77.9   47.1
cfg_clk  fast     53.9   64.4   62.1   37.6
=======  =======  =====  =====  =====  ==================

Port skew of ``clk`` at the slow corner is 10.5 ps, within the sign-off's 33.9 ps, and the
clock slew at the typical corner 36.7 ps, within 60 ps.

Port timing
~~~~~~~~~~~

Each port group's worst slack in the fast grade against its budget, with the base grade's
(release 1.4) beside it, at each corner, on the flow's extraction in the views checks
(``scripts/compare_views.py`` on the two grades' views checks), the fast grade's figure first
and the base grade's in brackets. Budgets are the same in
both grades, but the fast grade's period is 678.168 ps, so the setup slack of a stream port is
what is left of a shorter cycle. The register and scan groups are timed in ``func``.

================  =====  ================  ================  ================
Port group        Check  Slow, ps          Typical, ps       Fast, ps
================  =====  ================  ================  ================
stream inputs     setup  10.6 (43.2)       92.1 (168.8)      136.2 (233.6)
stream inputs     hold   77.7 (61.8)       46.0 (34.3)       29.8 (17.2)
s_axis_tready     setup  97.2 (63.2)       166.1 (198.9)     204.5 (267.5)
s_axis_tready     hold   116.6 (173.0)     73.9 (110.8)      49.9 (74.3)
stream outputs    setup  80.4 (134.6)      156.2 (244.1)     195.9 (298.0)
stream outputs    hold   100.7 (114.7)     61.6 (75.4)       37.4 (51.2)
m_axis_tready     setup  12.6 (65.6)       91.2 (167.9)      128.6 (216.6)
m_axis_tready     hold   54.2 (63.3)       42.4 (40.0)       32.7 (25.4)
register inputs   setup  2088.3 (2133.8)   2173.5 (2205.8)   2218.6 (2243.9)
register inputs   hold   68.2 (69.1)       39.4 (40.5)       24.2 (26.8)
register outputs  setup  2147.4 (2141.7)   2216.5 (2212.1)   2256.8 (2251.3)
register outputs  hold   130.7 (121.6)     84.2 (78.2)       57.8 (53.3)
resets            setup  428.0 (377.2)     451.5 (417.6)     464.0 (439.4)
scan inputs       setup  5.6 (150.5)       100.0 (244.5)     150.1 (293.0)
scan inputs       hold   100.4 (72.3)      58.6 (46.9)       34.9 (25.1)
scan outputs      setup  112.2 (179.9)     185.4 (283.5)     227.1 (331.9)
scan outputs      hold   84.7 (89.0)       49.3 (63.1)       28.9 (40.0)
================  =====  ================  ================  ================

The tightest ports at the slow corner are the scan inputs in ``func`` (5.6 ps, the block's worst
setup path at sign-off, +5.5 ps), the stream inputs (10.6 ps) and ``m_axis_tready`` (12.6 ps).
A top that cannot hold the 370 ps input budget at 678.168 ps has no margin to borrow there. The
views check compared all 332 ports at each corner within 0.92 ps of the routed block's own
timing. The layout report kept at least 24.2 ps of port hold at the fast corner in both modes
(``cfg_we``).

Layout standing
~~~~~~~~~~~~~~~

The grade's sign-off DRC reads 63 of the die's 315 windows, as the base grade's does; seeded
draws on idle cores read more (README, Status), and the whole die was not checked.
