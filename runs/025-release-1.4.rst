Release 1.4
===========

``make signoff RUN=025 SIGNOFF_ARGS=--record THREADS=8`` ran in a fresh clone of commit
``0228a16`` with an empty build folder, 39 minutes 34 seconds from synthesis of release 1.3 to
the ECO's last project check. The sources, patches and scripts of ``0228a16`` are those of
``b2f3350``, which run 024 built; the commits between them changed documents and the run table
only. The run rebuilt release 1.3, found it equal to the 1.3 release note's digests, made the
metal-only ECO and signed off both configurations. Every file that the 1.4 release note gives a
digest for came out byte for byte as in run 024, and ``runs/signoff.csv`` was rewritten with
the same rows.

A first attempt, from a clone in a folder that had no locked limits beside it, was stopped after
release 1.3's sign-off, because its lock item was not applicable there (``28 passed; not
applicable: lock, ...``). It is not counted; run 025 is the second clone.

::

  SIGNOFF PASS tabora_rcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  match    def      build/flow/pnr/final.def 1f24a1f44d2e04046fe919ae73920e4822ac51592debe568509f76ce5f815ee4
  match    netlist  build/flow/pnr/final.v 87a408b4fb9af808b7a7a27c7584490f80d18db4b31ff0a10a7ea80819b8781b
  match    gds      build/flow/views/tabora_rcb.gds b89da63ca79f94e2b3506cb6b1acf78d9d02dfb485e3a1906d78191425bbb5dc
  base check: the rebuilt base is the delivered one
  splice_routes: 31 nets spliced into build/switch/flow/pnr/switch_route.def
  PASS  frozen       15 of 15 items passed
        note: clock_tree: frozen.except allows 1 changes
  PASS  slack        42 of 42 items passed
        setup/func/SS 0.028133 ns (at least 0), u_regport.address_q[4]$_DFF_P_/QN
          to u_table.access_rdata[0]$_DFF_P_/D
        hold/func/FF 0.010361 ns (at least 0), u_acc0.g_bank[1].command_data[16]$_DFF_P_/QN
          to u_acc0.g_bank[1].first_data[20]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed
        drop/VDD 0.50071 % (at most 3), 3.5 mV at u_acc1.u_bank3.u_mem (335.134, 23.328)
  PASS  drc          3 of 3 items passed
        deck: ran 258 rules; 0 violations, 51,084 stock markers not judged (63 of 315 windows)
  PASS  goals        9 of 9 items passed
        power_mw 66.482 (at most 80); cells added, removed, resized, moved 0 (at most 0);
        nets_rerouted 31 (at most 31)
  PASS  faults       7 of 7 items passed
  SIGNOFF PASS tabora_rcb_switch: 30 passed; not applicable: antenna, rebuilt, levels, record

The item lines are read from the sign-off's report of that run (``report.json``), shortened.

Delivered files
---------------

=============  ====================================================================
File           SHA-256, run 025 (equal to run 024)
=============  ====================================================================
final DEF      ``f9eaa842f7f890e10c49cb8028b30a42bf5acc89c9340c442438b65278664ffa``
final netlist  ``94b6dac47913551c680c5866a9c3927c1e1f6fa4949c2aea5080df8005488fa2``
GDS            ``feb6d643ec07e54b3543fc2ab62e2baf90bfde08370bc3feb13919fbbb5af00a``
LEF            ``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``
=============  ====================================================================

The LEF is byte for byte release 1.3's, rebuilt in the same run. The layout pictures in
``doc/`` (``layout.png``, ``layout_switch.png``, ``layout_switch_closeup.png``) came out byte for
byte as committed.

Release bars
------------

::

  $ signoff run signoff/tabora_rcb.toml --release -j 7 --out build/release/tabora_rcb
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

  $ signoff run signoff/tabora_rcb_switch.toml --release -j 7 --out build/release/tabora_rcb_switch
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       7 of 7 items passed, 124 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS tabora_rcb_switch: 31 passed; not applicable: antenna, rebuilt, levels

The two ran side by side on the same build, 23 minutes 35 seconds and 24 minutes 10 seconds,
with nothing open, and each record check compared every figure with the rows that the first run
had just written.

Project checks
--------------

All passed on run 025's ECO layout, with the same figures as run 024: the four-state runs on the
patched RTL and on the ECO netlist (twelve bench runs each); the loop report at both corners,
5,896 paths each, 0 exceptions covering the loop, 92 spare registers apart and none at a path's
end; scan shift of all eight chains, 15,350 chained flops with ``spare_29_sdfh_1`` in chain 6 and
91 spare flops left apart; the threshold share; the layout report; the floorplan and chain check
with the 11 used spares listed; the views check; and the demonstrations that the build stops on a
base DEF with one byte changed, on a tapped net on a held layer, and on wiring of unchanged
nets. Release 1.3's own checks passed on its layout in the same run.

Two figures were read again from this run's files: ``scripts/power_by_unit.py`` on both
sign-off power reports gave every unit equal to run 023's to 0.01 mW for both releases (66.48
mW in all; the spare cells 0.63 uW in release 1.3 and 2.12 uW in release 1.4, of it 0.63 uW
leakage), and ``scripts/compare_views.py`` on the two views checks gave the port-group table of
the Tabora-RCB integration notes figure for figure.

CI
--

``.ci/run`` passed at ``0228a16`` in a fresh clone with no HOME and an empty build folder, 9
minutes 43 seconds, ``ci: 6 passed, 0 failed``, the pilot check switch's copy among them
(its model, cases and the sign-off command's CI groups on ``signoff/tabora_rcb_switch.toml``).

DRC draws
---------

The sign-off's own draw in run 025 read 63 of the 315 windows of 10 um and was clean (0
violations, 51,084 stock markers not judged). Twenty-five seeded draws followed, ``signoff run
signoff/tabora_rcb_switch.toml --only drc --seed N -j 7`` for N = 1 to 24 and 26, each with its
own ``--out`` under ``build/signoff-drc``, 6 to 23 minutes each with two or three side by side.
They ran on a second build of the same commit, the clone that was stopped after release 1.3's
sign-off, whose ECO final DEF has release 1.4's digest; ``scripts/drc_windows.py`` checks that
each draw read that layout. All were clean, with 48,036 to 51,516 stock markers each. A draw of
seed 28 was stopped before it finished and is not counted; seed 25 was not run.

Seeds 1 to 4 read the same 170 windows as in run 024, so the draws repeat. Seed 5 was the first
to read x5 y6 (``_016985_``, ``net1831``) and seed 17 the first to read x1 y6
(``clknet_leaf_43_clk``). With the draws copied into the release build, ``make drc-windows``
passed there:

::

  windows read: 242 of 315
  listed objects: 42, read 42, partly read 0, never read 0
  windows holding a listed object: 14, of them never read: 0
  every listed object lies in windows that were read

Each further seed added fewer new windows (none to five after seed 10), and 73 windows were
never read by any draw, so the whole die was not checked. The ECO's router session reported no
violation on the changed nets.

Not checked
-----------

Scan capture and ATPG were not run. The DRC read samples of the die, not all of it. The macros'
timing views are typical only. The worst setup path of the block is the new ``CHECKS`` read path
into read data bit 0 (+28.1 ps at sign-off, +13.6 ps on the flow's extraction), as in run 024.
