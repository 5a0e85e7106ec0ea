Tabora-RCB verification
=======================

The block is verified against a bit-exact Python model of the specification
(``model/rcb_model.py``). The model writes each case's stimulus and expected
output into ``tests/cases/`` with ``model/gen_cases.py``, and the
self-checking testbench ``tb/tabora_rcb_tb.sv`` replays them. The bench plays
the beam combiner, the demapper and the register-port master, and compares
every output beat and every register read with the model's.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it adds
   * - ``workload``
     - ``workload``
     - sustained traffic of all contexts, users of 2 to 32 repetitions, PRB
       by PRB and pair by pair; prints ``re_per_cycle`` and
       ``estimate_latency_cycles``
   * - ``backpressure``
     - ``workload``
     - long and single-cycle stalls of ``m_axis_tready``, DMRS beats in
       reverse order
   * - ``bubbles``
     - ``dr3_bubbles``
     - equal bank residues, admission bubbles, no combiner hold
   * - ``core_reset``
     - ``dr1_frame``
     - ``rst_n`` alone in mid-traffic (one cycle and 20 cycles), a beat and a
       register write in the first cycle after it, and register accesses cut
       by ``rst_n`` at every point of the handshake
   * - ``cfg_reset``
     - ``dr2_flags``
     - ``cfg_rst_n`` alone while idle, mid-request and while the
       acknowledge falls, a request in the first cycle after it
   * - ``regport``
     - ``regport``
     - every field, reserved words, the enabled-context rules, a sweep over
       every context
   * - ``errors``
     - ``errors``
     - dropped beats, range errors, ``DROP_COUNT`` saturation and clear
   * - ``review``
     - ``dr1_frame``, ``dr2_flags``, ``dr5_tlast``, ``overlap``
     - the review cases, and overlapping areas served from the write-back
       buffers
   * - ``wrap_carrier``
     - ``wrap``, ``carrier``
     - drift near half a turn, carrier subcarrier numbering
   * - ``saturation``
     - ``saturation``, ``distances``
     - the correlation clamped both ways in I and Q, every DMRS distance and
       loop gain
   * - ``ctx_write``
     - ``dr3_bubbles``
     - table writes while a context streams, disabling mid-symbol
   * - ``pilot``
     - ``pilot``
     - pilot errors, accesses in their cycle, saturation by pilot errors and
       resets (section Pilot check in release 1.2)

Every run also checks the AXI4-Stream rules on both streams, the
register-port protocol, that no control output is unknown after reset, the
reset rules of ``s_axis_tready`` and ``m_axis_tvalid``, and the estimate
hold: at most 64 cycles, and exactly 59 where nothing stalled the input
before it. A watchdog ends a run that stops making progress.

Each check of the bench was seen to fail once on a deliberately wrong
expected value (a data bit, a register value, a missing beat, a hold of
60), and the model's own tests (``python3 -m pytest model``) were seen to
fail on a rounding function that truncated.

Results
-------

These figures come from the sign-off command's function checks on commit
``549859c``.

=============================  ========  ======
Figure                         Result    Bar
=============================  ========  ======
lines covered                  100 %     90 %
branches covered               100 %     90 %
mutants caught, all            26 of 30  26
mutants caught, control        20 of 20  14
``re_per_cycle``               2.000     2.0
``estimate_latency_cycles``    59        64
=============================  ========  ======

The all-module mutant draw passes exactly at its bar. Its four survivors
were each examined:

- A sweep start that no longer clears the estimator's wait counter. The
  counter is already zero whenever a sweep can start, because a second DMRS
  symbol cannot end within the eight-cycle wait, so no input sequence shows
  it.
- The ramp entry not written at a first repetition's ``dmrs1``. Nothing
  reads that entry: first-repetition data takes phase 0, and the next
  repetition's ``dmrs1`` rewrites every field before its data.
- One Booth digit of the estimator's ``g * R`` multiplier. It changes only
  when bits 9 to 7 of ``R`` are 100, which happens for distance 14 alone,
  and the table must hold ``dmrs1 < dmrs2``.
- The data-symbol ordinal's comparison with ``dmrs1``. It differs only for
  data symbols below ``dmrs1``, which the specification excludes.

These are weaknesses of the draw rather than of the bench, but a new
survivor would fail the bar, so they are kept listed here.

