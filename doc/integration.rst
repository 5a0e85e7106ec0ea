Tabora-RCB integration notes
============================

Tabora-RCB is delivered as one hardened ASAP7 block, ``tabora_rcb``. The
baseband top places four copies, one per 100 MHz carrier, each between its
beam combiner (north) and its demapper (south). This note lists what the top
level needs to know. The ports, stream formats and registers are in the
Tabora-RCB interface description. Figures are those of release 1.7's
1228.8 MHz grade, from its release run (run 034), unless a row says
otherwise; section The 1474.56 MHz grade gives the other grade's. Release 1.7
mends the register port's handshake under a core reset (section Release 1.7)
and is a new base layout of each grade: both were synthesized, placed and
routed again, so the top must take every view again and repeat its DRC, LVS,
drop and timing for all four instances, as for any new base.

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

Against release 1.4 every view changed but the abstract. Release 1.7's LEF
has the digest of releases 1.1 to 1.6 (``6f7f98c2...``), byte for byte, in
both grades, so the outline, pins, pin order, obstructions and supply pins
are unchanged.

==========================  ==================================================
View                        Release 1.7 against release 1.4
==========================  ==================================================
abstract                    unchanged, byte for byte
GDS                         every layer new: base layers and wiring
netlists                    new, with the same 1,242 spare cells (section
                            Spare cells), none of them used
timing models, constraints  new; port timing moved as in section Port
                            timing; ``rst_n`` bounded for each clock
                            (section Clocks and resets)
parasitics                  new
clock insertion table       new; ``clk`` 2.1 to 6.0 ps later, ``cfg_clk``
                            within 0.4 ps
==========================  ==================================================

The 1.7 release note gives the SHA-256 digests of the final DEF, netlist and
GDS of both grades, and the views manifest those of every view.

``make views-check`` reads the block as the top will, from its LEF and each
corner's model with that corner's hand-off constraints, and compares every
port's setup and hold slack with the routed block's own. All 332 port
checks agree within 0.9 ps at each corner in run 034 (1.2 ps in the fast
grade) once two effects are taken out, which the top should know:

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

Release 1.7: register port under a core reset
---------------------------------------------

Release 1.7 is a new base layout of each grade with the register port's
handshake mended (specification, section Release 1.7). Ports, pins, register
map and stream behaviour are release 1.4's. What the top and its firmware see:

- A register access during a core reset now keeps the rule of the interface's
  row "a register access during a core reset": an access whose ``cfg_ack``
  had not yet risen when ``rst_n`` fell is performed after the reset and only
  then acknowledged, and one whose ``cfg_ack`` rose before is never performed
  again. Firmware that writes the table while the core is held in reset, as a
  restart of the radio does, can rely on the write. In releases 1.0 to 1.6
  such a write could be lost, an acknowledged one repeated, and ``cfg_rdata``
  loaded while the core read again; the baseband's firmware should not write
  during a core reset on those releases.
- Outside a core reset the handshake keeps its bounds (``cfg_ack`` rises and
  falls within 12 ``cfg_clk`` cycles of ``cfg_req``), but its exact cycle
  counts within them may differ from release 1.4's (specification, section
  Release 1.7), so a top's bench should expect the bounds, not 1.4's counts.
- ``rst_n`` now reaches a synchronizer on ``cfg_clk`` too, with a bound of its
  own in the hand-off constraints (section Clocks and resets).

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
- ``rst_n`` reaches a reset synchronizer on each clock (``u_core_reset`` on
  ``clk`` and ``u_core_reset_cfg`` on ``cfg_clk``), so the hand-off
  constraints bound its wire once for each clock: 500 ps from the port less
  that synchronizer's clock insertion at the corner (``set_max_delay
  -ignore_clock_latency ... -to [get_clocks clk]`` and ``-to [get_clocks
  cfg_clk]``), with no hold check. At the slow corner the bounds are 231.9 ps
  to ``clk`` and 445.6 ps to ``cfg_clk``.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high.

