Tabora-RCB specification
========================

Tabora-RCB combines the repetitions of coverage-enhanced PUSCH users in the
uplink baseband of a massive-MIMO radio unit. Beam-combined resource elements
(REs) of up to ``CONTEXTS`` users arrive interleaved, two per beat, on an
AXI4-Stream from the beam combiner. For each repetition after the first we
correlate the user's two DMRS symbols against the first repetition's DMRS,
turn the correlations into a phase and a frequency drift, derotate the data
with that phase ramp and add it into one accumulator per RE. The last
repetition streams the combined REs out to the demapper.

The block is hardened as one flat ASAP7 level, ``tabora_rcb``, clocked at
1228.8 MHz (ten times the 122.88 Msps sample clock). It takes one beat of two
REs every cycle, 2.46 G RE/s, against 1.47 G RE/s for 16 full-carrier layers.
The baseband places four copies, one per 100 MHz carrier.

The ports, the stream formats and the register map are given in the interface
description (Tabora-RCB interface). This document gives the function, the
number formats bit by bit, the units and their pipelines, the floorplan and
the clocking. The Python model follows it bit for bit.

Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``CONTEXTS``
     - 16 to 32 (32 planned)
     - user contexts, each with a table entry, a ramp entry, a correlation
       entry and a tracking-state word
   * - accumulators
     - 2,048 of 32-bit I/Q
     - 1,024 pair addresses, each holding one RE of lane 0 and one of lane 1
   * - reference store
     - 256 pairs (512 subcarriers)
     - first-repetition DMRS REs, both lanes of a pair in one word
   * - write-back distance ``D``
     - 5 cycles
     - from an accumulator's read at its bank to its write
   * - estimate hold
     - at most 64 cycles
     - from the last beat of a DMRS symbol to ``s_axis_tready`` high,
       admission bubbles included, unless ``m_axis_tready`` stays low until
       the output credits run out

The requirements put the block at about 50,000 cells, and synthesis gives
48,073 (run 012). The sign-off's size figure plans 100,000 cells, twice that
estimate, because synthesis settings alone move the count by half. Its size
check bounds the synthesized netlist at 1.5 times the figure, 150,000 cells,
and so catches a netlist that has grown out of all proportion (a memory
inferred as flops, an unrolled loop), not a change of a few per cent. The
frozen outline bounds the design more closely: the die is at most
30,985 um2 (Floorplan).

Operation
---------

Traffic
~~~~~~~

A user (context) repeats its transport block over 2 to 32 slots. Each
repetition has 14 symbols, numbered 0 to 13. Two of them carry DMRS: the first
DMRS symbol ``dmrs1`` and the additional one ``dmrs2``, with
``dmrs1 < dmrs2``, both set in the context table. The other twelve are data
symbols. A repetition begins with its ``dmrs1`` symbol, so a context sends no
data symbol below ``dmrs1``; such beats are outside this specification. The beam combiner has removed the pilot sequence, so a DMRS RE is
the channel seen by that subcarrier.

Within one OFDM symbol the combiner sends the beats of every active context,
in any interleaving, and marks the symbol's last beat with ``s_axis_tlast``.
Both REs of a beat belong to one context and to adjacent subcarriers: lane 0
holds the even subcarrier ``sc`` and lane 1 holds ``sc + 1``. A context's
beats in a symbol are either all DMRS or all data. Each beat's TUSER carries
the context, the symbol, the lane 0 subcarrier and the DMRS, first-repetition
and last-repetition flags.

Each context covers ``width`` pairs starting at subcarrier ``first_sc`` of the
carrier (``first_sc`` even, carrier numbering 0 to 3275). A beat's pair index
is ``x = (sc - first_sc) >>> 1``. The table must hold ``dmrs1 < dmrs2``; a
``dmrs2`` update with any other setting is outside this specification. A beat
with ``sc < first_sc`` or ``x >= width`` is out of range. It is dropped, and the
RANGE status bit is set. A beat whose context is disabled, or not below
``CONTEXTS``, is dropped, and the DROPPED status bit is set. A DMRS beat whose
symbol is neither ``dmrs1`` nor ``dmrs2`` is a pilot error (release 1.2). It
is dropped, and the PILOT status bit is set. A beat that is both disabled
and out of range sets only DROPPED, and a pilot error that is also disabled
or out of range sets only the bit of that cause, so every dropped beat sets
one bit and counts once in the drop counter. Release 1.1 has no pilot check
and takes a DMRS beat whose symbol is not ``dmrs1`` as ``dmrs2``, so a third
DMRS symbol runs the drift loop twice in one repetition.

Repetitions
~~~~~~~~~~~

The first repetition is the reference frame:

- its ``dmrs1`` beats are written into the reference store as received;
- its ``dmrs2`` beats are correlated against the reference store, which gives
  its own drift ``d1``;
- its data symbols are written with phase 0 and drift 0 in every symbol.

A later repetition ``r``:

- correlates its ``dmrs1`` beats against the reference store, which gives its
  phase ``p``;
- correlates its ``dmrs2`` beats, which gives the drift measured in this
  repetition and updates the tracked drift ``f``;
- derotates data symbol ``s`` by ``p + (f - d1) * (s - s1)`` and adds it into
  the accumulators, with ``s1 = dmrs1``. Data symbols between the two DMRS
  symbols use ``f`` as it stood before this repetition's update.

Every repetition thus lands in the first repetition's frame. On the last
repetition each sum is sent out instead of being written back. A repetition
that is both first and last sends the derotated product (phase 0) directly.

After every symbol that carried a DMRS beat of any context,
``s_axis_tready`` falls and the estimator updates each context that received
DMRS in that symbol. The combiner holds the next symbol for 64 cycles, so the
estimator must finish within that time.

Number formats
--------------

Notation
~~~~~~~~

All values are two's complement unless marked unsigned.

- ``wrap_n(v)`` is ``v`` reduced modulo ``2^n`` into ``[-2^(n-1), 2^(n-1))``.
- ``rnd(v, m)`` is ``floor((v + 2^(m-1)) / 2^m)`` for ``m > 0`` (round half
  up, an arithmetic shift after adding half), and ``v`` for ``m = 0``.
- ``sat_n(v)`` clamps ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``.
- ``v >>> i`` is ``floor(v / 2^i)``.
- An angle is a 16-bit binary angle: ``2^16`` units are one turn, and the
  same bits read as signed or unsigned give the same angle.

REs
~~~

An input RE is 16-bit I and Q. Lane 0 is ``tdata[15:0]`` (I) and
``tdata[31:16]`` (Q), lane 1 is ``tdata[47:32]`` and ``tdata[63:48]``.

Complex multiply
~~~~~~~~~~~~~~~~

Both lanes use the same multiplier form. For an RE ``(a, b)`` and operand
``(c, s)``, all four 16-bit:

- ``yI = rnd(a*c + b*s, 13)``
- ``yQ = rnd(b*c - a*s, 13)``

Both results fit in 20 bits, since ``|a*c + b*s| <= 2^31``. On data beats
``(c, s)`` is ``(cos, sin)`` of the phasor, so ``y = x * exp(-j*phi)``. On
DMRS beats it is the reference RE ``(ref I, ref Q)`` of the same lane and
pair, so ``y = x * conj(ref)``. Each output component is one partial-product
array with the rounding constant ``2^12`` as an extra row and a single
carry-propagate adder, after "My 31% Speed-up By Hand-Tweaking DW Arithmetic"
(ESNUG 393, item 11).

Correlation
~~~~~~~~~~~

For a correlated DMRS beat of context ``c`` the two lanes' products are
summed (21 bits) and accumulated into the context's correlation entry, I and
Q apart, at 28 bits with saturation:

- ``C_I[c] = sat_28(C_I[c] + y0I + y1I)``, likewise ``C_Q``.