Clock gating in release 1.1
---------------------------

Release 1.1 gates the macro clock pins, the banks' command data and
write-back buffer entries, and the multiplier stages (the specification's
section Clocks and test). The bench and its cases did not change. On the
final RTL the eleven runs passed in both simulators, lines and branches
stayed at 100%, and the mutant draw caught 26 of 30 and 20 of 20 in control
logic, as before the change, with the same four survivors. The draw moved
with the changed lines. Two of its mutants fell in the new gating, a bank
buffer gate's clock stuck at 0 and the read request stuck at 1 in a command
data gate's enable, and the bench caught both.

- The bank registers were checked against release 1.0 register by
  register. The equivalence check of ``rcb_acc`` alone, 1.0's RTL against the
  new netlist, passed, and failed as it should once the drain term was
  taken out of one entry's enable.
- The multiplier stages are not equivalent register by register, since
  they now hold in cycles without a beat. Their only consumers, the two
  lanes' first wing stage and the correlation lane sum, load only with a
  valid beat at I+7, which entered the multiplier three cycles before and
  loaded each stage on its way. The argument and the bench stand for a
  proof. An equivalence check of the whole block against 1.0's RTL, in both
  of the checker's sequential modes, ended undecided.
- A gated macro edge is one on which the macro's own enable is low, and
  the project's macro models hold both contents and read data on such an
  edge, so the macro gates change no stored or visible value.

Pilot check in release 1.2
--------------------------

The pilot cases were written from the interface description's Pilot check
and Where requests meet sections by someone other than the RTL change's
author. Release 1.2 carried the bench, model and cases as patches beside its
RTL patch. They are now part of the sources, and ``pilot`` is the twelfth
bench run. The eleven release 1.1 case files come out of the model byte for
byte, so every 1.1 run keeps its expected output. The pilot run adds:

.. list-table::
   :header-rows: 1

   * - Case or check
     - What it adds
   * - case ``pilot``
     - pilot errors on first and later repetitions among other contexts'
       beats, one also for a disabled context and one also out of range
       (each sets only its 1.1 bit and counts once), a third DMRS symbol
       before ``dmrs2`` and another after it in later repetitions, a pilot
       error alone on a symbol's ``tlast`` beat with ``STATUS`` and
       ``DROP_COUNT`` read after the estimate hold, and bit 3 cleared on its
       own. Every output beat and read is the model's
   * - meeting edge
     - a ``DROP_COUNT`` read timed inside a burst of 96 pilot errors, which
       gives the edge of the pilot error dropped in the access's core cycle,
       and the burst's full count read afterwards
   * - same-cycle writes
     - a ``STATUS`` write 1 to clear and a ``DROP_COUNT`` write at the
       meeting edge and one edge earlier, and a ``DROP_COUNT`` write inside
       a burst of 96, which must keep the errors from the meeting edge on
   * - saturation
     - 65,534 pilot errors read ``0xFFFE``, three more read ``0xFFFF`` with
       ``STATUS`` at ``0x8``, and one more after a write reads 1
   * - reads after reset
     - ``STATUS`` at ``0xE`` read in the first cycle after a register-port
       reset (unchanged) and after a core reset while idle (zero)
   * - reset in traffic
     - case ``pilot`` cut by ``rst_n`` after the fourth of six back-to-back
       pilot errors (item 448, 40 output beats out), ``STATUS`` read by a
       request raised in the first cycle after the reset (zero),
       ``DROP_COUNT`` zero, then the case again in full

The expected values of the timed checks, the saturation and the reset in
traffic come from the interface description's Register map, Pilot check and
Where requests meet sections and from the specification's section Resets,
and the rest from the model.

How the meeting edge is found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives no number of cycles from a beat's acceptance to its drop,
so the edge of the pilot error that meets an access has to be found from the
registers. The bench starts each timed access on the ``cfg_clk`` edge whose
sampling edge falls 0.15 to 0.45 of a core period after a core clock edge.
The request then crosses at the same core edge every time, and the access is
performed the same number of core cycles later, whether it reads or writes.

