Scan enable after the tree
==========================

The layout is repaired with ``scan_en`` free, so that the shift paths get hold repair and
``scan_en`` gets a buffer tree. We first gave ``scan_en`` an input delay on each clock, the
second with ``-add_delay``. The clock tree stage then stopped when the constraints were read a
second time, after the tree:

::

  [WARNING STA-9738] constraints/layout.sdc line 7, set_input_delay: with no -add_delay it
  ousts the delay for clock cfg_clk, first at scan_en.
  Error: constraints are incomplete

Reading the file again replaces the first delay and drops the second, so the result would
depend on how often the file was read. We now time ``scan_en`` against ``clk`` alone and bound
its path to the 73 flops of ``cfg_clk`` by ``set_max_delay -ignore_clock_latency`` (2.5 ns) with
no hold check. Both stand in ``constraints/layout.sdc``, which the sign-off modes do not read.

The same run showed 16 unconstrained endpoints once the tree was built: ``cfg_wdata[11:15]``,
``cfg_wdata[28:30]`` and ``s_axis_tuser[24:31]``. They are inputs that nothing reads, so the
check of unconstrained endpoints now leaves out input ports without loads.

=====================  ===========  ========
Figure                 Before       After
=====================  ===========  ========
Clock tree stage       stopped      passed
Setup slack after CTS  n/a          +10.7 ps
Hold slack after CTS   n/a          +5.2 ps
Hold buffers added     n/a          4,976
=====================  ===========  ========

Most hold buffers sit on the shift paths between neighbouring flops of a chain.