A context may be up to 1,024 pairs wide, its reference words wrapping
modulo 256, so a DMRS symbol can bring 1,024 sums of up to ``2^19`` each and
the accumulate must saturate. The sums stay within 28 bits while
``width * (|x| * |ref| + 2^12)`` is below ``2^39`` for the DMRS REs ``x`` and
their references ``ref``, for example 1,024 pairs at magnitude 20,000. Beyond
that a clamped component no longer keeps I and Q in proportion, so the phase
estimate is biased. The accumulate is one cycle, because DMRS beats of one
context can arrive back-to-back. The estimator reads an entry and clears it
in the same cycle.

Phasor
~~~~~~

Each context has a ramp entry: phase ``p`` (16-bit angle), drift difference
``delta`` (23-bit, in units of ``2^-7`` angle units) and first DMRS symbol
``s1`` (4 bits). A first repetition's data beats take ``phi = 0`` whatever
the entry holds. For a later repetition's data symbol ``s``:

#. ``n = s - s1``, signed, -15 to 15.
#. ``phi = wrap_16(p + rnd(delta * n, 7))``.
#. ``k12 = ((phi + 8) >>> 4) mod 4096``, the top 12 bits of the rounded
   phase, unsigned.
#. ``q = k12[11:10]``, ``k = k12[9:0]``.
#. From the quarter-wave table ``S[i] = floor(32767 * sin(2*pi*i/4096) + 0.5)``
   for ``i = 0..1023``, with ``S[1024] = 32767``: ``sn = S[k]``,
   ``cs = S[1024 - k]``.
#. By quadrant: ``q = 0`` gives ``(cos, sin) = (cs, sn)``, ``q = 1`` gives
   ``(-sn, cs)``, ``q = 2`` gives ``(-cs, -sn)`` and ``q = 3`` gives
   ``(sn, -cs)``.

Sine and cosine are thus Q1.15 from a 12-bit phase, with +1 represented as
32767. Phase 0 gives ``(32767, 0)``.

Accumulation
~~~~~~~~~~~~

Accumulators are 32-bit I and Q. The 20-bit products are sign-extended.
Sums wrap modulo ``2^32``, which never happens in use, since 32 repetitions
of 20-bit products need 25 bits.

================  ======================================  ====================
Flags             Accumulator                             Output
================  ======================================  ====================
first, not last   ``A = y``                               none
neither           ``A = A + y``                           none
last, not first   unchanged                               ``A + y``
first and last    unchanged                               ``y``
================  ======================================  ====================

Angle
~~~~~

The estimator turns a correlation ``(X, Y)`` (28 bits each) into a 16-bit
angle ``A``:

#. If ``X = 0`` and ``Y = 0``, ``A = 0``.
#. Normalize. ``t = (X xor sign(X)) or (Y xor sign(Y))`` over bits 26 to 0,
   where ``sign`` repeats bit 27. The shift ``m`` is the count of leading
   zeros of ``t`` over those 27 bits (27 when ``t = 0``). Then
   ``x0 = (X * 2^m) >>> 10`` and ``y0 = (Y * 2^m) >>> 10``, 18 bits each.
#. Half plane. If ``x0 < 0``: ``x = -x0``, ``y = -y0``, ``z = 2^17``.
   Otherwise ``x = x0``, ``y = y0``, ``z = 0``.
#. Sixteen CORDIC vectoring iterations, ``i = 0..15``, with ``x`` and ``y``
   at 21 bits and ``z`` an 18-bit unsigned angle (``2^18`` per turn):

   - if ``y >= 0``: ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
     ``z' = z + T[i]``;
   - else: ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
     ``z' = z - T[i]``;

   with ``T[i] = floor(2^18 * atan(2^-i) / (2*pi) + 0.5)``, so ``T[0] = 32768``.
#. ``A = ((z + 2) >>> 2) mod 2^16``.

A zero correlation gives angle 0 by rule 1, so a context with no usable DMRS
energy gets phase 0.

Drift loop
~~~~~~~~~~

The tracking state of a context is ``f`` and ``d1``, each 23 bits in units of
``2^-7`` angle units per symbol, stored as one 46-bit word (``f`` in bits 22
to 0, ``d1`` in bits 45 to 23). The symbol distance is
``dist = dmrs2 - dmrs1`` (1 to 13) and ``R[dist] = floor(2^16 / dist + 0.5)``
(17 bits unsigned, ``R[1] = 65536``). The loop gain is ``2^-k`` with ``k``
from the context table (0 to 7). ``A`` is the angle of the context's
correlation, read as signed.

