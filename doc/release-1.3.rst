Tabora-RCB 1.3 release note
===========================

Release 1.3 is a new base layout of release 1.2's function, with spare cells in its base layers
so that a later fix can be made in the metal and via layers alone. It serves the next full-mask
tape-out. Silicon built from release 1.2 gains nothing from it. It was signed off in run 023:
``make signoff`` in a fresh clone of ``e5646a6`` with an empty build folder gave SIGNOFF PASS
with ``signoff/tabora_rcb.toml``, ``signoff run --release`` passed with nothing open, and the
project's own checks passed on the same layout.

What changed
------------

- The sources are release 1.2's patched copy, file by file, and the patches and the ECO build
  are gone (specification, section Release 1.3).
- 46 spare groups of 24 gates and flops and three tie cells stand on a 17 x 4 grid over the
  standard-cell area, 1,242 cells, 150.2 um2 and 0.63 uW of leakage (specification, section
  Spare cells). Spare cells keep their names when an ECO uses them, and an ECO lists each one
  it uses in ``flow/spares_used.txt``.
- The block was synthesized, placed, routed and repaired again, so the GDS, both netlists, the
  SPEF, the timing models, the hand-off constraints and the clock insertion table are new. The
  integration notes list how far each port group's timing moved.
- The GDS is written without time stamps, so a rebuild from the same DEF gives the same digest.
- The pilot run finds the cycle of a same-cycle access from a read instead of the drop
  counter's own rule, and now fails on a design whose writes win in both ``STATUS`` and
  ``DROP_COUNT``. It also reaches ``DROP_COUNT`` saturation with pilot errors and takes a core
  reset in mid-traffic. Seven faults planted in the pilot check are fault entries of the
  sign-off configuration, and each fails the bench at every sign-off.

What did not change
-------------------

The function, ports, register map, outline, pins and pin order are release 1.2's. The abstract
(LEF) is byte for byte release 1.2's: release 1.2 was built from ``3604c20`` once, its LEF
matched the digest in its views manifest, and release 1.3's LEF has the same SHA-256
(``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``). The supply pins, the
power grid, the macros' places and the eight scan chains' clocks and balance are as before.

Targets and results
-------------------

All figures are from run 023, against run 021 for release 1.2. The run record holds the full
comparison.

====================================  =====================  ==============  ==============
Figure                                Target                 Release 1.2     Release 1.3
====================================  =====================  ==============  ==============
setup slack, SS (sign-off)            at least 0             +27.6 ps        +28.2 ps
hold slack, FF (sign-off)             at least 0, 10 ps      +10.7 ps        +10.4 ps
                                      kept inside
port hold, FF (layout report)         at least 8 ps          +24.8 ps        +17.2 ps
loop setup (SS) and hold (FF)         at least 0, no         +40.6, +12.5    +53.1, +13.1
                                      exception              ps              ps
power on the workload                 at most 80 mW          66.29 mW        66.48 mW
static drop, VDD                      at most 3%             0.59%           0.50%
SLVT share                            at most 35%            4.1% of 58,859  3.3% of 61,239
core chains, spread                   at most 2 flops        2,181 to 2,183  2,182 to 2,183
spare groups and cells                about 2% of cells      none            46, 1,242
mutants caught                        26 of 30, 14 of 20     26, 20          26, 20
planted faults caught                 every one              n/a             7 of 7
====================================  =====================  ==============  ==============

Delivered base
--------------

A later metal-only ECO starts from the database that ``make`` rebuilds from ``e5646a6`` only
after its final DEF, netlist and GDS match these SHA-256 digests, so that its ``[frozen]``
base layers are the delivered ones. ``sha256sum`` on ``build/flow/pnr/final.def``,
``build/flow/pnr/final.v`` and ``build/flow/views/tabora_rcb.gds`` gives them.

=============  ====================================================================
File           SHA-256
=============  ====================================================================
final DEF      ``1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4``
final netlist  ``87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b``
GDS            ``b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc``
=============  ====================================================================

The flow repeats these exactly at 8 threads (``THREADS``) with the tool versions in the Tools
note. Run 022 gave the same final DEF, netlist and GDS from a working tree, and run 023 from a
clean checkout.

Open items
----------

- Scan capture and ATPG were not run.
- The sign-off DRC reads 63 of the die's 315 windows. Seven draws (the default seed and seeds
  1 to 6) were clean and read 186 windows between them, holding 1,134 of the 1,242 spare cells
  in 42 of the 46 groups. The whole die was not checked.
- The macros' timing views are typical only, and their power and layout are estimates or black
  boxes (the 1.0 release note's section Estimates).
- The farthest logic registers from a spare group are the bank-side read data registers in the
  pin channels, 52.0 um from the nearest group, since no group may stand in a channel.
