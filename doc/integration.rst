Tabora-RCB integration notes
============================

Tabora-RCB is delivered as one hardened ASAP7 block, ``tabora_rcb``. The
baseband top places four copies, one per 100 MHz carrier, each between its
beam combiner (north) and its demapper (south). This note lists what the top
level needs to know. The ports, stream formats and registers are in the
Tabora-RCB interface description. Figures are from the release run of
release 1.2 (run 021) unless a row says otherwise. Release 1.2 is an ECO on
release 1.1's routed database, so a top built for 1.1 takes 1.2's views
with the changes that this note marks.

Views
-----

``make views RUN=NNN`` builds the hand-off views from the routed database into
``build/flow/views/``, and ``make views ECO=pilot RUN=NNN`` those of release
1.2's ECO into ``build/pilot/flow/views/``. Release 1.2's views are the
latter. Each timing model and each set of hand-off constraints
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

``make views-check`` reads the block as the top will, from its LEF and each
corner's model with that corner's hand-off constraints, and compares every
port's setup and hold slack with the routed block's own. All 332 port
checks agree within 1.3 ps at each corner once two effects are taken out,
which the top should know:

- The block credits the clock path that an output register shares with the
  reference register. The model can't, so output slack read through the
  model is up to 40 ps more pessimistic than the block's at the slow corner
  (``scan_out``) and up to 12 ps at the others.
- A port's driver sees the extracted wire in the block and a lumped pin
  load in the model. Input hold read through the model is up to 3 ps
  optimistic. The block's hand-off margin below covers it.

Size and pins
-------------

The block is 345.654 x 89.64 um (30,984.4 um2), with a 2.16 um margin from
the die edge to the core on every side. Only orientation R0 keeps the
stream inputs north, the stream outputs south and the clock and register
pins west. MX swaps north and south, and MY moves the register port east.

Signal pins, by edge, from the abstract of run 012 (``scripts/pin_map.py``
prints this table from any LEF). Release 1.1 keeps every pin at the same
layer and position, and release 1.2's abstract is byte for byte 1.1's. Its M7 pins on the south edge are 1 nm longer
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
  Each is synchronized inside the block. Either can be used alone. At
  power-up, assert both. They act at once, with or without a clock, but
  their release needs the clocks running: each domain leaves reset two
  cycles of its own clock after its reset rises, in either order.
  ``s_axis_tready`` rises within four ``clk`` cycles of ``rst_n``'s release,
  and a register request waits until the core domain is out of reset. The
  Tabora-RCB specification's section Resets gives what each reset clears.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high.

The clock insertion delay to the port registers, early and late at the
reference register with 5% OCV, and the mean over all port registers, from
the clock edge at the block's port with a ``BUFx4_ASAP7_75t_R`` driver, in
ps. The spread of the port registers round the mean (port skew) is the
sign-off's figure. The top balances its tree to the mean.

=======  =======  =====  =====  =====  =========  ===========
Clock    Corner   Early  Late   Mean   Port skew  Mean in 1.0
=======  =======  =====  =====  =====  =========  ===========
clk      slow     271.2  321.5  292.5  8.7        291.0
clk      typical  203.6  240.8  218.8  9.4        218.6
clk      fast     166.1  190.3  176.9  10.6       177.0
cfg_clk  slow     76.4   92.0   84.5   1.4        64.4
cfg_clk  typical  56.1   67.0   62.0   1.6        46.9
cfg_clk  fast     44.9   53.4   49.6   1.5        37.4
=======  =======  =====  =====  =====  =========  ===========

The table holds for releases 1.1 and 1.2 alike. The ECO moved ``clk``'s
early and late insertion at the slow corner's reference register by
0.04 ps (271.21 and 321.53 ps) and its mean by 0.01 ps, and nothing else.

``clk``'s mean is within 1.5 ps of release 1.0's at every corner.
``cfg_clk``'s is 12.2 to 20.1 ps later, because the tree builder gave the
register port three levels of buffers in place of two (run 017). A top built
for 1.0 must rebalance ``cfg_clk`` to the means above. Until it does, its
register port inputs lose 12.2 ps of hold at the fast corner, from the
24.8 ps that the block's worst register input keeps, and its register
outputs up to 20.1 ps of their 2.5 ns for setup.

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
run 019 the least was 23.6 ps (``scan_in[6]``) on the sign-off's
extraction, and the block's own paths kept at least 10.7 ps. In run 021 the
layout report read 24.8 ps on both layouts, and the sign-off 10.7 ps on
the block's own paths. Release 1.2's timing models differ from 1.1's by at
most 1.2 ps on any arc, and its ``rst_n`` bound is 0.64 ps tighter at the
slow corner (234.13 ps), because the reset synchronizer shares its clock
leaf with a new flop.

Scan
----

Eight chains of scan flops (``SDFHx1`` and the like), stitched by location.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Each flop passes its
inverted output on, so a chain of odd length returns the pattern inverted.

=====  =========  ===========  ===========
Chain  Clock      Flops, 1.1   Flops, 1.2
=====  =========  ===========  ===========
0      clk        2,181        2,181
1      clk        2,182        2,182
2      clk        2,182        2,182
3      clk        2,182        2,182
4      clk        2,182        2,183
5      clk        2,183        2,183
6      clk        2,182        2,183
7      cfg_clk    73           73
=====  =========  ===========  ===========

Release 1.2 adds ``u_table.status[3]`` to chain 4 and ``u_in.drop_pilot`` to
chain 6 (specification, Release 1.2), so a tester pattern for release 1.1
does not fit release 1.2's chains 4 and 6.

Chain 7 holds the register port's flops, so no chain mixes clocks and none
ends on a synchronizer's first stage. The scan shift check shifts a pattern
through every chain of the final netlist in simulation. Capture and ATPG
were not run.

Power
-----

The block's supply pins are 1.6 um wide M9 straps over the full height of
the block: ``VSS`` at x = 7.36 + 10.8k um (k = 0 to 31) and ``VDD`` at
x = 10.56 + 10.8k um (k = 0 to 30). The top's grid joins them with M9 straps
of the same pitch and offsets running over the block, or with bumps on them.
The block uses M8 and M9 for its own grid, so the top can't join it on M8.

The block draws 66.3 mW on the bench's workload at the typical corner (run
019, and 66.29 mW for release 1.2 in run 021), 265 mW for the four copies. 46 mW of it is the macros' counted power
(5 mW for each 256x64 and 1 mW for the 32x46) and 6.4 mW their own timing
views' power, both estimates. In release 1.0 the block drew 101.5 mW, and
the specification's section Power gives both by unit.

The block's own static drop in runs 019 and 021 was 0.59% (``VDD``, at a clock
buffer in the centre), fed over its M9 pin shapes as ideal supplies. Of the
3% limit, 2.4% is left for the top's grid down to those pins. Release 1.0
dropped 1.38% at the register file macro, whose clock power the macro clock
gates took away. The figure rests on the macros' counted power and is an
estimate.

Layout standing
---------------

The GDS merges the cells' layouts with the routed block. The sign-off DRC
passed with no violation outside the rules that stock ASAP7 blocks break
too, which it does not judge, and LVS was clean. The two memory macros are
black boxes with no layout of their own in the GDS, taken as their LEF pins,
so the top's DRC and LVS treat them the same way.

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