.. list-table::
   :header-rows: 1

   * - DMRS symbol
     - Ramp entry written
     - Tracking state
   * - first repetition, ``dmrs1``
     - ``p = 0``, ``delta = 0``, ``s1 = dmrs1``
     - not read, not written
   * - first repetition, ``dmrs2``
     - unchanged
     - ``d1 = wrap_23(rnd(wrap_23(A * 2^7) * R[dist], 16))``; ``f = d1``
   * - later repetition, ``dmrs1``
     - ``p = A``, ``delta = wrap_23(f - d1)``, ``s1 = dmrs1``
     - read, not written
   * - later repetition, ``dmrs2``
     - ``p`` and ``s1`` unchanged, ``delta = wrap_23(f' - d1)``
     - read; ``f' = wrap_23(f + rnd(q, k))``, ``d1`` unchanged

For a later repetition's ``dmrs2`` the loop error is formed in angle units and
wrapped before the division, so that a drift near half a turn between the
DMRS symbols is not folded:

- ``g = wrap_23((A - p) * 2^7 - f * dist)``
- ``q = wrap_23(rnd(g * R[dist], 16))``
- ``f' = wrap_23(f + rnd(q, k))``

Take DMRS at symbols 0 and 11 and ``k = 1``. The first repetition advances
178 degrees between them, so ``d1`` is 16.18 degrees per symbol. The second
advances 182 degrees, which reads as -178. The error is then
``-178 - 178 = -356``, which wraps to +4 degrees, and ``f`` moves to
16.36 degrees per symbol, as it should. Averaging the wrapped angle
differences instead would give ``f = 0`` and derotate symbol 13 about
215 degrees off.

The first repetition initializes the state without reading the macro, so a
context never reads a previous user's state.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tabora_rcb``
     - top: the units, the reference store ``u_ref``, reset synchronizers
   * - ``rcb_in``
     - input register, skid buffer, TUSER decode, context table lookup, range
       and enable checks, accumulator and reference addresses, bank admission
       and output credits, ``s_axis_tready``, DMRS hold
   * - ``rcb_ctx_table``
     - context table in core flops, written and read through the register
       port, status and drop counter
   * - ``rcb_phasor``
     - ramp entries in flops, phase per beat, quarter-wave sine/cosine table
   * - ``rcb_cmul``
     - both lanes' complex multipliers, operand select, rounding to 20 bits
   * - ``rcb_corr``
     - lane sum, correlation register file (``CONTEXTS`` x 2 x 28 bits),
       saturating single-cycle accumulate, DMRS-seen flags, read-and-clear
       port for the estimator
   * - ``rcb_drift``
     - sweep, angle, drift loop, tracking state in the register file macro
       ``u_state``, ramp entry writes
   * - ``rcb_acc`` (``u_acc0``, ``u_acc1``)
     - one lane's four banks ``u_bank0`` to ``u_bank3``, bank-side
       registers, write-back buffers with forwarding, 32-bit adders
   * - ``rcb_out``
     - output buffer with credit return to ``rcb_in``, register slice to
       ``m_axis``
   * - ``rcb_regport``
     - ``cfg_clk`` side of the register port and the four-phase handshake
       into the core domain
   * - ``rcb_sram_256x64``, ``rcb_rf_32x46``, ``rcb_icg``, ``rcb_sync``,
       ``rcb_reset_sync``
     - wrappers of the SRAM, the register file macro, the clock gate, the
       two-flop synchronizer and the reset synchronizer

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instances
     - Master
     - Use
   * - ``u_acc0.u_bank0..3``, ``u_acc1.u_bank0..3``
     - ``fakeram_256x64``
     - accumulators: lane L, bank B holds pair addresses ``a`` with
       ``a[1:0] = B`` at word ``a[9:2]``; I in bits 31 to 0, Q in 63 to 32
   * - ``u_ref``
     - ``fakeram_256x64``
     - reference store: word ``w`` holds lane 0 (bits 31 to 0) and lane 1
       (bits 63 to 32) of one pair, each RE with I in its low half
   * - ``u_drift.u_state``
     - ``fakeregfile_32x46``
     - tracking state ``f`` and ``d1`` per context; one read and one write
       port, both on ``clk``

Each ``fakeram_256x64`` is single-ported with a 218 ps read and 50 ps of setup
and hold on every input, from a typical-only timing view, which sign-off
derates by 10%. Each macro sits behind its wrapper. The project has its own
simulation models of both masters, with exactly the layout's pins: a write
replaces the word, a read returns it one cycle later, and the read data holds
while the macro is idle or writing.

Addresses
~~~~~~~~~

For a beat of context ``c`` with symbol ``s`` and pair index ``x``:

- data symbol ordinal ``j = s - [s > dmrs1] - [s > dmrs2]`` (0 to 11 for
  the twelve data symbols);
- accumulator pair address ``a = (acc_base + j * width + x) mod 1024``;
- reference word ``w = (ref_base + x) mod 256``.

A context's accumulator area is thus ``12 * width`` pairs from ``acc_base``,
and its reference area ``width`` words from ``ref_base``. The 1,024 pairs
therefore hold at most 85 pairs of allocation (170 subcarriers) over all
contexts streaming at once, for example 32 users of two or three pairs or 14
users of one PRB. Accumulator areas may overlap under the rule given in
Banks and write-back. Reference areas may overlap too, because reference words
are written and read in beat order from the issue register. The block checks
neither kind.

Banks and write-back
~~~~~~~~~~~~~~~~~~~~

Both lanes use the same pair address, so the two ``rcb_acc`` units work in
lockstep. Each bank makes one access per cycle. A data beat reads its bank
when it arrives there (unless it is a first repetition) and writes the new
sum ``D = 5`` cycles later (unless it is a last repetition). ``D`` is not a
multiple of 4, so a context's consecutive pairs never meet their own
write-back in one bank.

A write whose bank is being read that cycle waits in that bank's two-entry
buffer. Reads have priority. A buffered write drains in the first cycle its
bank is free, oldest first, and a new write behind a non-empty buffer joins
the buffer. A read of an address that a buffered write holds returns the
buffered data (the newest entry for that address).

Contexts' areas may overlap, for example to add two contexts into one set
of sums. Beats that hit one accumulator at least ``D + 1 = 6`` cycles apart
at its bank add in order, since a read of a word whose write still waits in
the buffer returns the buffered sum. Beats fewer than 6 cycles apart at the
bank are outside this specification: the later one may or may not include
the earlier one's sum.

Admission
~~~~~~~~~

``rcb_in`` issues beats from its skid buffer through an admission stage. It
keeps an exact copy of every bank buffer's occupancy, computed from the beats
it has issued and shifted to the time each read reaches its bank. It inserts
a bubble rather than issue a beat whose read would overflow a buffer. A bubble
stalls the skid buffer, and ``s_axis_tready`` follows the skid buffer's free
space, so no write is ever lost under any traffic.

Traffic runs at full rate when consecutive beats' pair addresses rotate
through the four banks. Within one user sent PRB by PRB they do by
construction. Users that share one PRB (MU-MIMO layers) and are sent pair by
pair would all read one bank in a row if their bases were equal modulo 4, and
so would a run of users narrower than a few pairs sent one after another.
Such users must get accumulator bases whose residues modulo 4 continue the
rotation (0, 1, 2, 3, 0, ...) in the order the combiner sends them: each
user's base is one more, modulo 4, than the pair address of the beat sent
before its first beat. The model's bank analysis runs both orders, every base alignment and ``D``
from 3 to 10 (not multiples of 4) and prints the largest number of writes
waiting in one bank. With the rule, at most one write waits and the stream
runs at 2 RE per cycle at every ``D``. Fourteen users of one PRB with equal
residues at ``D = 5`` leave nine writes waiting and run at 1.17 RE per cycle
without admission's bubbles breaking anything.

The output buffer returns one credit to ``rcb_in`` for every beat that leaves
on ``m_axis``. ``rcb_in`` issues a last-repetition beat only while it holds a
credit, so ``m_axis_tready`` low never loses data. Dropped beats and DMRS
beats take no credit. The buffer is deep enough that credits never stall a
sustained stream while ``m_axis_tready`` is high.

Estimator schedule
~~~~~~~~~~~~~~~~~~

Each DMRS beat that is not dropped sets its context's DMRS-seen flag and
records whether it was a first repetition and whether its symbol is ``dmrs1``
(the last DMRS beat of the context in the symbol decides both). When the beat
that carries ``s_axis_tlast`` is accepted in a symbol that carried any DMRS,
``s_axis_tready`` falls in the next cycle. The pipeline drains into the
correlation register file, and the estimator then sweeps the contexts one per
cycle, in order 0 to ``CONTEXTS - 1``. Only flagged contexts are updated, as
the drift loop table says, and their flags are cleared. ``s_axis_tready``
rises once the last context's ramp entry and state word are written.

The budget, in cycles, from the accepted ``tlast`` beat to the first cycle with
``s_axis_tready`` high:

==========================================================  ==================  ==================
Step                                                         Cap                 RTL
==========================================================  ==================  ==================
drain: DMRS path from acceptance to the accumulate           12                  12
sweep, one context per cycle                                 ``CONTEXTS``        ``CONTEXTS``
estimator pipeline                                           15                  14
``s_axis_tready`` register                                   1                   1
total                                                        ``CONTEXTS`` + 28   ``CONTEXTS`` + 27
==========================================================  ==================  ==================

The DMRS path is capped at 12 stages and the estimator at 15, so one context
per cycle suffices and the single read and write port of the state macro are
enough. The testbench
measures the hold with all 32 contexts flagged and the last DMRS beat on the
highest context, and prints the largest value as ``estimate_latency_cycles``.

Pipelines
~~~~~~~~~

A beat moves one stage per cycle after issue and never overtakes another, so
output beats leave in the order their inputs were accepted. Every accepted
beat passes the skid buffer and takes an issue slot, a dropped one with its
valid low, so a dropped ``tlast`` beat still ends its symbol.

.. list-table::
   :header-rows: 1

   * - Stage group
     - Cycles
     - Work
   * - input
     - 3
     - pin register; table lookup, range and enable checks and the two
       address terms (``acc_base + x`` and ``j * width``); skid buffer head,
       address sum and admission into the issue register
   * - operand
     - 4
     - reference read on DMRS beats, or ramp read, phase, sine/cosine table
       and quadrant on data beats
   * - multiply
     - 3
     - Booth partial products, compression with the rounding row, final adder
   * - correlate
     - 2
     - lane sum register, then the single-cycle accumulate
   * - accumulate
     - 6
     - transfer to the lane's wing, bank read, read data registered beside
       the bank, 32-bit add, sum register; the write reaches the bank ``D``
       cycles after the read
   * - output
     - 2
     - output buffer of 20 beats and the register slice to ``m_axis``
   * - estimator
     - 14
     - read and leading-zero count, normalize and half plane, seven stages
       of two CORDIC iterations and one of one, angle and loop error,
       ``g * R`` partial products, ``q`` and ``f - d1``, loop update and
       write registers

The DMRS path from acceptance to the accumulate is 3 + 9 = 12 cycles, and
the estimator's first read comes 9 cycles after the ``tlast`` beat's issue.
The hold is then 12 + ``CONTEXTS`` + 14 + 1 cycles when nothing stalls the
input, 59 at 32 contexts and 43 at 16. Each beat in flight needs an output
credit for the 18 cycles from issue until its credit returns, so 20 credits
leave two for short drops of ``m_axis_tready``.

Resets
------

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in every domain that it reaches, two edges of that domain's
clock after it rises:

- ``rst_n`` through ``u_core_reset`` on ``clk``, and through
  ``u_core_reset_cfg`` on ``cfg_clk`` for the register port's side of the
  handshake;
- ``cfg_rst_n`` through ``u_port_reset`` on ``cfg_clk``.

Other flops that need a reset take the synchronized reset synchronously.
Datapath flops have no reset. ``s_axis_tready``, ``m_axis_tvalid`` and
``cfg_ack`` are each a register ANDed with the domain's synchronized reset,
so each falls as soon as its reset is asserted and no port accepts a
transfer in the first cycle of a reset.

Core reset (``rst_n``) alone:

- every context becomes disabled and every table field, DMRS-seen flag,
  status bit and the drop counter clears; ramp entries, correlation sums and
  the tracking state are not reset, since each first repetition writes them
  before use;
- beats in flight are lost, ``m_axis_tvalid`` falls, and the output buffer
  empties;
- ``s_axis_tready`` is low in the first cycle after ``rst_n`` rises and
  rises within four cycles;
- the memories keep their contents, which have no meaning once the table is
  cleared;
- a register access whose ``cfg_ack`` had not yet risen when the reset came
  waits, and is performed once the core domain is out of reset, even if the
  core had performed it before the reset. Only then is it acknowledged, so its write
  takes effect and a read returns the state after the reset. An access whose
  ``cfg_ack`` rose before the core reset is complete, is never performed
  again however long ``cfg_req`` stays high, and has what it wrote cleared
  by the reset. The order of the two is decided at the ``cfg_clk`` edge that
  would raise ``cfg_ack``, by the reset as it arrives at ``u_core_reset_cfg``
  (up to 500 ps after the pin): a reset that arrives after that edge, or
  within the setup time of its flop, counts as after ``cfg_ack``;
- the core side of the handshake leaves the reset only once the register
  port's side has, about two ``cfg_clk`` cycles after ``rst_n`` rises, so a
  register access waits that long after a core reset.

Register-port reset (``cfg_rst_n``) alone:

- ``cfg_ack`` falls and the register port's side of the handshake returns to
  idle; it takes a new request only once the core side's acknowledge has
  fallen. A ``cfg_req`` still high after the reset is a new request, even
  if its access was acknowledged before, so that access is performed again,
  also when a core reset came at the same time;
- the streams and the table are unaffected, except that a write in flight
  may or may not take effect.

Clocks and test
---------------

``clk`` (813.8 ps) runs the whole datapath. ``cfg_clk`` (200 MHz,
asynchronous to ``clk``) runs only ``rcb_regport`` and the two reset
synchronizers of its side. Only the register-port handshake crosses between
them, and the core reset also reaches the ``cfg_clk`` side:

- The core sees a request of its own (``core_request_q``), which rises when
  a request is taken and falls in the cycle after ``cfg_ack`` rises. It and
  the core's acknowledge each pass a two-flop synchronizer.
- Address, write data and write enable are loaded only when a request is
  taken, and stay unchanged while the core's request is high.
- The core loads its read data only while its acknowledge is low.
  ``cfg_rdata`` is loaded at every ``cfg_clk`` edge at which an acknowledge
  could be taken, the one that raises ``cfg_ack`` among them.
- The core reset on ``cfg_clk`` (``cfg_core_rst_n``, from
  ``u_core_reset_cfg``) clears the acknowledge synchronizer and holds off the
  rise of ``cfg_ack``, so an acknowledge on its way when the core reset comes
  is never taken. ``cfg_ack_q`` is the one flop that samples its assertion,
  so the acknowledge and the reset are ordered in one place.
- The core side of the handshake (the request synchronizer and the access,
  capture and acknowledge flops) stays in reset until ``cfg_core_rst_n`` has
  risen and passed a two-flop synchronizer back (``u_cfg_reset_sync``). So
  it never acts on a request from before ``cfg_ack_q``'s decision, and never
  reads while ``cfg_rdata`` may load.

Clock gates (``rcb_icg``, with their test enable on ``scan_en``) gate the
context table rows, the ramp entries, the correlation entries, idle pipeline
stages, each bank's command data and write-back buffer entries, and the
multiplier stages. A bank register group's gate is enabled by exactly the
condition under which the group loads, so each register takes the same
values in the same cycles as with a load enable. The multiplier stages are
enabled by the pipeline valid of the beat entering them (I+5 to I+7), so in
a cycle without a beat they hold rather than load. The accumulators and the
correlation lane sum take the products only with a valid beat at I+7, so no
port can see the difference.

Every macro clock pin has a gate of its own in the macro's wrapper, enabled
by that pin's access: ``ce_in`` for each 256x64 SRAM, the read enable for the
register file's ``rclk`` and the write enable for its ``wclk``. The enable
still reaches the macro's own enable pin. A gated cycle is therefore one in
which the macro would neither read nor write, and in such a cycle the macro
keeps its contents and its read data holds, exactly as it does on an edge
with its enable low. The gates change no value that a macro stores or
shows, so the function is that of ungated macros. They exist because the
macros' timing views charge the clock pin's energy on every edge, enabled or
not (section Power).

Full scan uses eight chains. Chains 0 to 6 hold the core domain and chain 7
the ``cfg_clk`` domain, so no chain mixes clocks and none ends on a
synchronizer's first stage. Flops are swapped for scan flops after the
floorplan and stitched by location after the first global placement. Scan
shift runs at 100 MHz in mode ``shift`` with ``scan_en`` high. The scan ports
exist in the RTL, where ``scan_out`` is tied low.

Floorplan
---------

The outline is a 4:1 strip between the beam combiner (north) and the
demapper (south), sized from synthesis at 54% utilization of the core and
fixed at RTL freeze. Each flop counts with the area of its scan twin, since
flops are swapped after the floorplan.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cell area
     - 9,208.5 um2
     - 48,073 cells after synthesis, flops at scan-flop area
   * - macro area
     - 6,422.3 um2
     - nine 16.72 x 42.0 um SRAMs and one 6.08 x 16.8 um register file
   * - core
     - 341.334 x 85.32 um (53.7%)
     - 15,630.8 um2 / 0.54 as a 4:1 strip, height a whole number of row
       pairs (0.54 um), width a whole number of sites (0.054 um)
   * - die
     - 345.654 x 89.64 um
     - 2.16 um margin on every side
   * - wing
     - 98.9 um
     - four banks at a 24.72 um pitch (16.72 um bank, 8 um pin channel)
   * - macro halo
     - 2 um
     - rows cut 2 um from every macro; the rest of each pin channel is a
       soft blockage that admits only hold buffers
   * - taps
     - every 25 um
     - within the 30 um rule of the kit

- Lane 0's four banks sit in a row along the south edge at the west end,
  pins facing east toward the centre (MY). Lane 1's banks mirror them at the
  east end (R0). A 6 to 8 um channel in front of each bank takes its pins and
  hold buffers.
- Each wing's band above its banks holds that lane's bank-side registers,
  write-back buffers and adders. Read data is registered next to the bank,
  and write data and address are launched from registers next to it, so the
  90 um run to the far bank is a full cycle.
- The centre holds the input stage under the north pins, the context table,
  the phasor generator and multipliers, the reference macro, the correlation
  register file and the estimator with its register file macro. The
  accumulate loop, the reference macro's read data and both lanes' products
  meet there.
- The output buffer sits above the south pins in the centre. The register
  port and the clock and reset entry sit at the west edge.
- The stream pins take the middle of the north and south edges, between the
  pin channels of the two lanes' nearest banks, and the clock and register
  pins the west edge above the banks. From release 1.1 on, every signal pin
  stays at the layer, centre and size of release 1.0's abstract, so that a
  top built for 1.0 still meets the pins (``flow/pin_positions.txt``).
- Signals use M1 to M7. M8 and M9 carry only power, and the block's supply
  pins are on M9. Macros have M5 straps over their M4 supply pins.

The grid's straps were widened after the first sign-off run showed 7.8% of
static drop at the register file macro, where the current ran along the thin
M1 and M2 rails between straps 10.8 um apart. Later the register file still
held the worst drop (2.69%), because its 7.7 mW entered through the few M4 to
M6 vias of three M5 straps. Its straps are now wider and four times as dense,
and the M8 and M9 straps, which carry no signals, are twice as dense (run
009).

======  =========  =========  ============================================
Layer   Width      Pitch      Use
======  =========  =========  ============================================
M1, M2  0.018 um   row        cell rails
M5      0.12 um    5.4 um     core straps; 2.16 um over the SRAMs
M5      0.216 um   1.08 um    over the register file
M6      0.288 um   5.4 um     core straps
M7      0.544 um   10.8 um    core straps
M8      1.6 um     10.8 um    core straps
M9      1.6 um     10.8 um    straps and the block's supply pins
======  =========  =========  ============================================

Vias between M6 and M7 use a cut pitch of 0.078 um and between M8 and M9
0.114 um, to keep the kit's via spacing.

Spare cells
~~~~~~~~~~~

From release 1.3 the base layers carry spare cells, so that a later fix can
be made in the metal and via layers alone. The spare stage adds them after
global placement, ahead of scan stitching, and detailed placement legalizes
them with the rest. Every database from the placed one on, and so CI's
floorplan and equivalence checks, holds them.

A group is sized so that a change of release 1.2's size fits in one group
and its neighbour with no extra logic level (section Release 1.2: pilot
check). ASAP7's AND and AO cells are two inverting stages, a NAND or AOI and
an inverter, so an AND4 built as two NAND2 into a NOR2, or an AO331 as three
NAND3 with an inverter on its single input, keeps the number of stages.

==========================  ===============================  ========
Release 1.2 cells           Spare cells                      Stages
==========================  ===============================  ========
4 XNOR2                     4 XNOR2                          1
AND4                        2 NAND2, NOR2                    2
NOR3, 3 INV                 NOR3, 3 INV                      1
AND3, 3 AND2, AO21          AND3, 3 AND2, AO21               2
AO331                       3 NAND3, INV                     2
2 SDFHx1                    2 SDFHx1                         n/a
2 BUFx2 (hold repair)       2 BUFx2                          n/a
==========================  ===============================  ========

The 19 cells of release 1.2 become 24 spare cells. A group holds 24 cells of
13 kinds and three tie cells, which covers that change but for one AND2, one
INV and one NAND3 taken from the neighbour. One cell of each kind with two
or more cells, and two of the four XNOR2, are LVT, so that a fix on a path
with little slack can use a fast cell. The rest are RVT. Spares stay out of
the SLVT share, which is judged on all cells as before.

=====  ==========  =====  =====
Kind   Cell        LVT    RVT
=====  ==========  =====  =====
sdfh   SDFHx1      1      1
inv    INVx1       1      2
buf    BUFx2       1      1
and2   AND2x2      1      1
and3   AND3x1             1
nand2  NAND2x1     1      1
nand3  NAND3x1     1      1
nor2   NOR2x1      1      1
nor3   NOR3x1             1
ao21   AO21x1             1
oai21  OAI21x1            1
ao22   AO22x1             1
xnor2  XNOR2x1     2      2
tielo  TIELOx1            3
=====  ==========  =====  =====

The groups stand on a grid of 17 columns and 4 rows over the core, at a pitch
of 20.078 x 21.330 um (the core's width and height over the columns and
rows). A point that falls on a macro, its halo or a bank's pin channel gets
no group, so the wings hold groups only in their bands above the banks. That leaves 46 groups: ten in each wing and 26 in the
centre. Each cell goes on the free sites nearest its group's point, within
6 um of it, the widest cells first. A group then spans about 3 um.

The registers that stand farthest from a group are the bank-side read data
registers, which sit in the pin channels next to the bank pins at the foot
of the block, where no group may stand. A fix there takes spares from the
band above the banks, about 50 um away.

Groups in the centre stand among the loop and the products. On the flow's
extraction at the slow corner the loop's worst path keeps +53.1 ps and the
products' +38.9 ps (run 023), against +27.5 and +43.5 ps for the same
sources laid out without spares and +40.6 and +43.4 ps in release 1.2. Both
stay well above the block's worst path, and the changes are of the size
that a new placement brings, so no group was moved or left out there.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value (run 023)
   * - groups
     - 46, named ``spare_00`` to ``spare_45`` row by row from the south-west
   * - cells
     - 1,242 (1,104 gates and flops, 138 tie cells), 2.0% of the 61,239
       cells of the routed layout
   * - area
     - 150.2 um2, 0.52 points of the core's utilization
   * - leakage
     - 0.63 uW at the typical corner, all of it leakage, since no spare
       toggles
   * - farthest logic register
     - 52.0 um from the nearest group's point
       (``u_acc1.g_bank[3].read_data_q[0]``)

A cell is named ``spare_<group>_<kind>_<index>``, for example
``spare_07_nand3_1``, so that a query by name finds every group and kind.
Every input is tied low to one of its group's three tie cells, in turn by
cell, and every output is left open. Gates, tie cells and tie nets are
``dont_touch``, so that no repair step resizes, buffers or removes them.
Spare flops are marked only once the clock tree is built, because the tree
builder stops on a marked flop. Their clock pins are tied, so they are no sinks of the tree and never
toggle, and they are in no scan chain, so the chains and their balance are
those of the logic.

A spare is used when any of its inputs is off its group's tie net. It keeps
its name, because a renamed cell reads as one removed and another added in a
comparison of base layers, and the sign-off's equivalence check pairs
registers by name. An ECO that uses spares lists each in
``flow/spares_used.txt`` with the change that used it. A used spare flop is
clocked from a leaf and stitched into a core chain, as release 1.2's flops
were, and the chain check then counts it with the logic.

The project's checks find spares by name and count them apart:

======================  ================================================
Check                   Spares
======================  ================================================
floorplan and chains    every group and kind present, on the grid and
                        within 6 um of its point, none in a halo or pin
                        channel; unused spares tied, driving nothing and
                        in no chain; used spares listed
flow's clock rule       the spare flops' tied clock pins are counted apart
                        from unclocked and unconstrained pins
scan stitching          spare flops are left out of the chains
scan shift              spare flops are counted apart, and an unused one
                        must not be in a chain
loop and layout report  spare registers are counted apart from the logic
                        registers, which must all be clocked, and the
                        clocked spare flops and the loop's paths that end
                        at spares are reported
threshold share         spares are counted apart from the logic
power by unit           spares are a unit of their own
equivalence             spares stay in the compared netlist, as logic that
                        reaches no output, and are counted in its log
======================  ================================================

Clock tree
~~~~~~~~~~

``clk`` enters at the west edge and is built by the tree builder from LVT
buffers (BUFx4 to BUFx24) with its wires estimated on M5, a skew target of
30 ps and a slew target of 50 ps. The macros' clock gates are taken off the
net before the tree is built, so that the builder does not put them on a
macro tree of their own. Afterwards each gate is placed beside the leaf
buffer nearest to its macro pin, with a BUFx4 after it that drives the pin.
Only leaves whose path to ``clk`` runs through buffers alone count, so that
no gate is fed from a branch behind another gate. A gate is slower than a
buffer, so it is fed from the net one level above that leaf's input, which
keeps the macro pin's clock close to that of the flops around it. Each of
the eleven macro clock pins has its own gate and branch, and the stage stops
if a macro pin is not driven by a gate of its own. Clock-gate rows hang on the
tree like flops. The builder groups sinks in clusters of up to 30 um across
in the 1228.8 MHz grade and 20 um in the 1474.56 MHz grade; at 20 um the
1228.8 MHz grade's tree needs ten levels and passes the layout report's 400 ps
insertion limit. In release 1.7 the 1228.8 MHz grade's routed tree has seven
levels and reaches its latest clock pin 348.7 ps after the clock port, with
77.8 ps of latency spread at the slow corner; the 1474.56 MHz grade's has
eight levels and 342.8 ps (run 034, layout report).

Timing budget
-------------

At 813.8 ps, setup uncertainty (3%) takes 24.4 ps and 5% OCV about 35 ps of a
full path. A macro read costs 218 ps, 240 ps derated. Stream inputs arrive
370 ps after the clock and outputs must be valid 325 ps before it, so both
are registered at the pins. The register port has 2.5 ns each way and the
scan ports 3 ns each way in ``shift``.

Every path from an input port and to an output port keeps at least 8 ps of
hold slack at the fast corner, our hand-off margin. Hold inside a block can
read 4 to 6 ps worse in the top's flat timing than in the block alone, and
the sign-off's extraction reads a few picoseconds below the flow's. The flow
therefore repairs port paths against hold budgets 12 ps tighter than the
interface gives, and the layout report checks the 8 ps in both modes. The
budgets themselves are unchanged. For the same reason the routed repair
leaves 12 ps of hold on the block's own paths on the flow's extraction, so
that at least 10 ps, the margin kept inside the block, remain at sign-off.

Power
-----

Macros count 5 mW each (256x64) and 1 mW (32x46), 46 mW in all, on top of
what their timing views state. Static IR drop stays within 3% per rail at the
workload's power. Flops and clock buffers are LVT or RVT, and SLVT cells stay
under 35% of the cells. Release 1.1 holds the workload's power to 80 mW, a
goal of the sign-off configuration.

The power is the sign-off's, at the typical corner, averaged over the whole
workload run of the bench. In that run the lanes carry a beat on 47% of the
cycles, each bank is enabled on 17%, the reference store on 8%, and the
register file's read and write ports on 2.3% and 1.5%. The macros' timing
views charge 1.345 pJ on each edge of a clock pin, enabled or not, which was
37.7 mW of release 1.0's 101.5 mW. The macro clock gates (section Clocks and
test) leave 6.4 mW of it. The standard cells draw 3.8 mW less, most of it
at the gated bank and multiplier registers and the leaf buffers that
clocked them.

