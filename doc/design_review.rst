Tabora-RCB design review
========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. The table keeps each fault that held,
with the fix that went into the specification and the test or run that
covers it. A second set of cases (R2) came from a later reading of the plan,
and a third (R3) from a review of release 1.1's clock gating. The E cases
come from the review of release 1.2's plan, the pilot check as an ECO, and
the R4 cases from building it. The S cases come from the review of release
1.3's plan, a new base layout with spare cells, and the M cases from the
review of release 1.4's plan, the pilot check switch as a metal-only ECO.
The T cases come from the review of release 1.5's plan, stuck-at test
patterns for release 1.4, and the G cases from the review of release 1.6's
plan, a 1474.56 MHz speed grade of release 1.4's function. The H cases come
from the review of release 1.7's change to the register port's handshake
under a core reset. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two repetitions, DMRS at symbols 0 and 10, 300 Hz residual offset.
       The first repetition's symbols 1 to 9 were written with drift 0 and
       11 to 13 with its own drift, so at symbol 9 the two copies differed by
       0.60 rad (2.0 rad at 1 kHz).
     - high
     - The first repetition is the reference frame: phase 0 and drift 0 in
       every symbol. Its own drift ``d1`` is kept, later repetitions are
       derotated by ``p + (f - d1)(s - s1)`` and ``f`` starts at ``d1``.
     - case ``dr1_frame`` in run ``review``
   * - DR-2
     - Context 3 with DMRS at 0 and 10, context 7 at 7 and 11. The sweep
       after symbol 7 read context 3's empty correlation and overwrote its
       phase with the angle of (0, 0). A first repetition read tracking
       state that nobody had written.
     - high
     - A DMRS-seen flag per context; only flagged contexts are updated. The
       table holds both DMRS symbol numbers, the first repetition
       initializes its state without reading the macro, and the angle of a
       zero correlation is 0.
     - case ``dr2_flags`` in run ``review``
   * - DR-3
     - 14 users of one PRB, 72 pairs each, bases 0, 72, 144 (all 0 modulo
       4), sent pair by pair. Fourteen reads in a row hit one bank, writes
       piled up, and a full flag from the wing reached ``s_axis_tready`` 10
       to 12 cycles late, so writes were lost.
     - high
     - Admission in ``rcb_in`` with an exact copy of the buffers' occupancy
       behind a skid buffer, so no write is lost in any order. ``D = 5``, not
       a multiple of 4. Bases of users sent pair by pair rotate modulo 4.
     - case ``dr3_bubbles`` in run ``bubbles``; case ``overlap`` in run
       ``review``; the model's bank analysis
   * - DR-4
     - ``rst_n`` falls 200 ps after an edge with ``s_axis_tvalid`` and
       ``s_axis_tready`` high. At the next edge the combiner retires the
       beat while the block's input register is reset, so the beat is lost.
       ``m_axis_tvalid`` and ``cfg_ack`` behave alike.
     - high
     - Each of these outputs is its register ANDed with the domain's
       synchronized reset, which falls as soon as the reset is asserted.
     - runs ``core_reset`` and ``cfg_reset``
   * - DR-5
     - Context 2 on its last repetition sends 6 beats, then contexts 9 and
       12 on middle repetitions send 40, with ``s_axis_tlast`` on the last.
       Context 2's last sum leaves with ``tlast`` low, and nothing later in
       the symbol produces output.
     - medium
     - ``m_axis_tlast`` marks the last beat of one context's symbol, from the
       allocation width in the context table.
     - case ``dr5_tlast`` in run ``review``
   * - DR-6
     - Context 5's base moves from 0x100 to 0x180 between beats 10 and 11 of
       a middle repetition, so later beats add into other contexts'
       accumulators. A multi-word entry is used half old and half new.
     - medium
     - A context is configured only while disabled. Its fields take effect
       together with the word that holds the enable bit. Writes to an
       enabled context are ignored and flagged; beats for a disabled context
       are dropped and counted.
     - run ``ctx_write``; case ``regport``
   * - DR-7
     - By the plan's own stages the last DMRS beat reaches the register file
       11 to 12 cycles after acceptance, and the estimator needs 15 stages:
       12 + 32 + 15 + 1 = 60 cycles, not 54.
     - medium
     - Budget of 60 cycles with caps of 12 (DMRS path) and 15 (estimator),
       and a bench case with all contexts flagged and the last DMRS beat on
       the highest context.
     - case ``workload`` in run ``workload`` (``estimate_latency_cycles``)
   * - DR-8
     - 14 users, 84 beats a symbol and two 54-cycle holds a slot give 2,352
       REs in 1,284 cycles, 1.83 RE per cycle over elapsed time.
     - medium
     - ``re_per_cycle`` counts REs accepted per cycle with
       ``s_axis_tvalid`` high. The bench's combiner holds the next symbol 64
       cycles after each DMRS symbol, and the hold is reported on its own.
     - run ``workload`` (``re_per_cycle``)
   * - R2-1
     - DMRS at 0 and 11, loop gain shift 1. The first repetition advances
       178 degrees between its DMRS symbols (``d1`` = 16.18 degrees per
       symbol), the second 182, read as -178. Averaging wrapped drifts gives
       ``f = 0`` and derotates symbol 13 about 215 degrees off.
     - high
     - The loop error is the angle difference minus ``f`` times the symbol
       distance, wrapped to one turn, then divided by the distance.
     - case ``wrap`` in run ``wrap_carrier``; case ``distances`` in run
       ``saturation``; the model's own tests
   * - R2-2
     - A user on subcarriers 1200 to 1223 with accumulator base 0. Base plus
       subcarrier / 2 gives pair 600, which belongs to another context, and
       ``m_axis_tlast`` never comes.
     - high
     - Each context has its first subcarrier. Addresses and
       ``m_axis_tlast`` use the pair index from it, and ``m_axis_tuser``
       keeps the carrier's numbering.
     - case ``carrier`` in run ``wrap_carrier``
   * - R2-3
     - If the DMRS path needed 13 stages and the estimator 23, the hold
       would be 68 cycles, and two contexts per cycle would need two reads
       and two writes of the single-ported state macro per cycle.
     - medium
     - None needed. The RTL's DMRS path is 12 stages and its estimator 14,
       so one context per cycle gives a hold of 59 cycles and the fallback
       was never built.
     - run ``workload`` (``estimate_latency_cycles`` 59), and the exact
       59-cycle check in every run without input stalls
   * - R3-1
     - The plan fed each macro's gate from one level above the leaf buffer
       nearest to the macro pin, without saying which tree. The leaves
       nearest a bank's clock pin clock its command data and write-back
       entries, which are themselves gated now. A gate fed from such a
       branch clocks the bank only when that entry loads, so reads, writes
       and drains are lost. ``u_ref`` fed from a multiplier stage's branch
       misses every edge behind a bubble.
     - high
     - Only leaves whose path to ``clk`` runs through buffers alone count,
       and the feed is found by walking up through buffers from such a
       leaf. The flow already chose leaves this way, and the specification
       now says so. The stage stops when a macro pin is not driven by a
       gate of its own or a gate drives anything else.
     - the clock tree stage's log, whose every feed net is a buffer output
       of the ``clk`` tree, and the macro pin arrivals of runs 013 and 019
   * - R3-2
     - A BUFx4 beside the leaf drives the macro clock pin (25 fF) and its
       wire: about 80 ps of slew at SS and 52 ps at TT, above the tree's
       50 ps aim.
     - low
     - None. Release 1.0 drove the macro pins through the same BUFx4 beside
       the leaf (88 ps at SS) and met every timing and electrical check.
       The sign-off's 60 ps clock slew limit applies to register clock
       pins, which stay under 40 ps, and the macros' timing views are
       typical-only estimates either way.
     - sign-off checks ``electrical`` and ``clocks``, run 019
   * - R3-3
     - With every beat streaming, at least 2.2 macro clock pins toggle in
       each cycle, so gating can remove at most 29 mW and the workload
       could not read under about 72 mW. The reported 67 mW must include
       idle cycles.
     - low
     - None in the design. The sign-off's power averages the whole
       workload run, whose lanes carry a beat on 47% of the cycles and
       whose banks are enabled on 17%, as in release 1.0. The Power
       section now states those duties with the figures.
     - run 019 power report
   * - E-1
     - The ECO runs the flow's routed repair, which repairs every net and
       legalizes with no cell locked, so hold buffers on the new flops push
       release 1.1 cells aside. Its fixed file names in the layout folder
       overwrite 1.1's final database, so the 1.1 configuration judges the
       ECO's layout against 1.1's RTL.
     - high
     - The ECO is its own stage, ``flow/pilot_eco.tcl``, in ``build/pilot``.
       It reads 1.1's final database and never writes it, locks every 1.1
       cell while it legalizes and stops if one moved, and repairs with
       every 1.1 cell and every other net held.
     - the ``[frozen]`` check's placement item and figures (0 cells moved,
       removed or resized), and release 1.1's configuration passing on its
       own layout in the same ``make signoff``; runs 020 and 021
   * - E-2
     - Release 1.1's core chains hold 2,181 to 2,183 flops and the chain
       check fails above a spread of two. Both new flops in chain 1
       (2,182) make it 2,184 against 2,181.
     - medium
     - Each new flop joins the nearest chain among those that keep the
       spread within two: ``status[3]`` chain 4 and ``drop_pilot`` chain 6,
       2,181 to 2,183 after the ECO. The integration notes' chain table
       gives both releases.
     - floorplan and chain check and scan shift on the ECO's layout and
       chain listing; runs 020 and 021
   * - E-3
     - A patch that compares the symbol with ``dmrs1`` twice drops every
       ``dmrs2`` beat. CI builds and judges only release 1.1, so it passes.
     - high
     - CI applies the patches to its copy and runs the ECO configuration's
       lock, design, bench, coverage and mutant checks beside 1.1's, so the
       ECO's mutant check runs before each landing.
     - the ``pilot-function`` step of ``make ci``
   * - E-4
     - Most leaves near the new flops sit behind the lookup, skid and
       table-row gates. On the lookup gate's leaf ``drop_pilot`` holds 1
       through the estimate hold after a pilot error on ``tlast``, and
       ``DROP_COUNT`` gains about 59. On a table row's leaf the ``pilot``
       bit sets only on register writes to that row.
     - high
     - ``drop_pilot`` hangs on ``drop_range``'s leaf and ``status[3]`` on
       ``status[0]``'s. The stage walks from each leaf to ``clk`` and stops
       unless every cell on the way is a buffer.
     - the ECO stage's log (``clknet_leaf_71_clk`` and
       ``clknet_leaf_64_clk``, reached through buffers); the bench case with
       a pilot error on a ``tlast`` beat in run ``pilot``, in four-state
       simulation of the RTL and of the ECO's netlist and in the sign-off's
       gate-level runs
   * - R4-1
     - The ECO named each new cell after the net that it drives. The
       sign-off's netlist reader stops on a cell and a net of one name.
     - medium
     - New cells end in ``_gate``, and the repair's buffers are renamed to
       ``pilot_repair_N_gate``.
     - sign-off checks ``equiv`` and ``structure``, runs 020 and 021
   * - R4-2
     - ``drop_pilot``'s next value as one AND4 of ``good`` and three early
       inputs left +10.4 ps of setup, below release 1.1's worst path
       (+22.4 ps), because ``good`` ends late in the range check.
     - medium
     - The early inputs meet in an AND3, and ``good`` enters a final AND2
       (+43.0 ps).
     - the ECO stage's timing report, run 020
   * - R4-3
     - The sign-off's layout reader takes an older database schema than the
       layout tool writes, so a ``[frozen]`` start given as release 1.1's
       database cannot be read, and the check fails.
     - low
     - The start is release 1.1's final DEF, which the frozen flow writes
       beside its database, with placement and routing.
     - the ``[frozen]`` check, runs 020 and 021
   * - R4-4
     - A tester pattern for release 1.1 shifts 2,182 bits through chains 4
       and 6, which hold 2,183 flops in release 1.2, so every later bit of
       those chains lands one flop off.
     - low
     - None in the design. The integration notes give both releases' chain
       lengths and say that 1.1's patterns do not fit.
     - integration notes, section Scan
   * - S-1
     - CI takes the flow to its placed database and runs the floorplan and
       equivalence checks there. With the spare stage after that database
       the extended floorplan check finds no group and fails on every
       landing. With it before, about 90 spare flops with tied clocks meet
       the flow's rule against unclocked and unconstrained pins.
     - high
     - The spare stage follows global placement and comes before scan
       stitching and detailed placement, so the placed database and the
       stitched netlist that the equivalence check reads hold the spares.
       The flow's rule, scan stitching, the scan shift check and the
       equivalence log count spare flops apart by name.
     - ``make ci`` (floorplan check and equivalence on the spares); the
       stage reports, 92 spare flop clock pins counted apart; run 023
   * - S-2
     - 1% of the cells over 40 groups is about 15 cells a group. With
       two-input kinds alone, release 1.2's AND4, AND3, NOR3 and AO331
       become 3, 2, 3 and 4 cells, 27 in all, so one 4-bit compare draws on
       four groups up to 30 um apart, and AND4 and AO331 gain logic levels
       on a path with +27.6 ps of slack. RVT alone leaves no fast cell.
     - high
     - A group is derived from release 1.2's change: 24 cells of 13 kinds
       with three-input kinds and three tie cells, nine of them LVT. AND4
       and AO331 map onto NAND2, NOR2, NAND3 and INV at the same number of
       stages, and the change fits one group and three cells of its
       neighbour. 46 groups hold 2.1% of the cells.
     - specification, section Spare cells; the floorplan check holds every
       group to its kinds and counts; run 023
   * - S-3
     - A metal-only ECO hangs a spare flop's clock on a leaf and its scan
       pins in a core chain, to keep full scan and the balance. The
       floorplan check then finds a spare that is untied and in a chain
       and fails. Renaming the flop takes it out of the spare query and
       reads as a cell removed and another added.
     - medium
     - A used spare is one with any input off its group's tie net. It keeps
       its name, and the ECO lists it with the change in
       ``flow/spares_used.txt``. The floorplan check holds only unused
       spares to the tie and chain rules, and fails on a used spare that is
       not listed.
     - specification, section Spare cells; the floorplan check's
       demonstration with a spare input taken off its tie
   * - S-4
     - The plan said that only the timing models change and that the LEF
       does not, before any comparison. The block is synthesized and placed
       again, so the GDS, netlists, SPEF and power map all change, and the
       top must repeat its DRC, LVS and drop for all four instances.
     - medium
     - The integration notes list every changed view and give the LEF result
       only after release 1.2 was built from its commit, its LEF matched
       its manifest's digest and was compared with release 1.3's. Release
       1.3 serves the next full-mask tape-out.
     - run 023 record; integration notes, section Views
   * - S-5
     - Routed databases and GDS are not committed, so a later ECO's
       ``[frozen]`` base-layer item compares with release 1.3 as ``make``
       rebuilds it. A tool version or thread count that moves a cell makes
       the item pass against the rebuild while the delivered masks differ.
     - medium
     - The release note records the SHA-256 digests of the delivered final
       DEF, netlist and GDS, and a later ECO starts only when its rebuild
       matches them. The GDS is now written without time stamps, since
       release 1.2's rebuild gave its DEF and LEF byte for byte but a GDS
       that differed in its dates alone.
     - Tabora-RCB 1.3 release note; run 023 record
   * - M-1
     - The nearest reset-tree leaf to the groups beside the status
       registers (``net1839``, 3 um from a group) has six M6 segments and
       one M7 segment, and 22 of the 35 reset-tree nets and 223 of the 781
       scan-enable nets use M6 or M7. The ECO destroys and routes again each
       net whose pins change, so tapping one deletes or redraws held wiring.
     - high
     - Before it connects anything, the ECO stage lists every net that it
       taps or rewires with the layers that it uses, and stops if one
       reaches M6 or above. Reset and clock leaves, the chain link and the
       scan enable are chosen among nets below M6: the reset leaf taken is
       ``net1831`` on M1 to M4, 31 um from the flop, and ``net1839`` is
       passed over.
     - the stage's tap report (20 nets, none above M5); the frozen layers
       items, runs 024 and 025
   * - M-2
     - The clock root ``clknet_0_clk`` runs on M6 and M7 over the decode and
       the pilot-error cut. The router moves neighbours and clock trunks
       that the ECO never touched, and a moved root changes every clock
       arrival, with 0.36 ps between release 1.3's worst hold (+10.36 ps)
       and the block's 10 ps margin. A rerouted-net ceiling taken from the
       stage's own count bounds nothing.
     - high
     - The changed nets are routed in a scratch session read from the DEF,
       every other net made special with its wiring as special shapes, and
       their wiring is spliced into the edited DEF. The ceiling of 31
       rerouted nets is the planned list (20 tapped nets and 11 new ones),
       set in the configuration before the run. Clock arrivals at every
       sink are compared before and after.
     - sign-off ``nets_rerouted`` 31 and the frozen clock-tree and layers
       items; the clock arrival comparison and hold, run 025 record
   * - M-3
     - A pilot-error beat accepted at the edge that starts the write's core
       cycle W reads the table in W but is checked in W+1 with the new
       switch. A rule that only beats looked up after W see the new value
       needs a second, lookup-stage copy of the switch, which the one-flop
       ECO lacks, so either equivalence or the bench fails on that beat.
     - high
     - The switch acts at the check stage from the beat accepted at the
       start of W, one beat earlier than a table write, and the patched RTL
       feeds ``pilot_off`` to the check with no lookup-stage copy. The
       interface's meeting cases give the boundary beat.
     - the pilot run's boundary beat; fault entries for the switch acting a
       cycle early and a cycle late; equivalence, runs 024 and 025
   * - M-4
     - Release 1.2's CI ran the sign-off command's lock, design and bench
       groups on the ECO's configuration, but the plan had CI run only the
       bench on the patched copy, so a patch that breaks coverage or the
       design checks lands unseen.
     - medium
     - CI applies the patches, runs the model's tests and every bench run on
       the copy, regenerates its cases and compares them, and runs the
       sign-off command's lock, design, bench, coverage and mutant checks on
       the ECO's configuration.
     - ``make ci``, step ``switch-function``
   * - M-5
     - ``CHECKS`` must keep its value through a register-port reset, and a
       patch that clears it there passes every planned fault.
     - medium
     - A fault entry clears ``pilot_off`` on the register-port reset, and
       the bench reads ``CHECKS`` after that reset.
     - fault entry ``switch_port_reset``; the pilot run's read after the
       register-port reset
   * - M-6
     - The technology LEF's VIA12 carries an M1 shape, so each new via on a
       spare's pin, and each removed one on a tied input, can read as an M1
       change, and V1 changes in any case.
     - low
     - A trial on one spare decided that M1 cannot be held: the frozen
       layers item found a new VIA12 on each of the spare's two tie nets and
       on its output. M1 and V1 are listed among the changed masks, with M2
       to M5 and V2 to V4.
     - the one-spare trial and the frozen layers items, run 024 record;
       Tabora-RCB 1.4 release note
   * - T-1
     - The kit's flop models are zero-delay primitives, so a flop on a short
       clock branch changes in the time step in which its chain neighbour
       behind a further gate level samples SI, and a correct pattern fails.
       The bench's race-free models and the ATPG both read the same Liberty,
       and the clock gate has only a state table, so a cell function read
       wrongly would pass both.
     - high
     - Every cell kind of the netlist is compared with the kit's own Verilog
       model, exhaustively over its inputs and by sequences for the flops
       and the clock gates, through both the bench's model and the ATPG's
       reading, before either is trusted. The bench stays on race-free
       models and the ATPG reads the clock gate from its state table. The
       check found the bench's reset synchronizer model wrong when one of
       two asserted asynchronous pins is released, and that was fixed.
     - ``make cell-check`` and ``cell-check-demo``, run 026
   * - T-2
     - With a time limit on each SAT call, a fault that finishes just inside
       the limit on a quiet machine times out on a busy one, so the pattern
       count, the compaction and the digest change at the same thread count.
     - medium
     - Each SAT call is bounded by a number of conflicts. Faults are solved
       in groups taken in fault order and merged in fault order, and each
       group's patterns are simulated before the next group is formed, so
       the result does not depend on the thread count or the machine's load.
     - ``make atpg-repeat``, and the same digest at 2, 4 and 8 threads, run
       026
   * - T-3
     - The tie cells under kept constant registers (``u_drift`` CORDIC
       ``z_q[0]``) and the reset synchronizers are detectable, so counting
       tie cells as untestable removes detectable faults from the
       denominator. Forcing an unused spare's fault reaches no flop, so a
       redundancy sample drawn from all of UD passes even if the proofs are
       wrong.
     - medium
     - Tie-cell faults get the same proofs as every other fault. The unused
       spares are checked structurally (outputs without loads, inputs on tie
       nets). The forced sample of undetectable faults is drawn from the
       redundant and blocked faults alone.
     - ``make fault-sample`` and ``fault-sample-demo``, run 026
   * - T-4
     - A command register drives the SRAM pins directly, so a write, a read
       and a capture take three pulses, and a two-pulse fallback observes
       nothing through a macro. The size of the macros' shadow was a guess.
     - low
     - The shadow is counted from the netlist: 654 buffers and inverters
       feed only macro inputs, 622 cell inputs sit on macro outputs, and
       2,770 pin faults are observed only at macro inputs (0.56%). With the
       faults masked by macro outputs the macros leave 5,425 faults AU
       (1.1%). Internal test coverage reaches 97.67% without patterns
       through the macros, so the three-pulse fallback is sized in the
       verification note and not built.
     - model and coverage reports of ``make atpg ECO=switch``, run 026
   * - G-1
     - The bench fails any unstalled estimate hold that is not exactly 59
       cycles, so one stage added on the DMRS path or in the estimator fails
       the workload run although 60 is within the 64-cycle limit, and two
       contexts a cycle cannot shorten the hold, since the tracking-state
       macro has one read and one write port. Scaled to 678.168 ps from the
       base grade's slacks, the CORDIC stages needed about 103 ps and the
       products about 93 ps, more than the loop's 78 ps, the one class that
       the plan had sized.
     - high
     - The fast grade keeps release 1.4's cycle behaviour exactly and adds no
       stage: a speed fix may only retime across existing registers or
       restructure between them, each diff in ``fast/`` naming the class that
       it fixes. A baseline sized every class first, with the base grade's
       flow unchanged at the new period. Before any repair, with an ideal
       clock, the placed netlist missed by 21.2 ps in the ramp, 5.7 ps in the
       CORDIC stages and 4.1 ps in the output buffer, and the products and
       the loop had slack; the flow's own repair closed every class, so no
       RTL diff was needed and the grade's RTL is release 1.4's.
     - baseline, run 028 record; bench ``workload`` on the grade's copy at
       678.168 ps (128 of 128 unstalled holds exactly 59 cycles, 2.000 RE per
       cycle), runs 030 and 031
   * - G-2
     - The plan scaled the stream port budgets with the period, to 308.4 ps
       in and 270.9 ps out. They are the neighbours' clock-to-output and the
       top's wires in an unchanged floorplan, which a faster clock does not
       shorten, and against 325 ps ``s_axis_tready`` would have been about
       37 ps late at the beam combiner while passing the scaled budget.
     - high
     - The grade's constraints and locked limits keep 370 ps in and 325 ps
       out on the stream ports, and the scan ports in ``func`` take the same
       figures. The baseline sized ``s_axis_tready`` and ``m_axis_tvalid``:
       their worst paths run from the core reset synchronizer and had 85 ps
       before repair, so their register and reset branch did not move.
     - sign-off ``sdc`` and ``slack`` items on the grade's configuration;
       views check and port-group table in the integration notes, run 031
   * - G-3
     - The grade's sign-off names the bench in its copy under ``build/fast``,
       and the grade's diffs are applied to that copy, so a diff that also
       edited the copy's bench (its 59-cycle hold, say) or a case file would
       pass the lock, since the committed bench and the switch's bench patch
       are unchanged. The plan also named a second list of open items, which
       the sign-off refuses.
     - high
     - The step that applies the grade's diffs stops on any path outside
       ``rtl/`` or through ``..``, and then compares the copy's ``tb/``,
       ``tests/cases/``, ``model/`` and ``design.json`` with release 1.4's
       patched copy byte for byte. The grade adds no row to
       ``signoff/pending`` for the bench, gate-level simulation, coverage or
       mutants, since its function is release 1.4's.
     - ``make fast-source-demo GRADE=fast`` (a diff that sets the hold to 60,
       the same diff through ``rtl/../tb``, a reference bench one byte
       longer), in CI and runs 030 and 031
   * - H-1
     - The first mended handshake fed the asynchronous assertion of
       ``cfg_core_rst_n`` to three samplers on one ``cfg_clk`` edge:
       ``cfg_ack_q``, ``core_request_q`` and the latch of the ``cfg_rdata``
       gate. With ``rst_n`` falling 5 ps before the edge that takes the
       acknowledge, ``cfg_ack_q`` could keep its old value while
       ``core_request_q`` took the new one: ``cfg_ack`` rose, the request
       stayed up a cycle, and after a 0.6 ns reset the core wrote again. In a
       read, ``cfg_ack`` could rise without the load, showing the previous
       read's data.
     - medium
     - ``cfg_ack_q`` alone takes the reset into its next state.
       ``core_request_q`` follows ``cfg_ack_q`` a cycle later, ``cfg_rdata``
       loads at every edge at which an acknowledge could be taken, and the
       core side of the handshake stays in reset until the register port's
       side has left it (``u_cfg_reset_sync``), so it cannot act on the
       request or read again within that cycle.
     - fault entries ``regport_taken``, ``regport_request`` and
       ``regport_core_side`` (bench ``core_reset``); sign-off ``crossings``
       and ``constrained`` items, run 034
   * - H-2
     - The plan said the rule held at any phase. The order is decided at the
       ``cfg_clk`` edge by the reset as it reaches ``u_core_reset_cfg``, up to
       500 ps after the pin: with 300 ps of wire, ``rst_n`` falling 200 ps
       before the edge left ``cfg_ack`` rising after it, and the write
       acknowledged was then cleared by the reset.
     - low
     - No synchronous design can avoid such a window. The specification's
       section Resets and the interface's row for a register access during a
       core reset state it: a reset that arrives after the edge, or within
       its flop's setup time, counts as after ``cfg_ack``.
     - documents only; the bench's events have no wire delay
   * - H-3
     - A write acknowledged with ``cfg_req`` held high, then a register-port
       reset, alone or with a core reset: the held request was taken as a
       new access and the write performed again, which the plan did not say
       and which a core reset alone never does.
     - low
     - The register-port reset abandons the handshake, so a request still
       high after it is a new one. The specification's section Resets and
       the interface's row for a register access during a register-port
       reset say so.
     - documents only