Release 1.2's run took the edge from a ``DROP_COUNT`` write inside a burst,
which rests on the counter's own same-cycle rule. A design in which writes win in
both registers moved that edge by one and passed every same-cycle check. The
edge now comes from a read. A ``DROP_COUNT`` read returns the count as it
stood in its own core cycle, which is the number of errors dropped before it.
With the burst starting at edge -8, a count of 8 puts the meeting edge at 0,
which is what the RTL gives. The interface performs every access, read or
write, in one core cycle after the same four-phase handshake, so a write with
the same timing meets the same error, and neither same-cycle rule of a write
enters.

We kept this at the ports. The sign-off bench may not reach inside the
design, and a reference to the core-side access strobe would tie the bench to
one implementation's names.

Results
~~~~~~~

On the RTL all twelve runs pass in both simulators. The twelve four-state
runs took 3.9 s. In the sign-off command's bench check they took 25 s with
the build, 6.6 s of it simulation, and the pilot run 1.2 s of that. All 67
estimate holds of the pilot run take exactly 59 cycles. Lines (562) and
branches (177) stay at 100%, and the mutant draw catches 26 of 30 and 20 of
20 in control logic, with the four survivors of release 1.1. The model's 39
tests pass and the regenerated cases equal ``tests/cases``.

With a ``STATUS`` clear and a ``DROP_COUNT`` write that both win over a
same-cycle pilot error, the pilot run passed before this change. It now
fails in both simulators:

.. code-block:: none

   BENCH FAIL DROP_COUNT written inside a burst of pilot errors: read 00000057 from 802, expected 00000058
   BENCH FAIL STATUS cleared in the cycle of a pilot error: read 00000000 from 801, expected 00000008
   BENCH FAIL DROP_COUNT written in the cycle of a pilot error: read 00000000 from 802, expected 00000001

Release 1.2 planted six faults in copies of its RTL in place of mutants in
the pilot check, and the double fault above is the seventh. Each is now a
patch under ``tests/cases/faults`` and a ``[[fault]]`` entry of the sign-off
configuration that must fail the bench. The faults check passed, 7 of 7, in
122 s. By hand, the pilot run failed on each in both simulators, with the
same first message (the two-state run stops there):

.. list-table::
   :header-rows: 1

   * - Fault
     - Patch
     - First failure of the pilot run
   * - pilot bit set for a disabled context
     - ``pilot_enable``
     - ``item 240: read 00000009 from 801, expected 00000001``
   * - pilot bit set when out of range
     - ``pilot_range``
     - ``item 383: read 0000000a from 801, expected 00000002``
   * - ``STATUS`` clear wins over a pilot error
     - ``pilot_clear``
     - ``STATUS cleared in the cycle of a pilot error: read 00000000 from
       801, expected 00000008``
   * - ``DROP_COUNT`` write wins over a pilot error
     - ``pilot_write``
     - ``DROP_COUNT written inside a burst of pilot errors: read 00000057
       from 802, expected 00000058``
   * - both of the above
     - ``pilot_clear_write``
     - as ``pilot_write``, then as ``pilot_clear``
   * - pilot bit without reset
     - ``pilot_reset``
     - ``STATUS read 00000008 in the first cycle after a core reset,
       expected 00000000``, then again after the reset in traffic
   * - pilot drops not counted
     - ``pilot_count``
     - ``item 149: read 00000000 from 802, expected 00000006``

The faults check names the ``errors`` run as the catch of the disabled and
out-of-range faults, since that run fails first there. Two more changes, not
kept as entries, were tried on the new checks. A counter without saturation
fails with ``DROP_COUNT past its limit on pilot errors: read 00000001 from
802, expected 0000ffff``, and a ``drop_pilot`` register left out of the core
reset fails the reset in traffic with ``STATUS read 00000008``.

The default mutant draw still puts no mutant in the pilot check's lines, so
the fault entries stand in for mutants there.

In release 1.2, CI's check of the ECO was seen to fail on the plan review's
case E-3. With ``eco/pilot-rtl.patch`` changed to compare the symbol with
``dmrs1`` twice, ``signoff run signoff/tabora_rcb_pilot.toml --only bench``,
which CI then ran, failed every run (the pilot run with ``read 00000011 from
802, expected 00000006``). The pilot run failed on release 1.1's RTL with
``read 00000000 from 801, expected 00000008`` and passed on the ECO's routed
netlist in four-state simulation. The ECO's equivalence with the patched RTL
was the sign-off's ``equiv`` and ``rtl`` checks on that netlist.

Weaknesses of the pilot run:

- The meeting edge rests on the read instead of the writes. A read must
  return the count without the drop of its own cycle, and a read and a write
  with the same request timing must be performed in the same core cycle. A
  design whose reads also took in the drop of their own cycle, together with
  writes that win in both registers, would still pass.
- The drift is seen only through the outputs, so a third DMRS symbol that
  ran the loop twice shows as wrong output beats of that context rather
  than as a named fault.
- After a register-port reset, ``STATUS`` is read only with the streams
  quiet.
- Where the reset in traffic falls among the pilot errors' drops depends on
  the drop latency, which the interface does not give. Bit 3 is set before
  the reset only for a latency of up to four cycles, and the idle read after
  a core reset covers the bit for any latency.
- Saturation is reached with bench traffic, not a model case.

Own checks on bad inputs
------------------------

Each of the project's own checks was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan and chains
     - ``s_axis_tvalid`` moved to the west edge of a copy of the DEF
     - fails; repeated in CI as ``check-floorplan-demo``
   * - floorplan and chains, spare groups
     - a copy of the placed DEF without the cells and tie nets of group
       ``spare_20``
     - ``group spare_20 is missing at column 8 row 2`` and no other fault;
       repeated in CI as ``check-floorplan-demo``
   * - floorplan and chains, used spares
     - input ``A`` of ``spare_20_nand2_0`` taken off its tie net in a copy of
       the placed DEF
     - the spare is reported as used but not listed, and no other fault;
       repeated in CI as ``check-floorplan-demo``
   * - floorplan and chains, other spare rules
     - copies of the placed DEF with one spare of another size, one spare
       more than the settings give, one moved 10 um from its grid point,
       one moved into the halo of ``u_ref.u_mem``, one with its output on a
       tie net, and one spare flop stitched into chain 3; lists of used
       spares that name an unused spare, a name that is no spare, and a
       spare without a note
     - each fails with its own fault; the stitched flop fails as a used
       spare that is not listed and as a chain with an unclocked flop
   * - scan shift
     - chain 3 cut in a copy of the netlist
     - 32 mismatches; repeated in CI as ``scan-shift-demo``
   * - scan shift, spare flops
     - a copy of the chain listing with the unused ``spare_20_sdfh_0`` added
       to chain 3
     - fails on that spare before the simulation; repeated in CI as
       ``scan-shift-demo``
   * - loop report
     - a copy of the functional constraints with a two-cycle multicycle
       path onto entry 5 of ``u_corr``, and a second copy with a hold false
       path from a multiplier's product register to the whole of ``clk``
     - the multicycle path is reported as an exception on the loop at both
       corners (58 faults at the slow corner, 2 at the fast one), and the
       false path as an exception reaching the loop; exit 1 each time,
       repeated by ``make loop-report-demo``
   * - layout report
     - a copy of the functional constraints whose register-port inputs have
       a hold budget of -20 ps
     - ports under the 8 ps margin listed (``cfg_addr[0]`` at -2.0 ps),
       exit 1; repeated by ``make layout-report-demo``
   * - threshold share
     - the routed DEF against a 5% limit (release 1.0), and release 1.3's
       routed DEF against a 3% limit
     - SLVT 5.2% is over 5%, and 3.3% over 3%, exit 1 each
   * - threshold share, spare cells
     - every spare cell of a copy of the routed DEF made SLVT
     - each spare flop on SLVT is listed, exit 1; the spares are counted
       apart (1,242 SLVT) from the logic cells
   * - layout report, clocked registers
     - a copy of the functional constraints that disables the root buffer of
       ``cfg_clk``
     - 75 logic registers unclocked, and no latency found for ``cfg_clk``,
       exit 1
   * - loop report, untimed data pins
     - a copy of the functional constraints that disables the cell driving
       the ``D`` input of ``u_corr.g_entry[5].g_row.row_i[0]``
     - 32 data pins of the loop without a timed setup path, exit 1
   * - layout report, clock tree
     - a skew figure that mixed early and late derates (run 006)
     - failed at 121 ps, then rewritten to report the tree's own spread
   * - bench
     - a flipped data bit, a wrong register value, a missing beat, a hold
       of 60 expected
     - BENCH FAIL in both simulators
   * - model tests
     - a rounding function that truncated toward zero
     - 14 of 28 tests failed
   * - fast grade's source step
     - a diff that sets the bench's ``HOLD_UNSTALLED`` to 60; the same diff
       with its paths through ``rtl/../tb``; a reference copy whose bench
       is one byte longer
     - ``lies outside rtl/``, ``is not a plain path`` and ``differs from
       release 1.4's patched copy``, exit 1 each; ``fast-source-demo`` in CI
       and in ``make signoff``