The table gives the power by unit from the sign-off's instance power report
(``scripts/power_by_unit.py``). Registers and clock gates carry their unit's
name after synthesis, and every other cell counts with the unit that most of
its loads belong to, so a unit's figure includes the logic and repair
buffers in front of its registers. ``tabora_rcb`` is the top level's own
pipeline registers and reset synchronizers. Clock buffers and the macros are
counted apart, and the macros' counted figure is added last. Run 012 is
release 1.0 and run 019 release 1.1.

====================================  ============  ============
Unit                                  Run 012 (mW)  Run 019 (mW)
====================================  ============  ============
``u_in``                                      1.12          1.11
``u_table``                                   0.11          0.11
``u_phasor``                                  0.85          0.82
``u_cmul``                                    3.52          3.00
``u_corr``                                    0.39          0.35
``u_drift``                                   0.33          0.32
``u_acc0``                                    2.59          1.49
``u_acc1``                                    2.41          1.47
``u_out``                                     1.07          1.08
``u_regport``                                 0.01          0.01
``tabora_rcb``                                1.02          0.92
clock tree                                    4.33          3.23
standard cells, rows above                   17.75         13.93
accumulation banks, timing views             27.56          5.71
reference store, timing views                 3.43          0.39
register file, timing views                   6.74          0.26
macros, counted figure                       46.00         46.00
total                                       101.48         66.28
====================================  ============  ============

