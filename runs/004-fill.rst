Fill on SLVT rows
=================

The final stage stopped at fill:

::

  [ERROR DPL-0050] No fillers found for SLVTN.

Rows that hold SLVT cells take SLVT fillers, and the fill list named only RVT ones. The list now
holds ``FILLER`` and ``FILLERxp5`` in all three flavours. Fill placed 364,147 cells. No decap
cells are used, since they are placed after routing and could break spacing to the wires.
