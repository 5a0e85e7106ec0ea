Release 1.5, repeated with its release bars
===========================================

Run 026's machine was replaced while its two ``signoff run --release`` runs were going, so they
ended unfinished and with its build folder gone. Run 027 repeated the whole release run on the
new machine: ``make signoff RUN=027 SIGNOFF_ARGS=--record THREADS=8`` in a fresh clone of the
release commit ``0fd6623`` with an empty build folder, then ``signoff run --release`` on both
configurations on that build.

The make run took 113 minutes 49 seconds, against run 026's 63 minutes 34 seconds, because
seeded DRC draws ran beside it from the time the ECO layout was written (below). It ended
without a make error.

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  match    def      build/flow/pnr/final.def 1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4
  match    netlist  build/flow/pnr/final.v 87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b
  match    gds      build/flow/views/tabora_rcb.gds b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc
  base check: the rebuilt base is the delivered one
  PASS  frozen       15 of 15 items passed, 514 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       7 of 7 items passed, 218 s
  SIGNOFF PASS tabora_rcb_switch: 30 passed; not applicable: antenna, rebuilt, levels, record
  figures: ... power_mw=66.482 period_ns=0.8138 setup_slack_ns=0.028133 hold_slack_ns=0.010361

Release 1.4's final DEF (``f9eaa842...``), netlist (``94b6dac4...``), GDS (``feb6d643...``) and
LEF (``6f7f98c2...``) came out with the 1.4 release note's digests, and ``runs/signoff.csv`` was
rewritten unchanged (the clone's tree stayed clean). The ATPG gave the same classes, coverage
and patterns as run 026: 95.744% internal test coverage (96.138% collapsed), 1,247 patterns,
``patterns.txt`` ``7b1eb140...62511`` and ``tabora_rcb.stil`` ``7f17eb5d...1fda7``, and
``make atpg-repeat`` wrote the same patterns again. It took 319.6 s of wall time and 1,339.2 s
of CPU time on its 8 threads, twice run 026's, with the DRC draws on the other cores; the
patterns depend on the seed, the budget and the thread count, not on time.

::

  dft-tests       74 passed in 68.42s
  cell-check      kinds failed: 0 of 241
  scan-enable     latest scan_en arrival 501.6 ps; pins missing the dead time 0
  pattern-sim     pattern runs 16, failed 0, 37756678 bits compared
  fault-sample    fault sample: 200 of 444751 detected (DS and DI) over 156 cell kinds and 23 units,
                  25 of 23325 redundant or blocked (UR and UB)
                  unused spares checked: 1231, problems 0
                  fault forcing passed with 0 failures in 1112.3 s

Every demo failed on its bad input as in run 026, the fault sample's on ``rebuffer397/A`` stuck
at 0 presented as redundant (526 misses).

Release bars
------------

::

  $ signoff run signoff/tabora_rcb.toml --release -j 6 --out build/release/tabora_rcb
  PASS  faults       7 of 7 items passed, 549 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  $ signoff run signoff/tabora_rcb_switch.toml --release -j 6 --out build/release/tabora_rcb_switch
  PASS  frozen       15 of 15 items passed, 371 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       7 of 7 items passed, 584 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb_switch: 31 passed; not applicable: antenna, rebuilt, levels

The two ran side by side on the same build, 53 minutes 11 seconds and 55 minutes 10 seconds,
with nothing open; each record check compared every figure with the rows of ``runs/signoff.csv``.
The mutant check passed with the four survivors that the verification note lists since release
1.0.

DRC draws
---------

The folders of run 026's seeded draws went with the old machine, and only their counts were
written down, so the draws on release 1.4's layout began again from seed 1 in this run's build,
at a low priority beside it (``signoff run signoff/tabora_rcb_switch.toml --only drc --seed N
-j 4``, each with its own ``--out`` under ``build/signoff-drc``). From here on ``make drc-windows
ECO=switch DRC_RECORD=FILE`` writes which windows were read, so that later draws can be counted
against that record (``DRC_EARLIER``) when the folders are gone. Three draws ran at a time
(4 threads each, 19 to 34 minutes a draw, longer while the release run went beside them), and
the draws were stopped when the time set aside for them ended.

Seeds 1 to 11, 17 to 24 and 33 to 37 finished, all clean (``PASS drc 3 of 3``); seeds 12, 25
and 38 were stopped unfinished and are not counted. ``make drc-windows ECO=switch
DRC_RECORD=runs/drc-windows-1.4.txt`` over the sign-off draw and these 24 seeds, in seed order,
passed and wrote the record that is committed beside this file:

=====  ======================================  =================
Seeds  Windows new, per seed                   Read so far
=====  ======================================  =================
1-4    32, 34, 24, 17                          170
5-11   10, 6, 9, 4, 8, 6, 3                    216
17-24  2, 5, 5, 2, 1, 1, 3, 1                  236
33-37  3, 0, 0, 3, 0                           242
=====  ======================================  =================

242 of the 315 windows are read and 73 never; every window that holds a rerouted net or a used
spare is among the read ones. Seeds 1 to 4 read 170 windows, as they did in run 024 before the
machine was replaced, so the draws repeat. Run 026's record counted 260 read with seeds 1 to 46
and 48, which these draws have not yet reached again; seeds 12 to 16, 25 to 32 and 38 onward
remain to be drawn on this record.