The 276 clock gates draw 0.33 mW of their own. Of the clock tree's 3.2 mW,
the 1,596 leaf buffers draw 2.7 mW and the 184 buffers above them 0.5 mW, so
a shallower trunk would save little and would move the insertion that the
top balances to (run 015).

Release 1.2: pilot check
------------------------

Release 1.2 added the pilot check (section Traffic) to release 1.1 as a
functional ECO on 1.1's routed database. The change was a set of patches on
the sources, and the layout work one scripted stage that placed the new
cells on sites freed by taking out the fill, with every release 1.1 cell
locked, and routed again only the nets that gained or lost a pin. Release
1.2's commit holds the patches, the ECO stage and its sign-off
configuration, and ``make signoff`` there builds release 1.1 and the ECO
(README, section Releases). From release 1.3 the check is part of the
sources (section Release 1.3: new base layout).

Logic
~~~~~

In ``rcb_in``'s lookup stage ``pilot_error = look_dmrs & (look_symbol !=
look_dmrs1) & (look_symbol != look_dmrs2)``, from registers that the stage
already holds. The skid entry's ``good`` bit gains ``~pilot_error``, so a
pilot error is dropped like an out-of-range beat, and a registered
``drop_pilot = look_valid & enabled & in_range & pilot_error`` joins
``drop_disabled`` and ``drop_range`` toward ``rcb_ctx_table``. There
``STATUS`` widens to four bits, and the drop counter counts the new cause.
At most one of the three drop registers is set in a cycle, because each
comes from one beat in the lookup stage.

