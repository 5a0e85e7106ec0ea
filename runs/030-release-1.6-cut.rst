First release run of 1.6, cut off in the fast grade's sign-off
==============================================================

Run 030 was the first release run for release 1.6: ``make signoff RUN=030
SIGNOFF_ARGS=--record`` (8 threads) in a fresh clone of ``c0f99e3`` with an empty build folder,
which signs off release 1.3, then release 1.4 with release 1.5's patterns, then the 1474.56 MHz
grade, each followed by the project's checks of its layout. Seeded DRC draws on the fast
grade's layout ran beside it in another build folder (below). The make run took 174 minutes 40
seconds and ended with make error 2: the fast grade's sign-off process was killed.

Releases 1.3 to 1.5
-------------------

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  match    def      build/flow/pnr/final.def 1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4
  match    netlist  build/flow/pnr/final.v 87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b
  match    gds      build/flow/views/tabora_rcb.gds b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc
  base check: the rebuilt base is the delivered one
  SIGNOFF PASS tabora_rcb_switch: 30 passed; not applicable: antenna, rebuilt, levels, record

Release 1.3 and release 1.4 came out with their release notes' digests, and the ATPG on release
1.4 gave release 1.5's classes and coverage (95.744% internal, 96.138% collapsed). Every project
check and every pattern check passed on both layouts, and each demo failed on its bad input.
``signoff run --release`` then passed on both configurations on the same build, with nothing
open, 68 and 70 minutes side by side at ``-j 4``:

::

  PASS  faults       7 of 7 items passed, 476 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  frozen       15 of 15 items passed, 328 s
  PASS  faults       7 of 7 items passed, 497 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb_switch: 31 passed; not applicable: antenna, rebuilt, levels

The fast grade
--------------

The grade's flow wrote run 029's final DEF (``292b3a13...``), netlist (``db9f17fe...``) and GDS
(``b98b45ea...``) byte for byte. Its sign-off on ``signoff/tabora_rcb_fast.toml`` had passed
lock, size, placement, design, structure, grid, bench, coverage, equiv, macros, crossings and rtl
when the process was killed (``Killed`` in the log, 395 s in), most likely for memory: a seeded
DRC draw on the same layout was running beside it. So no row of the grade was written to
``runs/signoff.csv`` and no release bars ran on it. The project's checks of the grade then all
ran and passed: the four-state runs on its copy and routed netlist, loop report, scan shift,
threshold share, layout report, floorplan check, views check, the source step's demo, and every
pattern check (95.945% internal test coverage, 1,293 patterns, fault forcing with no failure in
1,214 s; the fault sample's demo failed on ``_050671_/Y`` stuck at 0 presented as redundant).

Run 031 repeats the release run alone on the machine.

DRC draws on the fast layout
----------------------------

Seeded draws ran one at a time at a low priority in the working tree's build, on run 029's
layout, which is the one that run 030 rebuilt (``signoff run signoff/tabora_rcb_fast.toml --only
drc --seed N -j 4``, each with its own ``--out`` under ``build/fast/signoff-drc``), 16 to 33
minutes a draw. Seeds 1 to 10 finished, all clean (``PASS drc 3 of 3``). ``make drc-windows
GRADE=fast DRC_RECORD=runs/drc-windows-1.6.txt`` over run 029's sign-off draw and these ten
seeds passed and wrote a record of the windows read (``make drc-windows`` takes the folders in
name order, so seed 10 comes second):

=====  ======================================  =================
Seeds  Windows new, per seed                   Read so far
=====  ======================================  =================
none   63 (the sign-off draw)                  63
1, 10  34, 32                                  129
2-5    24, 16, 9, 8                            186
6-9    6, 4, 8, 7                              211
=====  ======================================  =================

211 of the 315 windows were read and 104 never; run 031's record gives the tally with the seeds
drawn after, which wrote the committed record again. The tally lists no nets or spares, since the fast
grade is a new layout of its own and every window counts alike.
