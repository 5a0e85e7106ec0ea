Tabora-RCB 1.7 release note
===========================

Release 1.7 mends the register port's handshake under a core reset
(specification, section Release 1.7): an access whose ``cfg_ack`` had not yet
risen when ``rst_n`` fell is performed after the reset and only then
acknowledged, one whose ``cfg_ack`` rose before is never performed again, and
``cfg_rdata`` is loaded only from read data that no longer changes. The
change is in ``rtl/``, so both grades are new base layouts, every mask new,
with release 1.4's function, ports, register map, outline, pins and pin order.

It was signed off in run 034: in a fresh clone of ``76ff525`` with an empty
build folder, ``make signoff-layout RUN=034 SIGNOFF_ARGS=--record`` and the
same with ``GRADE=fast`` gave SIGNOFF PASS on ``signoff/tabora_rcb.toml`` and
``signoff/tabora_rcb_fast.toml``, and every project check passed on each
layout, the ATPG and pattern checks among them. ``signoff run --release``
then passed on both, with nothing open, from ``a7e9f1d`` (``76ff525`` with
the rows that run 034 recorded).

Targets and results
-------------------

All figures are from run 034; release 1.4's from run 025 and release 1.6's
from run 031.

====================================  ==============  ==============  ==============  ==============
Figure                                Release 1.4     Release 1.7     Release 1.6     Release 1.7
                                      1228.8 MHz      1228.8 MHz      1474.56 MHz     1474.56 MHz
====================================  ==============  ==============  ==============  ==============
setup slack, SS (sign-off)            +28.1 ps        +27.7 ps        +5.5 ps         +10.9 ps
hold slack, FF (sign-off)             +10.4 ps        +10.5 ps        +10.2 ps        +11.4 ps
port hold, FF (layout report)         +17.2 ps        +24.4 ps        +24.2 ps        +24.9 ps
loop setup (SS) and hold (FF)         +53.1, +13.1    +39.2, +12.1    +6.6, +12.7     +19.1, +13.0
clk insertion, SS (layout report)                     348.7 ps                        342.8 ps
power on the workload                 66.48 mW        66.79 mW        79.54 mW        80.10 mW
leakage                               1.33 mW         1.36 mW         1.39 mW         1.41 mW
static drop, VDD and VSS              0.50%, 0.48%    0.61%, 0.63%    0.60%, 0.61%    0.69%, 0.71%
SLVT share of all cells               3.3%            7.5%            10.6%           12.7%
clock slew, TT                        35.8 ps         35.9 ps         36.7 ps         35.2 ps
cells after synthesis, placed         45,881          44,569, 61,429  45,734, 61,872  44,527, 63,146
lines, branches, mutants (control)                    100%, 100%,                     100%, 100%,
                                                      86.7% (100%)                    86.7% (100%)
internal test coverage                95.74%          95.82%          95.95%          95.00%
patterns, test time at 100 MHz        1,247, 27.3 ms  1,351, 29.6 ms  1,293, 28.3 ms  1,249, 27.4 ms
====================================  ==============  ==============  ==============  ==============

Digests
-------

SHA-256 of the final layouts as built by run 034:

===============  ====================================================================
File             SHA-256
===============  ====================================================================
1228.8 MHz DEF   ``8d4abfdcb19915aca72e1f0e23dd6eab67113304fe4c0736c11f9dfd207848a4``
netlist          ``35bf65e43266a32d4a61ef29af562a25b95d8608a9c20cda4575f91d1a895eb8``
GDS              ``6f2d03dc7ac42ea1a5abb8ccb2d67f6d67b6fcc00747d20380531a82101a53e2``
1474.56 MHz DEF  ``cd6f19d52a9c7e8cb05b4835c73b43f7b3835de98ace7c9b23a7ba74caa2e2ec``
netlist          ``5b36ebb7a2ab3477b638255b38005eaadfb3ba98800135046b05a8063c610523``
GDS              ``daea5215d617ee4910744c447e7852a3fa51bc3254f43aa0791edc0225b17b2f``
LEF (both)       ``6f7f98c2a57747b51c87438491de1b9be8b3b7625ca14f030fa0bbcaca2f0d10``
===============  ====================================================================

The views manifests in ``build/flow/views/`` and ``build/fast/flow/views/``
give the digests of the other views.

Test views
----------

From ``make atpg`` into ``build/flow/dft`` and ``make atpg GRADE=fast`` into
``build/fast/flow/dft``:

=====================  ====================================================================
File                   SHA-256
=====================  ====================================================================
1228.8 MHz STIL        ``18b1cf56cd82651e18c18d6e755488c9e02614e6c9df57f4680205f73086cd7e``
1228.8 MHz patterns    ``b787b2ae592bee0fb75d15598ba85f75cefe3032986ee50817e6f739896d116b``
1474.56 MHz STIL       ``5202b312a3d68337cca578be1b3af5a3c8a758435aca490aa5a500fcde843dd8``
1474.56 MHz patterns   ``716ccc17d446b5f0cf1f7a44abf3b7c317b254db45ab2643c6d515ee4b4915d3``
=====================  ====================================================================

1228.8 MHz grade, 489,568 pin faults, internal patterns: DT 442,418, UD 27,854,
AU 19,272 (shift-only 8,461, input-port 5,075, macro 2,687, macro-input 2,678,
gate-test-enable 271, macro-clock 88, non-scan-clock 12), ND 24; 95.821% test
coverage uncollapsed, 96.185% collapsed, 96.920% with the ports.

1474.56 MHz grade, 498,454 pin faults: DT 445,680, UD 29,323, AU 23,372
(shift-only 8,759, macro-input 6,714, input-port 4,996, macro 2,528,
gate-test-enable 271, macro-clock 88, non-scan-clock 16), ND 79; 95.001%
uncollapsed, 96.109% collapsed, 96.066% with the ports. The patterns test
stuck-at faults only.

Open items
----------

- The fast grade's internal test coverage, 95.001%, is 0.001 points above its
  95% bar. Its macro-input AU faults rose from 2,438 (release 1.6) to 6,714,
  in the hold buffers that the routed repair put ahead of the macro inputs.
- The fast grade's setup margin is +10.9 ps at sign-off, on ``scan_in[2]`` in
  ``func``; its stream inputs keep 16.2 ps and ``m_axis_tready`` 22.7 ps on
  the flow's extraction.
- The fault ``regport_ack_sync`` (the acknowledge synchronizer left out of the
  core reset's hold) passes every bench run, so the bench does not show that
  the synchronizer's clear is needed; it is a listed miss, not a fault entry
  (verification note, section Register port under a core reset in release 1.7).
- A ``rst_n`` that falls less than about 500 ps before the ``cfg_clk`` edge
  that raises ``cfg_ack`` may count as after it (specification, section
  Resets); the bench does not check mixed bits of ``cfg_rdata``.
- DRC: only the sign-off's sample of 63 of 315 windows was drawn on each
  layout, so the whole die was not checked.
- The macros' timing, power and layout are estimates or black boxes with
  typical-only timing views, as in every release.