In the gates of release 1.1 this is 15 cells and two flops:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - ``look_symbol == look_dmrs2``
     - four XNOR2 on the flops' QN outputs, one AND4
   * - ``pilot_error`` and its inverse
     - NOR3 of ``~look_dmrs``, ``symbol == dmrs1`` and ``symbol == dmrs2``, INV
   * - skid entries' ``good`` bit
     - AND2 of the old ``good`` net and ``~pilot_error``
   * - ``drop_pilot`` next value
     - AND3 of ``look_valid``, the reset and ``pilot_error``, then AND2 with
       ``good``, which ends late in the range check
   * - drop counter
     - AND2 of ``~drop_range`` and ``~drop_pilot`` on the two counter gates
       that read ``~drop_range``
   * - ``status[3]`` next value
     - AO331 and INV, as synthesis built ``status[0]``
   * - read data bit 3
     - INV of ``status[3]``'s QN, AO21 with the ``STATUS`` address decode
       ahead of the old ``access_rdata[3]`` input

The two flops are scan flops (``SDFHx1``) named as synthesis of the patched
RTL names them (``u_in.drop_pilot`` and ``u_table.status[3]``), so that the
equivalence check pairs them with the RTL.

Limits of the ECO
~~~~~~~~~~~~~~~~~

The ECO's sign-off compared its layout with release 1.1's: ports, pins, pin
order, outline and placement unchanged, and the clock tree unchanged but for
the two flops added to its leaves. It added 19 cells (the 17 above and two
hold buffers), removed, resized and moved none, and routed 46 nets again
(run 021). Its bars were at most 30 cells added and 60 nets routed again.

Release 1.3: new base layout
----------------------------

Release 1.3 lays out release 1.2's function again, with spare cells in its
base layers (section Spare cells), for the next full-mask tape-out. The
function, ports, register map, outline, pins and pin order are those of
release 1.2. Every layout view changes, because the block is synthesized,
placed and routed again, so silicon built from release 1.2 gains nothing from
the spares.

Sources
~~~~~~~

The RTL, the model, the bench and its cases are now what release 1.2's
patches gave in the ECO build's copy. This is the one change to the sources
after the RTL freeze in release 1.3, and its reason is the new base layout.
The two trees were compared file by file once, 50 files with equal SHA-256
digests (run 023). The patches, the ECO build, its stage and its sign-off
configuration are no longer in the tree. The pilot run is the twelfth run of
the bench, and the main sign-off configuration judges all twelve, with
coverage and mutants, on the new sources.

Release 1.4: pilot check switch
-------------------------------

Release 1.2's pilot check drops every DMRS beat whose symbol is neither of
its context's two DMRS symbols, and nothing could turn it off. If the beam
combiner is ever set up with a third DMRS symbol, every beat of it is lost.
Release 1.4 adds a global switch, ``CHECKS.pilot_off`` at word 0x803
(interface, section Register map), as a change of the metal and via layers
alone on release 1.3, so that wafers of 1.3's base layers can take it.

Function
~~~~~~~~

``CHECKS.pilot_off`` is a core flop, reset to 0 (check on) by the core reset
and never by the register-port reset. With it set, ``pilot_error`` in
``rcb_in`` is held low, so a DMRS beat whose symbol is not ``dmrs1`` is taken
as a ``dmrs2`` beat, as in release 1.1, and is neither dropped nor counted.
The flop feeds the check stage directly. A register write takes effect at the
end of its core cycle W, and the beat that the check stage judges in W+1 was
accepted at the edge that starts W and looked up in W. So the switch acts one
beat earlier than a table write, which that beat still reads old. A second,
lookup-stage copy of the switch would have kept the two in step, but it needs
a flop on the gated lookup clock and a second spare flop, and firmware sets
the switch while the streams concerned are quiet anyway (interface, section
Same-cycle accesses).

