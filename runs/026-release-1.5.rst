Release 1.5
===========

``make signoff RUN=026 SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of commit
``0fd6623`` with an empty build folder, 63 minutes 34 seconds from synthesis of release 1.3 to the last check
of the patterns. It rebuilt release 1.3 to its release note's digests, made release 1.4's
metal-only ECO on it, signed off both, and then ran the ATPG and every check of the patterns on
release 1.4's netlist. A first clone of ``5ff69dc`` was stopped after thirteen minutes, when CI
at that commit failed on the bench case comparison (the new ``tests/cases/dft`` folder), and is
not counted. The two ``signoff run --release`` runs on this build were cut off when the
machine was replaced, and the build folder went with it; run 027 repeated the whole run from
the same commit and passed them.

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  match    def      build/flow/pnr/final.def 1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4
  match    netlist  build/flow/pnr/final.v 87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b
  match    gds      build/flow/views/tabora_rcb.gds b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc
  base check: the rebuilt base is the delivered one
  PASS  frozen       15 of 15 items passed
  PASS  goals        9 of 9 items passed
  PASS  faults       7 of 7 items passed
  SIGNOFF PASS tabora_rcb_switch: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: ... power_mw=66.482 period_ns=0.8138 setup_slack_ns=0.028133 hold_slack_ns=0.010361

Release 1.4's final DEF, netlist, GDS and LEF came out with the 1.4 release note's digests
(DEF ``f9eaa842...``, netlist ``94b6dac4...``, GDS ``feb6d643...``, LEF
``6f7f98c2...``), and ``runs/signoff.csv`` was rewritten unchanged. Setup +28.1 ps, hold +10.4 ps
and 66.48 mW repeat run 025, so the patterns are for the delivered layout.

ATPG
----

The test model of release 1.4's netlist has 75,431 gates (59,801 cell outputs, 15,350 capture
gates, 276 clock-gate enables and 4 settled reset-synchronizer flops), 16,221 sources and
16,327 observe points, and 495,486 pin faults, 368,146 after collapsing.

=================================  ===========  ===========
Class (internal patterns)          Uncollapsed  Collapsed
=================================  ===========  ===========
DT, by a pattern (DS)              311,481      221,299
DT, by the chain test (DI)         133,270      104,492
UD, unused (UU)                    7,582        5,946
UD, tied (UT)                      58           33
UD, redundant (UR)                 23,325       23,288
AU                                 19,769       13,087
ND, SAT budget spent (AB)          1            1
test coverage                      95.744%      96.138%
fault coverage                     89.761%      88.495%
test coverage, ports accessible    96.845%      96.613%
=================================  ===========  ===========

=================  ======  ======================================================
AU or ND cause     Faults  Largest cell kinds
=================  ======  ======================================================
shift-only         8,956   SDFHx1_R 7,105, BUFx6f_R 324, INVx8_R 144
input-port         5,113   BUFx2_R 2,518, BUFx4_R 790, INVx1_R 758
macro-input        2,770   BUFx2_R 1,416, BUFx4_R 788, INVx1_R 408
macro              2,567   AO21x1_R 2,012, SDFHx1_R 327, AND3x1_R 34
gate-test-enable   267     ICGx8DC_L 94, ICGx2_L 52, ICGx3_L 39
macro-clock        88      ICGx2_R 44, BUFx4_L 44
non-scan-clock     8       DFFASRHQNx1_R 6, DFFASRHQNx1_L 2
ND internal        1       OR3x1_SL 1
=================  ======  ======================================================

1,247 patterns (1,236 on ``clk``, 11 on ``cfg_clk``) after the chain test, from 1,278 kept
random patterns and 2,428 SAT patterns whose cubes merged into 281, in 168.1 s of wall time and
673.2 s of CPU time on 8 threads (seed 1, 10,000 conflicts a call). 22,949 pin faults on cells
whose inputs synthesis joined to one net were proven redundant from the cell function alone,
without a SAT call. The chain test proof showed 7,978 of 16,121 collapsed scan enable faults
detected. ``patterns.txt`` has the digest ``7b1eb140...62511`` and ``tabora_rcb.stil``
``7f17eb5d...1fda7``; ``make atpg-repeat`` wrote the same patterns again.

How the classes were set
------------------------

