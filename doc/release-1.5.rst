Tabora-RCB 1.5 release note
===========================

Release 1.5 adds stuck-at test patterns for release 1.4's delivered layout, so that the block
can go to a tester. The layout does not change: release 1.4's final DEF, netlist and GDS keep
the digests of the 1.4 release note. It was built and signed off from commit ``0fd6623`` in run
026, a fresh clone with an empty build folder. Run 026's ``signoff run --release`` pair was cut
off when its machine was replaced; run 027, a fresh clone of the same commit on the new machine,
repeated every digest, figure and pattern of run 026, and ``signoff run --release`` passed on both
configurations on its build with nothing open.

What is delivered
-----------------

``make atpg ECO=switch`` writes the test views from the delivered netlist into
``build/switch/flow/dft``. They are generated and not committed, so their digests are given
here.

=====================  ====================================================================
File                   Content
=====================  ====================================================================
``tabora_rcb.stil``    the chain test and 1,247 patterns in STIL (IEEE 1450), with signals,
                       groups, timing, scan structures, ``load_unload``, ``capture_clk``,
                       ``capture_cfg_clk`` and ``test_setup``
``patterns.txt``       the same patterns as the ATPG wrote them, with their expected values
``chains.txt``         the chain table: each cell's chain, position, and inversion from
                       ``scan_in`` and to ``scan_out``
``coverage.rpt``       coverage by class, AU and ND by cause and cell kind, run figures
``faults.rpt``         the class of every pin fault, with its first detecting pattern
``model.rpt``          the test model's counts and the macros' shadow
``test_time.rpt``      cycles and test time at 100 MHz
=====================  ====================================================================

=====================  ====================================================================
File                   SHA-256
=====================  ====================================================================
``tabora_rcb.stil``    ``7f17eb5d7a41ee43469206c13633e95311995b58f117ffb03a4845a1e011fda7``
``patterns.txt``       ``7b1eb140eb0966d5ed86d1ef653dd00825bb115f56e7df51377eb12362262511``
=====================  ====================================================================

The test procedure, the test model and the fault classes are in the specification's section
Release 1.5: manufacturing test, and the integration notes' section Test says how the top drives
the block in test.

Coverage
--------

Run 026, internal patterns (stream and register-port inputs unknown, outputs not observed), over
495,486 pin faults (368,146 collapsed). The target is an internal test coverage of at least 95%.

============================  ===========  ===========  ================
Class                         Uncollapsed  Collapsed    With the ports
============================  ===========  ===========  ================
DT, detected by a pattern     311,481      221,299      316,594
DT, by the chain test (DI)    133,270      104,492      133,270
UD, unused                    7,582        5,946        7,582
UD, tied                      58           33           58
UD, redundant                 23,325       23,288       23,325
AU                            19,769       13,087       14,656
ND, SAT budget spent          1            1            1
test coverage                 95.74%       96.14%       96.85%
fault coverage                89.76%       88.50%       90.79%
============================  ===========  ===========  ================

==========================  ======  =============================================================
AU cause                    Faults  Where
==========================  ======  =============================================================
shift-only                  8,956   a scan enable stuck inactive that the chain test is not shown
                                    to see (7,105 on ``SDFHx1`` SE pins)
input-port                  5,113   detectable with the ports driven and observed
macro-input                 2,770   observed only at macro inputs
macro                       2,567   masked by macro outputs
gate-test-enable            267     a clock gate's test enable stuck inactive
macro-clock                 88      clock paths that only reach macros
non-scan-clock              8       clock pins of the reset synchronizers
==========================  ======  =============================================================

The pattern set is 1,236 ``clk`` captures and 11 ``cfg_clk`` captures after the chain test.
The ATPG took 168.1 s of wall time and 673.2 s of CPU time on 8 threads, beside the run's other checks,, with seed 1 and a
budget of 10,000 conflicts a SAT call.

Test time
---------

The longest chain has 2,184 cells. The chain test's load, 1,247 loads that each overlap the
unload before, a last unload and three capture cycles a pattern make 2,732,807 cycles, 27.3 ms
at 100 MHz for one instance. The baseband's four instances take the same 27.3 ms when each has
its own scan ports and they share the clocks and ``scan_en``, and 109.3 ms when they share scan
ports and are tested in turn.

Checks
------

================================  ===============================================================
Check                             Run 026
================================  ===============================================================
``make atpg-repeat``              a second run wrote the same ``patterns.txt`` byte for byte
``make dft-tests``                74 tests of the ATPG on small circuits and models pass
``make cell-check``               241 cell kinds equal to the kit's models in 11,835 vectors and
                                  steps, through the bench's models and the ATPG's reading
``make scan-enable-report``       latest ``scan_en`` arrival 501.6 ps at the slow corner over
                                  15,626 SE and test enable pins, against 15 ns
``make pattern-sim``              every unmasked bit of every pattern matched on the delivered
                                  netlist with fill seeds 1 and 2
``make fault-sample``             200 detected faults (156 cell kinds, 23 units) each caught, 25
                                  redundant faults never, 1,231 unused spares open and tied
================================  ===============================================================

Each check was also handed a bad input and failed on it: a misread flop (``SDFHx1_ASAP7_75t_L``
with D and SI swapped), a dead time of 400 ps, one expected bit flipped in pattern 100, and a
detected fault presented as redundant.

Release 1.4 unchanged
---------------------

The run rebuilt release 1.3 to its release note's digests and release 1.4 from it, and release
1.4's final DEF, netlist and GDS equal the 1.4 release note's digests:

=============  ====================================================================
File           SHA-256
=============  ====================================================================
final DEF      ``f9eaa842f7f890e10c49cb8028b30a42bf5acc89c9340c442438b65278664ffa``
final netlist  ``94b6dac47913551c680c5866a9c3927c1e1f6fa4949c2aea5080df8005488fa2``
GDS            ``feb6d643ec07e54b3543fc2ab62e2baf90bfde08370bc3feb13919fbbb5af00a``
=============  ====================================================================

Open items
----------

- Transition faults, the macros' own cells and the pin faults behind the macros are not tested
  by these patterns (Tabora-RCB verification note, section Manufacturing test).
- The AU faults of cause shift-only are detected by the chain test only where a proof over the
  last four shift cycles of the flush shows it; the rest may well be detected, but are not
  counted.
- DRC: release 1.5 changes no layer. The seeded DRC draws on release 1.4's layout went on to seed 48 and were all clean;
  together with the earlier draws they read 260 of the 315 windows and 55 never (run 026
  record, DRC draws), so the whole die was not checked. Their folders went with the machine
  that ran them; drawn again in run 027, the sign-off draw and 24 seeds, all clean, read 242
  windows, which ``runs/drc-windows-1.4.txt`` now records for later draws.
