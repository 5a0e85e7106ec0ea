Release 1.7
===========

A fresh clone of ``76ff525`` with an empty build folder, 8 threads: ``make switch-source``, then
``make signoff-layout RUN=034 SIGNOFF_ARGS=--record`` and ``make signoff-layout GRADE=fast
RUN=034 SIGNOFF_ARGS=--record`` side by side. Both ended without a make error, in 6,763 s and
7,126 s. Each wrote its grade's rows of ``runs/signoff.csv`` (committed as ``a7e9f1d``, where the
metal-only ECO's rows stay release 1.4's). Then, from ``a7e9f1d`` on the same build, ``signoff
run signoff/tabora_rcb.toml --release -j 4`` and the same for the fast grade, side by side.

Sign-off
--------

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS tabora_rcb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Release bars (4,476 s and 4,616 s)::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open in either. Figures (base, fast): setup +27.67 and +10.89 ps, hold +10.54 and
+11.41 ps, power 66.79 and 80.10 mW, static drop 0.61%/0.63% and 0.69%/0.71%, clock slew at TT
35.9 and 35.2 ps, 44,569 and 44,527 cells after synthesis, 61,429 and 63,146 placed, lines and
branches 100%, mutants 86.7% (control 100%) with the four survivors of release 1.0, DRC 0 on the
sampled windows.

Layout
------

The fast grade's final DEF equals run 033's (``cd6f19d5...``). The base grade's is new
(``8d4abfdc...``); the 1.7 release note gives every digest. Both LEFs are byte for byte release
1.6's (``6f7f98c2...``).

Project checks
--------------

All passed on both layouts: the twelve four-state bench runs on the copy and on the routed
netlist, loop report (base setup +39.15 ps SS, hold +12.13 ps FF; fast +19.14 and +13.01 ps),
scan shift, threshold share (SLVT 7.5% and 12.7%), layout report (clk insertion 348.7 and 342.8
ps SS; port hold 24.4 ps at ``scan_in[1]`` and 24.9 ps at ``cfg_wdata[21]``), floorplan check,
views check (332 ports within 0.88 ps and 1.11 ps), and the pattern checks: ATPG (1,351 patterns,
95.821%; 1,249 patterns, 95.001%), its repeat, the tool tests, cell check, scan enable arrival
(latest 498.8 and 441.9 ps), pattern bench and forced faults, each with its demo, and the fast
grade's source demo.

Not run: DRC draws beyond the sign-off's sample. CI from a fresh clone of the documents' commit
was started beside the release bars and had not ended when this record was written.