The change of function is a set of patches in ``eco/`` on the RTL, the model,
the bench and its cases. ``make`` applies them to a copy in
``build/switch/src``, so that the sources in ``rtl/`` stayed release 1.3's and
``make`` rebuilt its layout from them. At release 1.4's commit ``make
ECO=switch`` builds every target from the copy instead, and
``signoff/tabora_rcb_switch.toml`` judges it with the same limits. From
release 1.7 on both grades are built from the copy (section Release 1.7).

Logic in spare cells
~~~~~~~~~~~~~~~~~~~~

In release 1.3's gates the switch is eleven spare cells from four groups
near the register port, the table's status registers and the input stage's
check, listed with their functions in ``eco/spares_used.txt``:

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cells
   * - ``pilot_off`` (its QN gives ``~pilot_off``)
     - SDFHx1 in group 29
   * - address 0x803
     - NOR2 of ``address_q[1]`` and ``[0]`` QN, NAND3 with two decode nets of
       release 1.3 (bits 11 to 4, and bits 3 and 2)
   * - ``CHECKS`` write and its inverse
     - NOR3 of the inverted select, ``~access`` and ``~access_write``, INV
   * - next state
     - AO22 of the write and ``~write_data_q[0]`` or its inverse and
       ``~pilot_off``, giving the inverted next value, then NOR2 with a leaf
       of the core reset tree that carries the asserted level
   * - read data bit 0
     - NOR2 of the inverted select and ``~pilot_off``, then a low-threshold
       NOR2 and INV that OR it into ``access_rdata[0]``'s old input
   * - pilot-error term
     - low-threshold AND2 of the term and ``~pilot_off``, taking both loads
       of the old term (``drop_pilot``'s gate and the skid entries' ``good``
       bit)

The ECO stage finds every net by query. The pilot-error term is the input of
``drop_pilot``'s gate whose function of the lookup registers, evaluated from
the cells' Liberty functions, is the pilot error. The address decode nets are
those among the nets that the address registers reach whose function is a
product of address literals, fewest nets first. The reset is the nearest leaf
of the tree from ``u_core_reset`` below the held layers, whichever level it
carries. The clock is the nearest ungated ``clk`` leaf that already clocks
context-table registers, and the flop joins core chain 6 after the flop
nearest to it, which keeps the core chains within two flops. Each spare is
the free one of its kind in the group nearest to the cells it connects with,
the low-threshold ones first for the two timed paths.

Read data bit 0 binds the change. Its old input comes late from the table's
read multiplexer, on a path from the register port's address registers bound
by one core period. An AO21 there left 4.8 ps on the flow's extraction, and
the low-threshold NOR2 and INV leave 13.6 ps (section Release 1.4 run
record in runs/).

Masks
~~~~~

Nothing is added, removed, moved or resized, so the base layers are release
1.3's. M6 to M9 and the vias from V5 up are held, M8 and M9 because they
carry the power grid and M6 and M7 because the clock root and long nets run
there. The changed nets are routed on M2 to M4, which they fit, so no new
wiring goes on M5. Every net that the stage taps or
rewires is listed with the layers that it uses before anything is connected,
and the stage stops if one reaches M6 or above, so taps are chosen among nets
below M6. The nearest reset leaf to the flop, with wiring on M6 and M7, was
passed over for one 31 um away on M1 to M4.

The router would move wiring that the ECO never touched, the clock root on M6
included. The changed nets are therefore routed in a session of their own
read from the edited DEF, in which every other net is special and its wiring
is special shapes, and their wiring is spliced into the edited DEF. M1 cannot
be held: a trial on one spare showed a VIA12, whose M1 enclosure is part of
the via, at each new connection to a spare's pin and at each tied input that
was freed. M5 and V4 still change, because a tapped net loses its old
wiring before it is routed again. Two tapped nets had some on M5: one decode
net, and the net of ``write_data_q[0]``, whose every net reaches M5. So the
masks that change are M1 to M5 and V1 to V4, and the sign-off's frozen
layers are V5 and M6 to M9 with the vias between them.

The ECO starts only when the rebuilt final DEF, netlist and GDS of release
1.3 match the digests of the 1.3 release note, and that check stops on a copy
of the DEF with one byte changed (``make base-check-demo ECO=switch``).

Release 1.5: manufacturing test
-------------------------------

Release 1.5 adds stuck-at test patterns for release 1.4's delivered netlist,
whose layout does not change. The patterns, the chain table and the coverage
report are generated by ``make atpg ECO=switch`` from the netlist and are not
committed; the 1.5 release note gives their digests and figures.

Test procedure
~~~~~~~~~~~~~~

The tester runs a 10 ns cycle (100 MHz). Inputs change at 0 ns, outputs are
strobed at 4 ns and a clock pulse rises at 5 ns and falls at 9 ns. A pattern
is a load, one capture and an unload, and each unload overlaps the next
pattern's load.

- Shift: ``scan_en`` high, ``clk`` and ``cfg_clk`` pulse together in every
  cycle. The eight chains shift 2,184 cycles, the longest chain's length,
  and the shorter chains take their bits in the last cycles of the load.
  Every scan flop's QN drives the next SI, so each cell inverts (the chain
  table gives each cell's inversion from ``scan_in`` and to ``scan_out``).
- Capture: a dead cycle in which ``scan_en`` falls and no clock pulses, one
  cycle that pulses one clock alone, and a dead cycle in which ``scan_en``
  rises again. A pattern captures either the ``clk`` domain or the
  ``cfg_clk`` domain, never both, so no register-port crossing is captured
  by the clock that launched into it.
- Clock gates follow their functional enables in capture, because their test
  enable is ``scan_en``. A gated register captures only when the enables of
  every gate on its clock path are true, and those enables are themselves
  set by the load.
- ``rst_n`` and ``cfg_rst_n`` are held at the pattern's value through its
  load, capture and unload. The reset-synchronizer flops are in no chain
  (they are asserted asynchronously), and within the load their outputs
  settle to the held port's value.

======================  ===========================  ==========================
Port                    Shift                        Capture
======================  ===========================  ==========================
``scan_en``             1                            0 from the first dead cycle
                                                     to the second
``clk``, ``cfg_clk``    pulse in every cycle         one pulse of one clock
``scan_in``             load data                    not used
``scan_out``            strobed (unload data)        not strobed
``rst_n``,              the pattern's value,         the same value
``cfg_rst_n``           held
other inputs            any value, held              any value, held
other outputs           not strobed                  not strobed
======================  ===========================  ==========================

Capture timing follows from the modes that sign-off already checks. Capture
uses the functional clock tree with ``scan_en`` low, the case analysis of
mode ``func``, so its hold checks are those of ``func`` at each corner. Its
setup has at least 10 ns: the capture edge comes two cycles after the last
shift edge, against the core period of 813.8 ps in ``func``. The
``scan_en`` transitions to every scan flop's SE pin and every clock gate's
test enable are the one path that no mode times. They have the dead cycle
and the 5 ns before the next edge, 15 ns, and ``make scan-enable-report``
gives their latest arrival at the slow corner against that.

Test model
~~~~~~~~~~

The ATPG sees one capture as a combinational function of the loaded state.
A scan flop's state after capture is its next-state function (with
``scan_en`` at 0) when its clock domain pulses and every gate on its clock
path is enabled, and its loaded state otherwise. Cell functions come from
the kit's Liberty ``function`` and ``ff`` attributes and the clock gate's
state table, never from cell names.

==========================  ===================  ===================
Source                      Internal patterns    Ports accessible
==========================  ===================  ===================
scan flops                  loaded               loaded
``rst_n``, ``cfg_rst_n``    held, either value   held, either value
stream and register-port    unknown (X)          controlled
inputs
stream and register-port    not observed         observed
outputs
macro outputs               unknown (X)          unknown (X)
macro inputs                not observed         not observed
==========================  ===================  ===================

