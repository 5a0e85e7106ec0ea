First placement
===============

The first full synthesis of the RTL at ``CONTEXTS = 32`` gave 51,172 cells. We sized the core
from it at 54% utilization, with each flop counted at the area of its scan twin, and got a core
of 349.92 x 87.48 um. The flow ran through the scan flop swap and global placement with
timing-driven placement and repair at the slow corner.

========================  =========
Figure                    Value
========================  =========
Cells after synthesis     51,172
Core                      349.92 x 87.48 um
Setup slack (placement)   +19.9 ps
TNS                       0
Cell and macro area       16,803 um2 (55%)
========================  =========

The placement met the clock with ideal clocks, so we kept the outline and the macro places.
Hold, routing and the clock tree were not run.