Hand-off views
--------------

``make views-check`` reads the block as the top will, from its LEF and each
corner's Liberty model in a one-instance wrapper with that corner's hand-off
constraints, and requires every port's setup and hold slack to come within
2 ps of the routed block's own. We gave it slow hand-off constraints whose
port delays count from the mean clock arrival at the registers instead of
the reference register's early and late arrivals. It failed 1,320 of the
port comparisons, because the model then showed up to 28 ps more slack than
the block has (run 010's layout):

.. code-block:: none

   $ make views-check-demo
   timing slow: tabora_rcb_slow.lib with tabora_rcb_func_slow.sdc, 332 ports compared, worst difference setup +27.63 ps, hold +27.27 ps (limit 2.0 ps)
     taken out: reconvergence credit up to 13.24 ps, driving cell delay up to +2.66 ps
   timing slow: FAIL
   views check: FAIL

After the change that the next section's first limit describes, the same
demonstration still failed on the release 1.1 layout, with ports off by up
to 29.6 ps at the slow corner.

Known limits
------------

- Until release 1.1 the views check took off, for each output, the credit of
  the block's path with the least slack. An output that logic drives from
  two registers can have another path with a larger credit, which the model,
  having no credit, shows as its worst. The check then failed by 8 ps on
  views that were right (``m_axis_tvalid``, run 018). It now keeps the path
  with the least slack once its credit is off.

- Until run 009 the loop report's scan for exceptions read only the first
  line of each command that the timer writes back, and the timer breaks
  long commands over several lines. Its branch for exceptions to a whole
  clock also called a command that the layout tool lacks, so it had never
  run. The earlier reports' "no exception" rested on the path check alone.
  The demonstrations above found both faults, and the branch now looks for
  timed paths from the exception's start points into the loop.
- "Nothing stalls the input" is judged at the pins. An admission bubble in
  the last beats before ``tlast`` is not visible there, so the exact 59-cycle
  check could fail falsely on a future case with same-bank runs.
- The six-cycle rule for overlapping areas holds at the bank, which the
  bench cannot see. The ``overlap`` case relies on the model's bank analysis
  for its spacing, and bubbles only widen it.
- ``DROP_COUNT`` saturation is reached only in the extra traffic of the
  ``errors`` and ``pilot`` runs, not in a model case, so its expected values
  come from the register map rather than the model.

Spare cells in release 1.3
--------------------------

The project's checks find the spare cells by name (specification, section
Spare cells). On run 023's layout they counted 46 groups with every kind,
1,242 spare cells, 92 spare flops in no chain and none used, and each new
rule failed once on its bad input (section Own checks on bad inputs). In CI
the equivalence check proved the stitched netlist, with every spare in it,
equal to the RTL. The sign-off needed no entry for the spares, and its structure,
LVS, equivalence and RTL checks passed with them.

These weaknesses remain:

- The floorplan check's rule that an unused spare is in no chain cannot fire
  alone. A flop stitched into a chain has its scan input off its tie net, so
  the check reads it as used and fails it as a used spare that is not
  listed. The scan shift check holds unused spare flops out of the chains
  directly.
- The floorplan check leaves out grid points on a macro's halo box or a pin
  channel, while the spare stage leaves out points where the rows are cut.
  They agree on this floorplan (46 groups), but a point within one site of a
  halo's edge could be read differently.
- The scan shift check takes a spare flop as unused when its pins are on
  tie nets by name. The floorplan check also checks that each tie net is
  driven by its own group's tie cell.
- The loop report counts loop paths that end at spare cells but has never
  seen one, since no spare is used yet.
- There is no design-wide rule for untimed data pins. Synthesis ties the
  data input of a few logic registers to a constant, which no path reaches,
  so the layout report checks instead that every logic register is
  clocked.

Pilot check switch in release 1.4
---------------------------------