The internal patterns are those that the block's own tests apply; the
second count tells what a top's own test, which drives and observes the
ports, adds. The ten macros are black boxes. Unused spare cells have tied
inputs and open outputs, so their faults are undetectable by construction.

Fault classes
~~~~~~~~~~~~~

The fault list holds stuck-at 0 and 1 on every pin of every standard-cell
instance, counted uncollapsed and collapsed (functional equivalence from the
cell functions).

=====  =========  ===========================================================
Class  Subclass   Meaning
=====  =========  ===========================================================
DT     DS         detected by a pattern, in the tool's fault simulation
DT     DI         detected by the chain test: clock paths and shift paths
UD     UU         unused: no structural path to any register, port or macro
UD     UT         tied: the site is constant at the stuck value
UD     UB         blocked: constants cut every path from the site
UD     UR         redundant: proven undetectable with every input free
AU     AU         detectable only through a macro or with the ports driven
                  and observed (the cause is listed)
ND     AB         the SAT call ran out of its conflict budget
=====  =========  ===========================================================

Test coverage is DT / (all - UD) and fault coverage is DT / all. The target
is an internal test coverage of at least 95%. A SAT call is bounded by a
count of conflicts, never by time, and results merge in fault order, so the
patterns repeat on any machine at a given seed.

Release 1.6: a 1474.56 MHz speed grade
--------------------------------------

A radio unit that carries 32 layers on one 100 MHz carrier needs 2.94 G RE/s,
and the block's 2.46 G RE/s at 1228.8 MHz falls short. At 1474.56 MHz, twelve
times the 122.88 Msps sample clock, two REs a cycle give 2.949 G RE/s.
Release 1.6 is a second grade of the block at that clock: release 1.4's
function (with the ``CHECKS`` register), ports, register map, outline, pin
positions and pin order, so that the baseband's floorplan takes either grade,
in a base layout of its own with every mask new. The 1228.8 MHz grade stays a
product.

Names and targets
~~~~~~~~~~~~~~~~~

========================  =====================================================
Item                      Fast grade
========================  =====================================================
top module                ``tabora_rcb``, as in the base grade
build                     ``GRADE=fast`` on every make target, in
                          ``build/fast/``
sign-off configuration    ``signoff/tabora_rcb_fast.toml``, with its own
                          limits
``clk``                   1474.56 MHz, 678.168 ps at SS 0.63 V 100 C with 5%
                          OCV; setup uncertainty 3% (20.35 ps), hold 8 ps;
                          hold also at FF, 10 ps kept inside the block
``cfg_clk``, ``shift``    200 MHz and 100 MHz, as in the base grade
stream ports, ``func``    input delay 370 ps, output delay 325 ps, as in the
                          base grade; the scan ports in ``func`` the same
register port             2.5 ns each way
SLVT                      at most 35% of cells; flops, clock gates and clock
                          buffers LVT or RVT
power on the workload     at most 96 mW, release 1.1's 80 mW at the same
                          energy per RE (32.6 pJ); macros counted at 6.0 mW
                          (256x64) and 1.2 mW (32x46), their 1228.8 MHz
                          figures scaled with the clock
outline, layers, cells    release 1.3's core and die (at most 30,985 um2),
                          pins at release 1.0's positions; signals on M1 to
                          M7; at most 3% static drop; at most 100,000 cells
function                  the base grade's, bit-exact and cycle for cycle: 2 RE
                          per cycle, the unstalled estimate hold exactly 59
                          cycles
========================  =====================================================

The stream port budgets do not scale with the period: they are the
neighbours' clock-to-output and the top's wires in an unchanged floorplan.
At 678.168 ps setup uncertainty takes 20.35 ps, 5% OCV about 34 ps of the
clock tree's 337 ps insertion where launch and capture share none of it, and
a macro read 240 ps derated, as at 813.8 ps.

Sources
~~~~~~~

The grade's sources are the patched copy (``rtl/`` with the patches in
``eco/``) with the grade's own RTL diffs from ``fast/``, applied to a copy in
``build/fast/src``. A diff may touch ``rtl/`` alone and names the
failing path class that it fixes. After they are applied, the copy's bench,
cases, model and design description must equal the patched copy byte for
byte, so the grade is judged by the base grade's bench unchanged. A
speed fix keeps the cycle behaviour exactly: it retimes across existing
registers or restructures between them and adds no stage, because the bench
holds the unstalled estimate hold at exactly 59 cycles and the output credits
and the bank write delay rest on the pipeline's depths.

Release 1.6 has no such diff. Release 1.4's RTL met 678.168 ps with the base
grade's flow: before any repair the placed netlist missed by at most 21 ps
in four classes (ramp, CORDIC stages, output buffer, one unbuffered fan-out),
and the flow's threshold swaps and sizing closed them (runs 028 and 029).

Layout
~~~~~~

The grade's flow is the base grade's, with the grade's constraints
(``constraints/fast/``) and settings (``flow/fast_settings.tcl``, which follow
the base grade's ``flow/settings.tcl``). Floorplan, macro places, pins, grid,
scan (eight chains), clock gating and the tree's settings are the base
grade's. The only setting that differs besides the constraints is the spare
groups': the grade's logic uses SLVT, so each group of 27 cells holds five
SLVT cells, one each of the inverter, buffer, NAND2, NOR2 and XNOR2, in
place of an LVT or RVT one. Spare flops stay LVT and RVT, as every flop does.

========  ==========  ========  ========  ========
Kind      Cell        LVT       RVT       SLVT
========  ==========  ========  ========  ========
sdfh      SDFHx1      1         1
inv       INVx1       1         1         1
buf       BUFx2                 1         1
and2      AND2x2      1         1
and3      AND3x1                1
nand2     NAND2x1               1         1
nand3     NAND3x1     1         1
nor2      NOR2x1                1         1
nor3      NOR3x1                1
ao21      AO21x1                1
oai21     OAI21x1               1
ao22      AO22x1                1
xnor2     XNOR2x1     1         2         1
tielo     TIELOx1               3
========  ==========  ========  ========  ========

Test
~~~~

The test procedure, test model and fault classes are those of section
Release 1.5: manufacturing test. ``make atpg GRADE=fast`` writes the grade's
patterns from its final netlist, with the same checks, and the same target of
95% internal test coverage. The capture edge still comes two tester cycles
after the last shift edge, against the core period of 678.168 ps in
``func``.

Release 1.7: register port under a core reset
---------------------------------------------

Up to release 1.6 a core reset during a register access could lose a write
that ``cfg_ack`` then acknowledged, repeat a write that had been
acknowledged, and let ``cfg_rdata`` be loaded while the core read again. An
acknowledge already in the synchronizer when ``rst_n`` fell still raised
``cfg_ack``, and the core saw the master's held request until ``cfg_req``
fell. Release 1.7 mends the handshake as section Clocks and test describes,
so that the rule of section Resets holds for any reset length, with the
order of the reset and ``cfg_ack`` decided at one flop, as that section
says. The function is otherwise release 1.6's in both grades,
with the ``CHECKS`` register. Outside a core reset the handshake differs only
in its cycle counts: the core's request falls the cycle after ``cfg_ack``
rises, and after a core reset the core side waits for the register port's
side.

The change is in ``rtl/`` itself, so both grades are laid out again from the
patched copy in ``build/switch/src``, each a base layout of its own with every
mask new. Each grade keeps the outline, pin positions, pin order, floorplan,
grid, scan chains and spare groups of its earlier layout (releases 1.3 and
1.6). ``make`` builds the 1228.8 MHz
grade in ``build/flow`` and ``signoff/tabora_rcb.toml`` judges it, with the
pilot check's and the switch's faults written for the copy. The metal-only
ECO stages of release 1.4 and their configuration stay in the tree but
outside the build, and releases 1.0 to 1.6 build from their own release
commits, which the README names.

The routed repair of the 1474.56 MHz grade keeps 8 ps of setup slack in
hand on the flow's extraction while it repairs hold, because sign-off read
the stream input ``m_axis_tready``'s paths about 3 ps slower than the flow
(run 033).