The clock insertion delay to the port registers, early and late at the
reference register with 5% OCV (the views' insertion table), and the mean
over all port registers as the sign-off reads it, from the clock edge at the
block's port with a ``BUFx4_ASAP7_75t_R`` driver, in ps. The spread of the
port registers round the mean (port skew) is the sign-off's figure. The top
balances its tree to the mean. Run 034, with release 1.4's mean (run 025)
beside it:

=======  =======  =====  =====  =====  =========  ===========
Clock    Corner   Early  Late   Mean   Port skew  Mean in 1.4
=======  =======  =====  =====  =====  =========  ===========
clk      slow     269.4  315.2  300.9  23.0       298.8
clk      typical  212.0  244.6  229.6  15.2       224.9
clk      fast     167.8  193.8  188.5  10.5       182.5
cfg_clk  slow     57.8   71.1   65.1   2.0        64.7
cfg_clk  typical  41.8   50.9   47.5   2.3        47.1
cfg_clk  fast     33.2   40.0   37.9   2.5        37.6
=======  =======  =====  =====  =====  =========  ===========

``clk``'s mean is 2.1 to 6.0 ps later than in release 1.4 and ``cfg_clk``'s
within 0.4 ps of it. The tree was built again with clusters of up to 30 um
(specification, section Clock tree), seven levels deep, and its insertion to
the latest clock pin is 348.7 ps at the slow corner (layout report). A top
balanced for 1.4 must rebalance ``clk`` to the means above; until it does,
the block's inputs on ``clk`` lose up to 6.0 ps of hold and its outputs as
much of setup. Port skew on ``clk`` rose from 14.2 to 23.0 ps at the slow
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
run 034 the layout report read 24.4 ps at ``scan_in[1]``, and the sign-off
kept 10.5 ps on the block's own paths.

The table gives each port group's worst slack in release 1.7 against its
budget, with the change from release 1.4 in brackets, at each corner, as the
routed block times it on the flow's extraction in the views check
(``scripts/compare_views.py`` on run 034's views check; release 1.4's figures
are those of run 025). The register port and scan groups are timed in
``func``. The change comes from the new placement and clock tree, and for the
resets from the bound of each clock. The tightest port group at the slow
corner is now ``m_axis_tready``'s setup, 41.7 ps.

================  =====  ================  ================  ================
Port group        Check  Slow, ps          Typical, ps       Fast, ps
================  =====  ================  ================  ================
stream inputs     setup  108.2 (+65.0)     205.8 (+37.0)     266.5 (+32.9)
stream inputs     hold   80.1 (+18.3)      53.8 (+19.5)      25.5 (+8.3)
s_axis_tready     setup  138.8 (+75.6)     244.6 (+45.7)     292.0 (+24.5)
s_axis_tready     hold   172.3 (-0.7)      106.0 (-4.8)      78.6 (+4.3)
stream outputs    setup  119.9 (-14.7)     218.7 (-25.4)     266.1 (-31.9)
stream outputs    hold   102.0 (-12.7)     57.1 (-18.3)      41.6 (-9.6)
m_axis_tready     setup  41.7 (-23.9)      145.0 (-22.9)     209.7 (-6.9)
m_axis_tready     hold   57.4 (-5.9)       45.3 (+5.3)       27.5 (+2.1)
register inputs   setup  2126.2 (-7.5)     2199.9 (-5.8)     2240.4 (-3.5)
register inputs   hold   63.8 (-5.3)       39.6 (-0.9)       24.6 (-2.2)
register outputs  setup  2124.5 (-17.2)    2199.7 (-12.4)    2242.4 (-8.9)
register outputs  hold   122.3 (+0.7)      79.6 (+1.4)       55.2 (+1.9)
resets            setup  456.5 (+79.3)     471.7 (+54.1)     477.9 (+38.5)
scan inputs       setup  162.4 (+11.9)     244.1 (-0.4)      296.9 (+3.9)
scan inputs       hold   75.6 (+3.3)       44.6 (-2.3)       24.4 (-0.7)
scan outputs      setup  218.0 (+38.1)     306.0 (+22.5)     344.9 (+13.0)
scan outputs      hold   98.5 (+9.5)       55.0 (-8.1)       39.9 (-0.1)
================  =====  ================  ================  ================

Scan
----

Eight chains of scan flops (``SDFHx1`` and the like), stitched by location.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each flop passes its
inverted output on, so a chain of odd length returns the pattern inverted.

=====  =========  ===========  ===========
Chain  Clock      Flops, 1.4   Flops, 1.7
=====  =========  ===========  ===========
0      clk        2,182        2,182
1      clk        2,182        2,182
2      clk        2,182        2,183
3      clk        2,182        2,182
4      clk        2,182        2,183
5      clk        2,183        2,184
6      clk        2,184        2,183
7      cfg_clk    73           74
=====  =========  ===========  ===========

Release 1.7 stitches its 15,353 flops again by location, the register port's
new request flop in chain 7 among them, so every chain's order differs from
release 1.4's and no tester pattern of an earlier release fits. The 92 spare
flops are in no chain.

Chain 7 holds the register port's flops, so no chain mixes clocks and none
ends on a synchronizer's first stage. The scan shift check shifts a pattern
through every chain of the final netlist in simulation.

Test
----

Each grade of release 1.7 has its own patterns, for its own layout. The
tester, or the top's test controller, drives the block's own ports as the
specification's section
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
corner, run 034), and that the clocks reach the pins with the block's own insertion
delay and no extra gating at the top. The stream and register-port inputs can
take any value, because no expected bit depends on them. The macros' contents
do not matter either: every bit that depends on them is masked.

