Register port mend: first layouts of both grades
================================================

The register port's handshake was mended for a core reset during a register access (release
1.7, specification section Release 1.7). The change is in ``rtl/``, so release 1.3's layout no
longer rebuilds to its digests, and both grades were laid out again from the patched copy of the
sources (``c9fce6c``). Run 033 took the two new layouts through the sign-off in three rounds, each
on the working tree of the commit named, 8 threads. It decided the flow changes that release 1.7
keeps, and was not recorded.

Round a: first layouts (``c9fce6c``)
------------------------------------

``signoff run --only slack,electrical`` on both grades::

  fail hold/shift/SS: -0.19784 ns (at least 0), u_regport.core_request_q$_DFF_P_/QN to
    u_regport.u_request_sync.first_stage$_SDFF_PP0_/D; 1 of 31661 endpoints miss
  fail setup/func/SS: -0.001412 ns (at least 0), m_axis_tready to u_out.occupancy[18]$_SDFFE_PP0P_/D;
    3 of 31693 endpoints miss                                                  (fast grade)

- The shift constraints still named ``u_regport.request_q`` as the request's source, so the
  new source ``core_request_q`` had no hold exception in ``shift``. Fixed in ``constraints/
  shift.sdc`` with the functional ones (``c9fce6c``); the layout reads only ``func``.
- In the fast grade the routed repair inserted 2,047 hold buffers and left setup at +1.6 ps on
  the flow's extraction, on ``m_axis_tready``'s paths to the output buffer's enables and
  occupancy, which sign-off read 3 ps slower. The repair now keeps ``eco_setup_margin`` (8 ps in
  the fast grade, 0 in the base grade) for both passes (``5e8322d``): +17.2 ps on the flow's
  extraction, +14.8 ps at sign-off.

Round b: the review's case H-1 (``600e31f``)
--------------------------------------------

The design review of the mended handshake (design review, case H-1) showed three flops sampling
the core reset's asynchronous assertion on one ``cfg_clk`` edge. ``cfg_ack_q`` now samples it
alone, the core's request follows ``cfg_ack_q``, and the core side of the handshake waits for the
register port's side to leave the reset. Both layouts were built again: setup +35.2 and +10.9
ps, hold +10.3 and +11.4 ps at sign-off. The whole sign-off then passed on the fast grade but for
``record``, whose rows are release 1.6's. Two project checks failed:

- ``make layout-report``: ``clk insertion delay 412.4 ps (limit 400 ps)`` in the base grade.
  The tree builder had made ten levels of 2,282 buffers whose leaves drove 7.8 registers on
  average against 24 allowed, at 45 ps of slew against the 50 ps aimed at. The 20 um cluster
  diameter bound them. A trial of the tree stage alone on the same placement with
  ``-no_timing`` still gave 393 to 414 ps, and one at 30 um gave seven levels and 318 to 343 ps.
- ``make views-check`` on both grades: ``FAIL rst_n setup rise: 248.24 ps through the model,
  456.28 ps in the block``. The hand-off constraints took the clk synchronizer's insertion off
  the 500 ps bound of every path from ``rst_n``, also those to ``u_core_reset_cfg`` on
  ``cfg_clk``.

Round c: tree and hand-off bounds (``735bdca``, ``76ff525``)
------------------------------------------------------------

The base grade's tree takes clusters of up to 30 um, the fast grade keeps 20 um, and a reset with
synchronizers on two clocks gets one hand-off bound for each clock (``735bdca``). The fast grade's
layout did not change from round b. ``make scan-enable-report-demo`` then failed on the base
grade's new layout, because its bad input's dead time was a fixed figure that the new tree's
``scan_en`` arrival met; the demo now takes its bad dead time from the layout's own report, 50 ps
short of the worst pin (``76ff525``), and fails as it must.

=====================================  ============  ============  ============  ============
Figure                                 Base, a       Base, b       Base, c       Fast, b and c
=====================================  ============  ============  ============  ============
setup slack, SS (sign-off)             +38.2 ps      +35.2 ps      +27.7 ps      +10.9 ps
hold slack, FF (sign-off)              -197.8 ps     +10.3 ps      +10.5 ps      +11.4 ps
                                       (shift)
clk insertion, SS (layout report)      not run       412.4 ps      348.7 ps      342.8 ps
tree levels and buffers                not read      10, 2,282     7, 1,512      8, 1,857
views check                            not run       fail          pass          pass
=====================================  ============  ============  ============  ============

On round c's layouts the whole sign-off passed on both grades but for ``record``, whose rows were
release 1.6's, and every project check passed. Base grade: power 66.79 mW, static drop 0.61%
(VDD) and 0.63% (VSS), clock slew 35.9 ps at TT, 44,569 cells after synthesis and 61,429
placed, 58.5% utilization, port hold 24.4 ps in the layout report, 1,351 patterns at 95.821%
internal test coverage. Fast grade: power 80.10 mW, drop 0.69% and 0.71%, slew 35.2 ps, 44,527
and 63,146 cells; its pattern checks were not run on this layout here. Run 034 repeated both
from a clean checkout of ``76ff525``.

Not run here: the release bars, and DRC beyond the sign-off's sample.