The first full run on release 1.4 counted every stuck-inactive scan enable as detected by the
chain test and reached 97.73%. The bench's fault sample then forced
``u_table.g_row[24].g_used.u_ref_gate``'s test enable stuck at 0 and the chain test passed,
because that gate's functional enable stayed high through the flush. A clock gate's test enable
stuck inactive shows only in a shift cycle in which its functional enable is low, which the
chain test need not give, so those 267 faults became AU. A small case of the bench also showed
that a scan flop's SE stuck inactive escapes where D carries the chain data. The ATPG now proves
each such fault from the flush: in the last four shift cycles, with every cell from the first
affected flop of its chain on unknown, D must differ from the chain data at a cell that then
shifts normally to ``scan_out``. 7,978 of 16,121 were shown, and the rest became AU
(shift-only), which took internal test coverage from 97.67% to 95.74%. A probe outside the make
targets then forced 200 of the shown faults, drawn over 8 cell kinds and 20 units, in the bench's
chain test, and each made it miss.

============================  ==========  ==========  ==========
                              First run   Test enable  Chain test
                                          AU          proof
============================  ==========  ==========  ==========
DI                            142,493     142,226     133,270
AU                            10,546      10,813      19,769
internal test coverage        97.729%     97.672%     95.744%
patterns (digest unchanged)   1,247       1,247       1,247
============================  ==========  ==========  ==========

Checks of the patterns
----------------------

::

  atpg-repeat     7b1eb140...62511  patterns.txt
                  7b1eb140...62511  repeat/patterns.txt
  dft-tests       74 passed in 30.69s
  cell-check      kinds failed: 0 of 241
  scan-enable     latest scan_en arrival 501.6 ps; pins missing the dead time 0
  pattern-sim     pattern runs 16, failed 0, 37756678 bits compared
  fault-sample    fault sample: 200 of 444751 detected (DS and DI) over 156 cell kinds and 23 units,
                  25 of 23325 redundant or blocked (UR and UB)
                  unused spares checked: 1231, problems 0
                  fault forcing passed with 0 failures in 715.0 s

The detected sample held 156 faults found by a pattern and 44 by the chain test (14 flop clock
pins, 11 SI pins, 9 clock gate outputs, 5 QN outputs, 3 clock buffer pins, a scan path hold buffer and one
SE pin).

Each check's bad input failed as it must: the cell check failed ``SDFHx1_ASAP7_75t_L`` alone with D and SI read swapped, the
scan enable report found 6 pins missing a 400 ps dead time, the pattern run missed the one bit
flipped in pattern 100 (``pattern_100_seed1: miss (15002 bits compared, 1 misses)``), and the
fault sample failed on ``rebuffer397/A`` stuck at 0 presented as redundant (526 misses).

CI at ``0fd6623``, from a fresh clone with no HOME, passed (``ci: 8 passed, 0 failed``, 18
minutes beside the release run). Its ATPG on the placed netlist of release 1.3 gave 96.316%
internal test coverage with 1,242 patterns in 150 s.

DRC draws
---------

Seeded DRC draws on release 1.4's layout (``signoff run signoff/tabora_rcb_switch.toml --only drc
--seed N -j 4``, each with its own ``--out`` under ``build/signoff-drc``) went on beside the work,
at a low priority, from seed 25 to seed 48. Every draw passed (``PASS drc 3 of 3``). Seed 47 was
ended by a stray stop of sign-off runs while the first release clone was being stopped, and is
not counted. With the sign-off draw of run 025 and seeds 1 to 46 and 48, 260 of the 315 windows
have been read and 55 never; ``make drc-windows ECO=switch`` still passes. New windows per seed
kept falling but never stopped: seeds 39 to 41 added none, seeds 42 to 48 added 0 to 2 each. So
neither end of the rule (every window read, or ten seeds in a row with none new) was reached,
and the whole die was not checked.

=====  ==========================  =================
Seeds  Windows new, per seed       Read so far
=====  ==========================  =================
25-30  2, 2, 0, 2, 0, 1            247
31-38  1, 2, 1, 0, 0, 2, 0, 1      254
39-48  0, 0, 0, 1, 1, 1, 2, 0, 1   260 (47 not counted)
=====  ==========================  =================

What was not run
----------------

- The patterns were simulated zero-delay with race-free cell models; no simulation with the
  layout's delays was run.
- No ports-mode patterns were written; the ports count rests on SAT tests that the ATPG's own
  fault simulation confirmed.
- The 200-fault probe of the chain test proof is not a make target.