The baseband carries four instances. With eight scan inputs and outputs of
its own for each instance, and ``scan_en`` and the clocks shared, the four
take the same patterns at once, in 29.6 ms at 100 MHz (run 034; 27.4 ms in
the fast grade). With shared scan ports they are tested in turn, in 118.4 ms.
The chain table gives every cell's inversion, so a failing bit at
``scan_out`` names its cell. The patterns test stuck-at faults only (1.7
release note, section Test views). ``make atpg`` writes the STIL file, the
chain table and the coverage report into ``build/flow/dft`` (``make atpg
GRADE=fast`` into ``build/fast/flow/dft``); the 1.7 release note gives the
STIL files' digests.

Power
-----

The block's supply pins are 1.6 um wide M9 straps over the full height of
the block: ``VSS`` at x = 7.36 + 10.8k um (k = 0 to 31) and ``VDD`` at
x = 10.56 + 10.8k um (k = 0 to 30). The top's grid joins them with M9 straps
of the same pitch and offsets running over the block, or with bumps on them.
The block uses M8 and M9 for its own grid, so the top can't join it on M8.

The block draws 66.8 mW on the bench's workload at the typical corner (run
034), 267 mW for the four copies, against 66.5 mW in release 1.4.
46 mW of it is the macros' counted power (5 mW for each 256x64 and 1 mW for
the 32x46) and 6.4 mW their own timing views' power, both estimates. The
spare cells add 0.63 uW of leakage. In release 1.0 the block drew 101.5 mW,
and the specification's section Power gives both by unit.

The block's own static drop in run 034 was 0.61% (``VDD``) and 0.63%
(``VSS``), fed over its M9 pin shapes as ideal supplies, against 0.50% and
0.48% in release 1.4. Of the 3% limit, 2.3% is left for the top's grid down
to those pins. The figure rests on the macros' counted power and is an
estimate. The supply pins and grid are those of release 1.2, and the top must
run its drop analysis again with 1.7's power map.

Layout standing
---------------

The GDS merges the cells' layouts with the routed block. The sign-off DRC
passed with no violation outside the rules that stock ASAP7 blocks break
too, which it does not judge, and LVS was clean. The two memory macros are
black boxes with no layout of their own in the GDS, taken as their LEF pins,
so the top's DRC and LVS treat them the same way. The DRC reads a sample of
63 of the die's 315 windows, and only that sample was drawn on release 1.7's
layouts, so the whole die was not checked.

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

The 1474.56 MHz grade
---------------------

The fast grade (release 1.6, and in release 1.7 a new base layout with the mended register
port) is a second grade of the block, for a carrier of 32 layers: the base grade's function,
ports, register map, outline, pin positions and pin order at 1474.56 MHz (678.168 ps), in a
base layout of its own. A baseband floorplan takes either grade in the same place. Everything
above holds for the fast grade too, except what this section gives. Figures are release 1.7's,
from run 034, for both grades.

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
clock tree                 balance ``clk`` to the grade's insertion table (within 1.3 ps of the
                           base grade's means) and ``cfg_clk`` to its own, which is 20.8 to
                           36.1 ps later than the base grade's
power                      80.1 mW for each instance on the workload, 320 mW for four, against
                           66.8 mW and 267 mW; at most 96 mW, the base grade's energy per RE