The switch (``CHECKS.pilot_off``, interface section Pilot check switch) is
tested on the patched copy of the sources, which ``make ECO=switch`` and the
ECO's sign-off configuration build from ``eco/``. The bench keeps twelve runs,
so the new checks joined two existing ones.

- ``regport`` reads ``CHECKS`` back after writes of all ones,
  ``fffffffe``, 1, 2 and 0, so bit 0 holds and the other 31 bits read zero
  and ignore writes.
- ``pilot`` turns the check off for a third DMRS symbol in context 1's last
  repetition and on again for the next. 42 of the case's 110 output beats
  differ from those with the check left on, and all are compared bit-exact
  with the model. A disabled context's beat and an out-of-range DMRS beat in
  that symbol are still dropped.
- ``pilot`` also finds the edge that starts a write's core cycle from a timed
  ``CTX_CTRL`` write that enables a context inside a burst, as for the pilot
  check. Against that edge it writes ``CHECKS`` both ways inside bursts and
  checks the boundary beat (new value) and the beat before it (old value),
  and a write in the cycle in which a pilot error is dropped.
- ``pilot`` sets the switch, takes a register-port reset in traffic and reads
  ``CHECKS`` in the first cycle after it (1), then takes a core reset in
  traffic, reads ``CHECKS`` in the first cycle after it (0) and sees the next
  pilot error dropped again.

Seven planted faults are fault entries of the ECO's configuration, each a
patch on the copy: the switch ignored, inverted, not cleared by the core
reset, cleared by the register-port reset, read on the wrong bit, acting a
cycle early and acting a cycle late. Each fails the bench. The core reset
fault fails in the four-state simulator already on unknown values from the
start, not on the read written for it, and in Verilator on that read.

On the copy, lines and branches stay at 100%, the mutant draw catches 26 of
30 and 20 of 20 in control logic, with the four survivors of release 1.0,
and its one mutant on the switch's lines (the reset value inverted) is
caught. Draws with seeds 2 to 4 caught every mutant on the switch's lines.
The sign-off's equivalence and RTL checks pass on the ECO's netlist, in which
the used spare flop ``spare_29_sdfh_1`` holds the RTL's ``u_table.pilot_off``
under its spare name.

The ECO's own checks were each seen to fail once on a bad input: the base
check on a copy of release 1.3's DEF with one byte changed (the build
stops before the edit), the edit's held-layer stop with M5 held for the
listing, and the splice on a routed DEF in which every net is wired. CI's
step for the copy failed without the bench patch (``regport`` read
``00000001`` from ``0x803``) and with a case file left stale.

These weaknesses remain:

- The boundary edge is found from the table-write rule, so a design in which
  table writes and ``CHECKS`` both take effect one beat late, or both early,
  would pass. The only absolute check is that the meeting edge comes before
  the write's edge.
- A symbol judged partly each way is checked only through ``DROP_COUNT`` and
  ``STATUS``, in single-context bursts, while the case turns the switch off
  and on with the streams quiet.
- A register-port reset during a ``CHECKS`` write in flight, and a core reset
  that cuts pilot errors while the switch is set, are not tested.
- The write in the cycle of a pilot error adds nothing on this RTL: that
  error was accepted two edges before the write's edge, which the check one
  edge before already covers.
- The model has no reset. Its tests take a new model as a core reset, and the
  register-port reset is not modelled.
- The fault patches name files under ``build/``, a link, so ``patch`` applies
  them by hand only from inside ``build/switch/src`` (``-p4``). The sign-off's
  copy applies them as they are.

Manufacturing test in release 1.5
---------------------------------

The stuck-at patterns of release 1.5 are judged apart from the tool that made
them. The ATPG (``dft/``) reads the cell functions from the Liberty, models
one capture pulse as a combinational function of the loaded state, and
checks its own patterns by fault simulation. Its tests (``make dft-tests``)
run it on small circuits and models in ``tests/cases/dft`` against a
reference simulator written separately in Python, try every input of the
smallest models to confirm each undetectable and ATPG-untestable class, and
fail on a simulator with one operator compiled wrongly.

The independent checks all read only the tool's output files:

- ``make cell-check`` compares each of the 241 cell kinds of the delivered
  netlist with the kit's own Verilog model (RVT models for all three
  thresholds, since the kit has no other), exhaustively over its inputs and
  by sequences for the flops and clock gates, through the bench's race-free
  model and through the ATPG's reading of the Liberty. It found the bench's
  reset-synchronizer model wrong when one of two asserted asynchronous pins
  is released, which was fixed.
