Views check on an output with two registers
===========================================

``make signoff RUN=018 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit ``1638fe2`` (pins
frozen) with an empty build folder. The sign-off command gave SIGNOFF PASS, with the figures of
run 017, and every project check passed but the views check, at the slow corner::

  FAIL m_axis_tvalid setup fall: 171.58 ps through the model, 179.53 ps in the block (-7.95 ps)
  timing slow: ... worst difference setup -7.95 ps, hold -0.96 ps (limit 2.0 ps)
  views check: FAIL

``m_axis_tvalid`` is the output valid register ANDed with the core's synchronized reset, so two
registers drive it, each with its own credit for the clock path that it shares with the
reference register. The check took the block's path with the least slack (192.72 ps) and took
off that path's credit (13.19 ps). The model has no credit and shows the other path, whose
larger credit (at least 21 ps) had hidden it in the block. The views were right, and the check
compared two different paths.

The block side of the check now keeps, among up to 50 paths to each output, the one with the
least slack once its credit is off. On the same build the views check then passed at every
corner (setup within 1.24 ps, hold within 0.67 ps), and ``make views-check-demo`` still failed
on its bad constraints, as it must. Release 1.0's layout had not shown it, because there the
path with the least slack also had the larger credit. The release was cut again from the
check's fix (run 019).