supply and drop            the same pins and grid; the block's own static drop 0.69% (VDD) and
                           0.71% (VSS), so 2.3% of the 3% is left for the top's grid
test                       the grade's own STIL file, chain table and coverage report from
                           ``make atpg GRADE=fast`` (run 034 record), 27.4 ms at
                           100 MHz for one instance or four in parallel
=========================  =====================================================================

Clock insertion of the fast grade, in ps, as the table in Clocks and resets gives it for the
base grade, with the base grade's mean beside it:

=======  =======  =====  =====  =====  ==================
Clock    Corner   Early  Late   Mean   Mean, base grade
=======  =======  =====  =====  =====  ==================
clk      slow     268.7  312.3  299.6  300.9
clk      typical  203.9  235.2  228.6  229.6
clk      fast     169.1  195.6  187.9  188.5
cfg_clk  slow     89.5   108.3  101.2  65.1
cfg_clk  typical  65.6   78.5   73.9   47.5
cfg_clk  fast     52.6   62.5   58.7   37.9
=======  =======  =====  =====  =====  ==================

Port skew of ``clk`` at the slow corner is 11.7 ps, within the sign-off's 33.9 ps, and the
clock slew at the typical corner 35.2 ps, within 60 ps.

Port timing
~~~~~~~~~~~

Each port group's worst slack in the fast grade against its budget, with the base grade's
beside it, at each corner, on the flow's extraction in the views checks of run 034
(``scripts/compare_views.py``), the fast grade's figure first and the base grade's in brackets.
Budgets are the same in both grades, but the fast grade's period is 678.168 ps, so the setup
slack of a stream port is what is left of a shorter cycle. The register and scan groups are
timed in ``func``.

================  =====  ================  ================  ================
Port group        Check  Slow, ps          Typical, ps       Fast, ps
================  =====  ================  ================  ================
stream inputs     setup  16.2 (108.2)      106.8 (205.8)     144.5 (266.5)
stream inputs     hold   79.6 (80.1)       46.9 (53.8)       31.1 (25.5)
s_axis_tready     setup  74.0 (138.8)      146.6 (244.6)     189.3 (292.0)
s_axis_tready     hold   146.1 (172.3)     99.0 (106.0)      67.2 (78.6)
stream outputs    setup  67.5 (119.9)      138.9 (218.7)     182.6 (266.1)
stream outputs    hold   101.0 (102.0)     66.4 (57.1)       41.6 (41.6)
m_axis_tready     setup  22.7 (41.7)       102.3 (145.0)     133.2 (209.7)
m_axis_tready     hold   48.6 (57.4)       31.2 (45.3)       25.8 (27.5)
register inputs   setup  2109.8 (2126.2)   2188.7 (2199.9)   2231.7 (2240.4)
register inputs   hold   61.7 (63.8)       36.7 (39.6)       24.9 (24.6)
register outputs  setup  2127.1 (2124.5)   2202.4 (2199.7)   2249.1 (2242.4)
register outputs  hold   122.7 (122.3)     79.2 (79.6)       53.3 (55.2)
resets            setup  487.1 (456.5)     490.7 (471.7)     491.7 (477.9)
scan inputs       setup  13.1 (162.4)      106.7 (244.1)     152.5 (296.9)
scan inputs       hold   86.7 (75.6)       50.6 (44.6)       30.5 (24.4)
scan outputs      setup  122.2 (218.0)     188.4 (306.0)     228.2 (344.9)
scan outputs      hold   85.0 (98.5)       54.6 (55.0)       32.3 (39.9)
================  =====  ================  ================  ================

The tightest ports at the slow corner are the scan inputs in ``func`` (13.1 ps; at sign-off the
block's worst setup path, +10.9 ps, runs from ``scan_in[2]``), the stream inputs (16.2 ps) and
``m_axis_tready`` (22.7 ps). A top that cannot hold the 370 ps input budget at 678.168 ps has no
margin to borrow there. The views check compared all 332 ports at each corner within 1.11 ps of
the routed block's own timing. The layout report kept at least 24.9 ps of port hold at the fast
corner in both modes (``cfg_wdata[21]``).

Layout standing
~~~~~~~~~~~~~~~

The grade's sign-off DRC reads 63 of the die's 315 windows, as the base grade's does, and only
that sample was drawn on release 1.7's layout, so the whole die was not checked.
