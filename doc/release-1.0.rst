Tabora-RCB 1.0 release note
===========================

Release 1.0 is the first hand-off of the Tabora-RCB block to the baseband top. It is the RTL
frozen at ``1d88213`` (with one later change of a comment), laid out as one flat ASAP7 block of
345.654 x 89.64 um, and signed off at the block's one level in run 012: ``make signoff`` in a
fresh clone with an empty build folder gave SIGNOFF PASS, ``signoff run --release`` passed on
the same build with nothing open, and the project's own checks passed on the same layout.

Views
-----

``make views RUN=012`` wrote every view from the routed database of that run, and the manifest
gives each file's SHA-256 and the commit. The Tabora-RCB integration notes list the files and
what the top needs beside them.

- GDS merged by KLayout from the routed DEF and the cells' layouts. The memory macros are black
  boxes in it.
- LEF abstract with every layer from M1 to M9 obstructed over the block, pins on M4 to M7 and
  supply pins on M9.
- A netlist for timing and simulation, and one with supply connections, taps and fill for the
  top's LVS.
- A Liberty model for each corner (slow, typical, fast), each written in a session of its own
  from constraints without the port driving cell.
- The SPEF of the flow's extraction, named by its one RC corner, with which all three models
  were timed.
- Stand-alone constraints for each mode and corner, whose port delays include the block's clock
  insertion, and the insertion table itself.

The views check read the block from its LEF and models with those constraints, and every port's
setup and hold slack came within 1 ps of the routed block's own at each corner.

Estimates
---------

The two memory macros have typical-only Liberty views with no power beyond their tables, so
these figures are estimates:

- every path through a macro, which sign-off times with a 10% derate;
- the macro power, 5 mW for each 256x64 and 1 mW for the 32x46 counted on top of the Liberty's
  figures, and so the block's power and static IR drop;
- the macros' layout, which is a black box in the GDS, in DRC and in LVS.

What was not run
----------------

- Scan capture and ATPG. The chains were shifted in simulation only.
- Timing inside the baseband top. The block keeps 8 ps of hold at the fast corner on every port
  path for it.
- Dynamic IR drop and electromigration against current limits, which the kit does not give.
- The GDS of the top, its flat timing and its LVS against the supply netlist.