- ``make pattern-sim`` reads the STIL file with its own parser and simulates
  the delivered netlist with race-free cell models and the macros' models:
  load, capture and unload of every pattern, split into eight runs that
  together compare every unmasked bit once. The unknown inputs, the macros'
  contents and the unused spare flops are filled from two seeds, and every
  bit matched in both.
- ``make fault-sample`` forces 200 detected faults, drawn across 156 cell
  kinds and 23 units, one at a time in the same bench; each makes its
  pattern miss (the chain test for DI). 25 faults drawn from the redundant
  ones each run the whole set with no miss. The 1,231 unused spares have
  open outputs and inputs on tie nets.
- ``make atpg-repeat`` repeats the run and compares the pattern files byte
  for byte; the same digest came at 2, 4 and 8 threads.

Each was seen to fail on a bad input: a misread flop in the cell check, a
flipped expected bit in the pattern run, a detected fault presented as
redundant in the fault sample, and a dead time of 400 ps in the scan enable
report.

The bench's sample found one claim of the tool wrong. The test enable of
``u_table.g_row[24].g_used.u_ref_gate`` stuck at 0 went unseen by the chain
test, because that gate's functional enable stayed high through the whole
flush. A clock gate's test enable stuck inactive is therefore no longer
counted as detected by the chain test (267 faults, AU), and a scan flop's
SE stuck inactive is counted only where a proof over the last four shift
cycles of the flush shows a bit other than the chain data reaching a
compared cell (7,978 of 16,121 collapsed faults); the rest are AU, cause
shift-only. A probe outside the make targets forced 200 of the shown faults
(8 cell kinds, 20 units) in the bench's chain test, and each made it miss
(run 026 record).

The patterns do not test:

- transition or path delay faults (the capture pulse has at least 10 ns of
  setup, so nothing at speed is tested);
- the macros' own cells, or faults seen only through a macro (5,425 AU);
- faults seen only at the stream and register-port pins, which a top's own
  test adds (5,113, the ports count of the 1.5 release note);
- the reset synchronizers' clock pins, and scan enables stuck inactive
  beyond the four-cycle proof (8,956 AU), which the chain test may well
  catch but is not shown to.

Two ways would lift the internal coverage, if a later release needs it. A
proof over the whole flush, or a second flush with another phase, would settle
most of the 8,956 shift-only faults (up to 1.9 points). Patterns through the
macros' functional models take three capture pulses (a write, a read and a
capture), and could reach up to the 5,425 macro faults (1.2 points); a test
bypass around each macro in a later base release would reach them in one.

These weaknesses remain:

- The bench is zero-delay with race-free models, so it shares the Liberty
  reading with the ATPG; the cell check is what ties both to the kit's
  models. Clock gates are modelled as ``ENA | SE`` in the bench without
  reading the state table, so a misread table is caught only through the
  ATPG's comparison.
- The redundant sample is 25 faults, each a whole pattern run; the blocked
  class is empty on this netlist.
- The DI class for the clock and scan paths (clock tree, flop clocks, SI
  pins and the scan path between flops) rests on the chain test breaking
  for any stuck value there; the sample of run 026 forces 43 of them.
- Only the internal patterns are delivered; the ports count is from SAT
  tests confirmed by the tool's fault simulation alone.

The 1474.56 MHz grade in release 1.6
------------------------------------

The fast grade's function is release 1.4's, and it is judged by release
1.4's bench, cases and model unchanged: the grade's source step holds its
copy's ``tb/``, ``tests/cases/``, ``model/`` and ``design.json`` byte for
byte to release 1.4's patched copy, and release 1.6 applies no RTL diff, so
the grade's RTL is release 1.4's too. What changes is the clock: the bench
runs at 678.168 ps (``+period_ns``), in the sign-off's bench and gate-level
items on ``signoff/tabora_rcb_fast.toml``, in ``make sim GRADE=fast`` and on
the grade's routed netlist in ``make sim-netlist GRADE=fast``. The bench is
cycle-based, so its checks of 2 RE per cycle and of the exact 59-cycle hold
(128 of 128 unstalled holds in the ``workload`` run) read the same at either
period; the period reaches the gate-level runs and the workload's power.

