Tabora-RCB 1.4 release note
===========================

Release 1.4 adds a switch for the pilot check, ``CHECKS.pilot_off`` at word ``0x803``, as a
change of the metal and via layers alone on release 1.3's delivered layout, using its spare
cells, so that wafers of release 1.3's base layers can take it. It was built and signed off
from commit ``0228a16`` in run 025, a fresh clone with an empty build folder, with ``signoff run
--release`` passing on both configurations. Run 024, the working-tree build before it, gave the
same final DEF, netlist, GDS and LEF byte for byte; its record holds the ECO's decisions and the figures against release
1.3.

What changed
------------

- Function: register ``CHECKS`` (interface, section Register map). Bit 0 ``pilot_off`` is
  read/write, reset to 0 by the core reset and kept through a register-port reset. With it set no
  beat is a pilot error. The other bits read as zero.
- Sources: release 1.3's sources are unchanged, and ``make`` still builds release 1.3 from them.
  The change of RTL, model, bench and cases is the set of patches in ``eco/``, which ``make
  ECO=switch`` applies to a copy, with its own sign-off configuration
  ``signoff/tabora_rcb_switch.toml``.
- Layout: 11 spare cells were connected; nothing was added, removed, moved or resized. 31 nets
  were routed again (20 tapped, 11 new), every other net held.

Masks
-----

Changed: M1, M2, M3, M4, M5 and V1, V2, V3, V4. Held and unchanged: every base layer, M6, M7,
M8, M9 and V5 to V8.

- M1 and V1 change because each spare input moved off a tie net and each spare output needs a
  new VIA12, which carries an M1 shape (the one-spare trial, run 024 record).
- M2 to M4 and V2, V3 carry the new wiring.
- M5 and V4 change by removal only: two tapped nets lost an M5 segment and a VIA45 they no
  longer need. No shape was added there.

Spares used and left
--------------------

====================  ====  ====  ====================================================
Group                 Used  Left  Cells used
====================  ====  ====  ====================================================
29                    7     17    ao22_0, inv_0, inv_1, nor2_0, nor2_1, nor3_0, sdfh_1
30                    2     22    nor2_0, nor2_1
31                    1     23    nand3_0
33                    1     23    and2_0
other 42 groups       0     24    none
====================  ====  ====  ====================================================

Each group's three tie cells stay. ``eco/spares_used.txt`` lists each used cell with its
function; the floorplan check reads it on the ECO layout. 91 spare flops remain apart from the
scan chains; ``spare_29_sdfh_1`` joined chain 6 (2,184 flops).

Base digests matched
--------------------

The ECO started only after the rebuilt release 1.3 matched the 1.3 release note:

=============  ====================================================================
File           SHA-256
=============  ====================================================================
final DEF      ``1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4``
final netlist  ``87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b``
GDS            ``b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc``
=============  ====================================================================

Delivered 1.4
-------------

``build/switch/flow/pnr/final.def``, ``build/switch/flow/pnr/final.v`` and
``build/switch/flow/views/tabora_rcb.gds`` from run 025, equal to run 024's:

=============  ====================================================================
File           SHA-256
=============  ====================================================================
final DEF      ``f9eaa842f7f890e10c49cb8028b30a42bf5acc89c9340c442438b65278664ffa``
final netlist  ``94b6dac47913551c680c5866a9c3927c1e1f6fa4949c2aea5080df8005488fa2``
GDS            ``feb6d643ec07e54b3543fc2ab62e2baf90bfde08370bc3feb13919fbbb5af00a``
LEF            ``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``
=============  ====================================================================

The LEF is byte for byte release 1.3's.

Targets and results
-------------------

Run 025, release 1.3 from the same build. Setup +28.1 ps (SS) and hold +10.4 ps (FF) at
sign-off, port hold 17.2 ps, loop +53.1 and +13.1 ps, 66.48 mW on the workload (at most 80 mW),
static drop 0.50%, SLVT share 3.3%, planted faults of the switch 7 of 7, mutants 26 of 30 and
20 of 20. The run 024 record holds the full before-and-after table, and run 025 repeated its
figures.

Open items
----------

- DRC: the sign-off draw and 25 seeded draws, all clean, read 242 of the 315 windows of
  10 um, among them all 14 windows that hold a changed net or a used spare (run 025 record,
  DRC draws); 73 windows were never read.
- The new read path into read data bit 0 is the block's worst setup path, +28.1 ps at sign-off
  and +13.6 ps on the flow's extraction.
- Scan capture and ATPG were not run. The macros' views are estimates (1.0 release note,
  section Estimates).
