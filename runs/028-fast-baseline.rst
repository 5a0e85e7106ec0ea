Fast grade baseline
===================

The 1474.56 MHz grade's plan asks first for a baseline: release 1.4's function synthesized and
placed at 678.168 ps with the base grade's flow unchanged, its setup slack sorted by unit and
path class, and the clock's insertion with its derated share, to size each fix before any is
made. Run 028 is that baseline, at commit ``ddbae1d`` in a worktree with an empty build folder:
``make build/fast/flow/stamps/final GRADE=fast``, ``make views GRADE=fast RUN=028`` and
``signoff run signoff/tabora_rcb_fast.toml --only lock,slack,electrical,power`` (8 threads
throughout). At that commit the grade's settings name only its functional constraints, so the
flow, its settings and the spare groups are the base grade's; the grade's copy of the sources
is release 1.4's patched copy with no diff. The layout was built twice, once with the flow at
4 threads and once at 8, and both gave the final DEF
``ed36b7291f61cf98573e442de37607bfcd40d4e0a6db3cd137eafce07114d51f`` and the same sign-off
figures.

Synthesis at 678.168 ps gave 45,744 cells, 15,354 of them registers, and estimated the clock
missed by 88 ps, its latest path from the core reset synchronizer to ``s_axis_tready`` (an
estimate by ideal clock and fan-out wires).

Slack by class
--------------

``make endpoint-classes GRADE=fast`` (``scripts/endpoint_classes.tcl``) sorts every ``clk``
endpoint's worst setup path at the slow corner into the plan's classes by its end and start
points, with the layout constraints (``scan_en`` free). Before any repair, the grid stage was
placed again as the global placement stage places it and timed with an ideal clock and
placement parasitics:

============  ============  =========  =======  ========  ==========================================
Class         Unit          Endpoints  Failing  Worst ps  Worst path
============  ============  =========  =======  ========  ==========================================
other         ``u_drift``   1,840      4        -332.8    ``g_case[8].context_q[0]`` to
                                                          ``distance_9[1]``
ramp          ``u_phasor``  3,076      6        -21.2     ``delta_1[3]`` to ``phase_index_2[11]``
cordic        ``u_drift``   737        1        -5.7      ``g_cordic[5].y_q[17]`` to
                                                          ``g_cordic[6].y_q[15]``
output        ``u_out``     6,054      1        -4.1      ``read_select[4]`` to
                                                          ``m_axis_tdata[101]``
other         ``u_acc1``    818        0        +4.2      ``add_product_i[9]`` to ``sum_i[31]``
loop          ``u_corr``    3,944      0        +8.8      ``u_cmul`` product to ``sum_i[19]``
products      ``u_cmul``    1,826      0        +14.9     ``sum_2[8]`` to ``product_q[18]``
ports         ``u_out``     102        0        +31.4     ``m_axis_tready`` to ``occupancy[0]``
checks        ``u_table``   90         0        +56.3     register port address to
                                                          ``access_rdata[6]`` (the ``CHECKS`` read)
stream        top           2          0        +85.2     core reset synchronizer to
                                                          ``s_axis_tready``
bank          ``u_acc1``    2,640      0        +85.4     bank command word to ``from_command``
============  ============  =========  =======  ========  ==========================================

Twelve endpoints failed, in the ramp (6), the CORDIC stages (1), the output buffer (1) and four
in ``u_drift``'s distance logic, whose worst path the global placement stage's own repair took to
+19.6 ps (``u_drift``'s other paths after that stage). The plan's figures, scaled from the base grade's slacks
(the CORDIC about 103 ps short, the products 93 ps, the loop 78 ps, ``s_axis_tready`` 37 ps),
were far above these: synthesis at the new period maps the arithmetic faster, and the base
grade's slacks were of a netlist mapped against 813.8 ps with RVT first.

After the flow's own repair at each stage, every class had slack:

===============================  =======  =======  ========  =======  =======  =======  =======
Worst ps by class                cordic   loop     products  ramp     output   stream   checks
===============================  =======  =======  ========  =======  =======  =======  =======
global placement, repaired       +15.5    +25.4    +17.6     +17.8    +67.4    +83.7    +43.6
clock tree, repaired             +17.4    +17.2    +14.3     +19.0    +7.8     +42.2    +52.5
global route, repaired           +15.3    +14.3    +18.2     +14.5    +31.2    +64.9    +37.7
final, flow's extraction         +17.7    +18.3    +22.5     +18.8    +123.6   +76.3    +56.7
===============================  =======  =======  ========  =======  =======  =======  =======

The stream ports' other paths (``ports`` in the reports, ``build/fast/flow/reports/classes_*.rpt``)
had +11.2 ps at the final stage, from ``m_axis_tready`` into the output buffer's registers. The
repair swapped thresholds first: 15,639 of the
23,292 cells that the clock tree stage's repair resized changed only their threshold.

==================================  ===================================
Flow's worst slack, ps              Run 028
==================================  ===================================
setup, global placement (SS)        +15.5
setup, detailed placement (SS)      +2.5 (within 5% of the period)
setup, clock tree (SS)              -40.6 after the tree, +3.9 repaired
setup, global route (SS)            +3.8 before repair, +14.1 after
setup, final (SS)                   +14.4
hold, final (FF)                    +11.7
detailed route violations           0 after the ECO stage's route
==================================  ===================================

Clock
-----

The tree's mean insertion of ``clk`` at the slow corner was 337.3 ps over 15,630 clock pins
(release 1.4: 298.8 ps at the reference register), so the 5% derates could take about 33.7 ps
(10% of it) from a path whose launch and capture share none of the tree. ``make layout-report
GRADE=fast`` on the same layout read an insertion of 338.3 ps at the slow corner (202.7 ps at
the fast one), a utilization of 59.0% (17,098 um2 of cells and macros), and a port hold margin of
24.3 ps at ``cfg_wdata[6]``.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  figures: power_mw=79.478 period_ns=0.67817 setup_slack_ns=0.011852 hold_slack_ns=0.010906

Setup +11.9 ps at SS, hold +10.9 ps at FF (+18.9 ps at TT, +30.2 ps at SS). Power on the
workload 79.48 mW, with the macros counted at 6.0 and 1.2 mW (62.44 mW with their timing views),
leakage 1.383 mW (release 1.4: 1.329 mW). SLVT 9.3% of 61,497 cells, 9.5% of the logic cells.

Decision
--------

Every class closed with the base grade's flow, at 9.3% SLVT against the 35% budget and 79.5 mW
against 96 mW, so no RTL diff, placement change or tree change was made, and the fixes that the
plan listed (CORDIC candidates, product compression, a register at ``s_axis_tready``) were not
built. The grade's copy stays release 1.4's patched copy. The one flow setting that the grade
then changed is its spare groups, which must hold cells of the fastest threshold that the logic
uses (run 029). The margins are thin: +11.9 ps setup and +10.9 ps hold at sign-off.

Not run here: the function, logic, layout and deck checks of sign-off, the project's checks and
the ATPG, all of which run 029 ran on the grade's layout with its spares.
