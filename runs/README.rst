Runs
====

We keep one row per run that decided something, failed ones included. Slack is at the slow
corner for setup and at the fast corner for hold, in ps, from the flow's own timing at the
stage reached unless the row says sign-off. ``signoff.csv`` holds the figures of the recorded
run. Area is the cell and macro area in um2. DRC counts the router's violations, or the
sign-off DRC markers where sign-off ran. Runs 013, 014, 015 and 017 ran only some of the
sign-off checks, which their records name. From run 020 on, a row may be release 1.2's ECO,
judged by its own configuration, and its record says which layout it is. From run 022 on, the
layout carries spare cells, and from run 024 on a row may be release 1.4's metal-only ECO.
Run 026 adds the stuck-at patterns of release 1.5, whose figures are in its record, and run 027
repeats it on a new machine with the release bars that run 026 did not finish. From run 028
on, a row may be the 1474.56 MHz grade (``GRADE=fast``), judged by
``signoff/tabora_rcb_fast.toml``; its slack is against 678.168 ps, and run 028 ran only the
sign-off's lock, slack, electrical and power checks. Runs 030 and 031 are release runs over all
three layouts: run 030's row gives release 1.3's figures, since its sign-off of the fast grade
was cut off, and run 031's gives the fast grade's. Run 032 rebuilt the fast grade alone and ran
its release bar, which run 031 had lost when the machine was shut down. Runs 033 and 034 are
release 1.7's two new base layouts; their rows give the 1228.8 MHz grade, and their records
the fast grade's figures.

===  ==================================  ============  =====  =====  =====  ========  ===  =======
Run  Topic                               Stage         WNS    TNS    Hold   Overflow  DRC  Area
===  ==================================  ============  =====  =====  =====  ========  ===  =======
001  `First placement`_                  global place  +19.9  0      n/a    n/a       n/a  16803
002  `Scan enable after the tree`_       clock tree    n/a    n/a    n/a    n/a       n/a  n/a
003  `Pins against supply straps`_       detail route  +21.5  0      +5.1   0         29   16822
004  `Fill on SLVT rows`_                final         +23.4  0      +3.7   0         0    16892
005  `First sign-off`_                   sign-off      +29.4  0      +2.3   0         0    16892
006  `Macro clocks and grid pitch`_      sign-off      +34.4  0      +3.0   0         0    16821
007  `Recorded sign-off`_                sign-off      +34.4  0      +3.0   0         0    16821
008  `Sign-off from a clean checkout`_   sign-off      +34.4  0      +3.0   0         0    16821
009  `Port hold margin and grid`_        sign-off      +32.5  0      +5.3   0         0    16833
010  `Recorded sign-off after closure`_  sign-off      +32.5  0      +5.3   0         0    16833
011  `First release run`_                sign-off      +32.5  0      +5.3   0         0    16833
012  `Release 1.0`_                      sign-off      +32.5  0      +10.3  0         0    16897
013  `Macro clock gates`_                sign-off      +19.3  0      +11.1  0         0    n/a
014  `Gated bank and multiplier regs`_   sign-off      +26.5  0      +9.3   0         0    n/a
015  `Clock tree trials`_                sign-off      n/a    n/a    n/a    0         0    n/a
016  `Release candidate, moved pins`_    sign-off      +26.5  0      +10.6  0         0    16790
017  `Frozen pins`_                      sign-off      +27.6  0      +10.7  0         0    n/a
018  `Views check on two registers`_     sign-off      +27.6  0      +10.7  0         0    16750
019  `Release 1.1`_                      sign-off      +27.6  0      +10.7  0         0    16750
020  `Pilot check ECO`_                  sign-off      +27.6  0      +10.7  0         0    16753
021  `Release 1.2`_                      sign-off      +27.6  0      +10.7  0         0    16753
022  `First sign-off with spares`_       sign-off      +28.2  0      +10.4  0         0    17023
023  `Release 1.3`_                      sign-off      +28.2  0      +10.4  0         0    17023
024  `Pilot check switch ECO`_           sign-off      +28.1  0      +10.4  0         0    17023
025  `Release 1.4`_                      sign-off      +28.1  0      +10.4  0         0    17023
026  `Release 1.5`_                      sign-off      +28.1  0      +10.4  0         0    17023
027  `Release 1.5 repeated`_             sign-off      +28.1  0      +10.4  0         0    17023
028  `Fast grade baseline`_              sign-off      +11.9  0      +10.9  0         n/a  17098
029  `Fast grade first sign-off`_        sign-off      +5.5   0      +10.2  0         0    17111
030  `Release 1.6 run cut off`_          sign-off      +28.2  0      +10.4  0         0    17023
031  `Release 1.6`_                      sign-off      +5.5   0      +10.2  0         0    17111
032  `Release 1.6 fast grade bar`_       sign-off      +5.5   0      +10.2  0         0    17111
033  `Register port layouts`_            sign-off      +27.7  0      +10.5  0         0    16914
034  `Release 1.7`_                      sign-off      +27.7  0      +10.5  0         0    16914
===  ==================================  ============  =====  =====  =====  ========  ===  =======

.. _First placement: 001-first-placement.rst
.. _Scan enable after the tree: 002-scan-enable.rst
.. _Pins against supply straps: 003-pin-straps.rst
.. _Fill on SLVT rows: 004-fill.rst
.. _First sign-off: 005-first-signoff.rst
.. _Macro clocks and grid pitch: 006-macro-clocks-grid.rst
.. _Recorded sign-off: 007-recorded-signoff.rst
.. _Sign-off from a clean checkout: 008-clean-signoff.rst
.. _Port hold margin and grid: 009-port-hold-and-grid.rst
.. _Recorded sign-off after closure: 010-recorded-closure.rst
.. _First release run: 011-first-release.rst
.. _Release 1.0: 012-release.rst
.. _Macro clock gates: 013-macro-clock-gates.rst
.. _Gated bank and multiplier regs: 014-gated-registers.rst
.. _Clock tree trials: 015-tree-trials.rst
.. _Release candidate, moved pins: 016-release-candidate.rst
.. _Frozen pins: 017-frozen-pins.rst
.. _Views check on two registers: 018-views-check.rst
.. _Release 1.1: 019-release.rst
.. _Pilot check ECO: 020-pilot-eco.rst
.. _Release 1.2: 021-release-1.2.rst
.. _First sign-off with spares: 022-spares-first-signoff.rst
.. _Release 1.3: 023-release-1.3.rst
.. _Pilot check switch ECO: 024-switch-eco.rst
.. _Release 1.4: 025-release-1.4.rst
.. _Release 1.5: 026-release-1.5.rst
.. _Release 1.5 repeated: 027-release-1.5-repeat.rst
.. _Fast grade baseline: 028-fast-baseline.rst
.. _Fast grade first sign-off: 029-fast-first-signoff.rst
.. _Release 1.6 run cut off: 030-release-1.6-cut.rst
.. _Release 1.6: 031-release-1.6.rst
.. _Release 1.6 fast grade bar: 032-release-1.6-fast-bar.rst
.. _Register port layouts: 033-register-port-layouts.rst
.. _Release 1.7: 034-release-1.7.rst
