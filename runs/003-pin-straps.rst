Pins against supply straps
==========================

The first detailed route ended with 29 violations after four rounds. All of them lay at the
die edge, between signal pins and supply straps:

::

  violation type: Lef58EolKeepOut
      srcs: net:s_axis_tdata[58] net:VDD
      bbox = (166.2920, 89.6400) - (166.2920, 89.6400) on Layer M5
  violation type: Metal Spacing
      srcs: net:m_axis_tdata[72] net:VSS
      bbox = (135.4560, 0.0000) - (135.4880, 0.1070) on Layer M7
  [WARNING DRT-9910] 29 violations are left after 4 rounds; this layout does not close.

The straps on M5, M6 and M7 were extended to the die boundary, and the stream pins sit on M5
and M7 at the north and south edges, the register port pins on M4 and M6 at the west edge. The
router cannot move either. We now stop the M5 to M7 straps at the core boundary, 2.16 um inside
the die, and extend only the M8 and M9 straps, which carry the block's supply pins.

==================  ======  =====
Figure              Before  After
==================  ======  =====
Router violations   29      0
Overflow            0       0
Setup slack (GRT)   +21.5   +21.5
==================  ======  =====