The pilot check switch's seven faults are written again for the grade's copy
by its source step (``build/fast/faults``), and each fails the bench there
(run 029). Planted as written for release 1.4, they had changed the
switch's copy, which the grade's bench does not read, and the sign-off's
``faults`` item failed all seven (run 029). Coverage and mutants ran on the
grade's copy with the results of release 1.4's: the same four survivors.

Not run for the grade: any test that a diff in ``fast/`` would need, since
there is none. A later diff there must pass the equivalence and RTL checks
against its own RTL, and the bench on the grade's copy, which no longer
equals release 1.4's RTL once a diff lands.

Register port under a core reset in release 1.7
-----------------------------------------------

The ``core_reset`` run checks the rule of the specification's section Resets
for a register access cut by ``rst_n``, with expected values from that rule
and the interface's section Where requests meet, at the ports alone. Each
access is raised so that the ``cfg_clk`` edge that samples it falls at a
chosen phase of ``clk``. The run first measures the normal latency
(``cfg_ack`` rises 15 ns after the sampling edge at every phase), then drops
``rst_n`` at a chosen time after that edge and judges the access by whether
``cfg_ack`` had risen when ``rst_n`` fell:

- if it had, a read returns the value from before the reset, and a write
  reads back 0 afterwards, also when the master holds ``cfg_req`` high;
- if it had not, ``cfg_ack`` must rise only after ``rst_n`` rises, a write
  must then read back its value and a read must return 0.

Directed trials at three phases drop ``rst_n`` 7.5 ns before ``cfg_ack``
would rise, while the core's acknowledge crosses, for 40 cycles: a write of
0x02A4005A to ``CTX_REF`` of context 0, and a ``STATUS`` read with three bits
set, which must read 0. A sweep covers five phases, resets of 3, 5, 6 and 40
cycles and falls from 1 ns before the sampling edge to one cycle after
``cfg_ack`` in 1.1 ns steps, each with a ``CTX_REF`` write, a ``CTX_REF``
read and a ``STATUS`` read, and falls from ``cfg_ack`` to six cycles after
it in 1.3 ns steps, as writes whose master holds ``cfg_req`` four cycles:
1,440 accesses, 540 of them acknowledged before the reset. The switch's bench
patch adds a ``CHECKS`` write of 1 with ``rst_n`` falling 0.1 ns after the
edge at which the master sees ``cfg_ack``, at three phases, for 3 and 40
cycles, with a master that drops ``cfg_req`` at once and one that holds it
four cycles; ``CHECKS`` must read 0 afterwards.

On release 1.6's register port the run failed 845 checks: reads returning
the value from before the reset, writes lost after 40-cycle resets,
acknowledged writes performed again after resets of 3 to 6 cycles, and
``cfg_ack`` rising inside the reset. ``CHECKS`` read 1 after every 3-cycle
reset. On the mended register port every run passes in both simulators, on
the base sources and on the patched copy, and on the copy at 678.168 ps too.

Four faults of the register port are planted in copies
(``tests/cases/faults/regport_*.patch``). Three fail the ``core_reset`` run
and are fault entries of both grades' sign-off configurations: the
acknowledge taken during a core reset, the core's request falling only with
``cfg_req``, and the core side leaving a core reset without waiting for the
register port's side. The fourth, the acknowledge synchronizer left out of
the core reset, passes every run and is a listed miss. ``cfg_ack_q`` takes
an acknowledge only once the register port's side has left the reset, two
``cfg_clk`` edges after ``rst_n`` rises, and by then the synchronizer holds
nothing from before the reset, so only the cycle at which a later request is
taken changes.

These weaknesses remain:

- The bench sees values, not timing inside a flop. A ``cfg_rdata`` load
  with mixed bits, and the order decided at ``cfg_ack_q`` when ``rst_n``
  falls inside its setup window or reaches ``u_core_reset_cfg`` late, rest
  on the structure that the specification's section Clocks and test gives
  and on the crossing check.
- Not covered by the bench: a master that holds ``cfg_req`` longer than four
  cycles after ``cfg_ack``, and a register-port reset that overlaps a core
  reset. The design review's own simulations (cases H-1 to H-3) ran these
  on the mended register port alone, outside the project's bench.
- The cycle bounds of the interface's section Register port are not checked
  after a reset.

