Tabora-RCB interface
====================

Tabora-RCB has an input stream from the beam combiner, an output stream to
the demapper and a register port for the context table. The streams run on
``clk`` and the register port on ``cfg_clk``. The function behind these ports
is given in the Tabora-RCB specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 1228.8 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - north
     - input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - north
     - input beat accepted when high with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - north
     - two REs, 16-bit I/Q
   * - ``s_axis_tuser``
     - in
     - 32
     - ``clk``
     - north
     - beat attributes
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - north
     - last beat of an OFDM symbol over all contexts
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - south
     - output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - south
     - demapper ready
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - south
     - two combined REs, 32-bit I/Q
   * - ``m_axis_tuser``
     - out
     - 32
     - ``clk``
     - south
     - beat attributes
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - south
     - last beat of one context's symbol
   * - ``cfg_clk``
     - in
     - 1
     -
     - west
     - register-port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - register-port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - west
     - request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - west
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 12
     - ``cfg_clk``
     - west
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - west
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - west
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - west
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``cfg_clk``
     - west
     - scan shift enable; low in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``cfg_clk``
     - west
     - scan chain inputs; chain 7 is on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``cfg_clk``
     - west
     - scan chain outputs

Input stream
------------

A beat transfers on a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The combiner keeps ``tdata``, ``tuser`` and
``tlast`` stable and ``tvalid`` high until the transfer. ``s_axis_tready`` may
fall in any cycle: when the skid buffer is full, when admission inserts a
bubble, while output credits are exhausted, during the estimate hold and
during a core reset.

.. list-table:: ``s_axis_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - lane 0 I (subcarrier ``sc``)
   * - 31:16
     - lane 0 Q
   * - 47:32
     - lane 1 I (subcarrier ``sc + 1``)
   * - 63:48
     - lane 1 Q

.. list-table:: ``s_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 4:0
     - ``context``
     - user context
   * - 8:5
     - ``symbol``
     - OFDM symbol in the slot, 0 to 13
   * - 20:9
     - ``subcarrier``
     - lane 0 subcarrier ``sc``, even, carrier numbering
   * - 21
     - ``dmrs``
     - the beat carries DMRS REs
   * - 22
     - ``first``
     - first repetition of the transport block
   * - 23
     - ``last``
     - last repetition of the transport block
   * - 31:24
     -
     - ignored, sent as zero

A context's data beats within a symbol come in ascending subcarrier order,
because ``m_axis_tlast`` marks the beat of pair ``width - 1`` as its last.
Its DMRS beats may come in any order.

``s_axis_tlast`` marks the last beat of an OFDM symbol over all contexts.
After a symbol that carried any DMRS beat, ``s_axis_tready`` stays low for at
most 64 cycles, counted from the edge that accepts the ``tlast`` beat to the
first edge at which ``s_axis_tready`` is high again. The bound holds with
admission bubbles too. Only ``m_axis_tready`` held low long enough for the
output credits to run out can keep ``s_axis_tready`` low for longer. The
combiner holds the next symbol for 64 cycles after each DMRS symbol.

Users that share one PRB and are sent pair by pair, and runs of users
narrower than a few pairs, must have accumulator bases whose residues modulo
4 continue the bank rotation in the order the combiner sends them (see
Admission in the specification). Other orders stay correct but may
bring bubbles.

Output stream
-------------

A beat leaves on a rising edge where ``m_axis_tvalid`` and ``m_axis_tready``
are both high. Once ``m_axis_tvalid`` is high, it and the beat stay unchanged
until the transfer. Beats leave in the order their last-repetition input
beats were accepted. ``m_axis_tready`` may be low for any time without loss.

.. list-table:: ``m_axis_tdata``
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - lane 0 I
   * - 63:32
     - lane 0 Q
   * - 95:64
     - lane 1 I
   * - 127:96
     - lane 1 Q

.. list-table:: ``m_axis_tuser``
   :header-rows: 1

   * - Bits
     - Field
   * - 4:0
     - ``context``
   * - 8:5
     - ``symbol``
   * - 20:9
     - ``subcarrier`` (lane 0, carrier numbering, as received)
   * - 31:21
     - zero

``m_axis_tlast`` is high on the beat whose pair index is ``width - 1``, so it
marks the last beat of one context's symbol whatever other contexts send.

Register port
-------------

The register port is a four-phase request/acknowledge on ``cfg_clk``:

#. With ``cfg_req`` and ``cfg_ack`` low, the master drives ``cfg_we``,
   ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``.
#. It holds them until ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid
   while ``cfg_ack`` is high. After a write it shows the value the address
   held before the write.
#. The master drops ``cfg_req``.
#. ``cfg_ack`` falls once the core side has finished the handshake. A new
   request starts only after that.

``cfg_ack`` rises within 12 ``cfg_clk`` cycles of ``cfg_req`` rising, and
falls within 12 ``cfg_clk`` cycles of ``cfg_req`` falling, when the core is
out of reset. The access is performed in the core domain in one
``clk`` cycle, so a read returns the table as it stood at that cycle.

Register map
------------

Addresses are word addresses. Context ``c`` (``c < CONTEXTS``) occupies
addresses ``4c`` to ``4c + 3``. Unused bits, the reserved word, unmapped
addresses and contexts from ``CONTEXTS`` up read as zero, and writes to them
and to ``INFO`` are ignored and set no status.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Access
     - Reset
   * - ``4c + 0``
     - ``CTX_ACC``
     - 9:0
     - ``acc_base``, first accumulator pair address
     - read/write
     - 0
   * -
     -
     - 26:16
     - ``width``, pairs per symbol, 1 to 1024
     - read/write
     - 0
   * - ``4c + 1``
     - ``CTX_REF``
     - 7:0
     - ``ref_base``, first reference word
     - read/write
     - 0
   * -
     -
     - 27:16
     - ``first_sc``, first subcarrier, even
     - read/write
     - 0
   * - ``4c + 2``
     - ``CTX_CTRL``
     - 3:0
     - ``dmrs1``, first DMRS symbol
     - read/write
     - 0
   * -
     -
     - 7:4
     - ``dmrs2``, additional DMRS symbol, above ``dmrs1``
     - read/write
     - 0
   * -
     -
     - 10:8
     - ``gain``, loop gain shift ``k``
     - read/write
     - 0
   * -
     -
     - 31
     - ``enable``
     - read/write
     - 0
   * - ``4c + 3``
     -
     -
     - reserved
     -
     - 0
   * - ``0x800``
     - ``INFO``
     - 5:0
     - ``CONTEXTS``
     - read only
     - ``CONTEXTS``
   * - ``0x801``
     - ``STATUS``
     - 0
     - ``dropped``: a beat for a disabled context was dropped
     - read, write 1 to clear
     - 0
   * -
     -
     - 1
     - ``range``: a beat outside its context's allocation was dropped
     - read, write 1 to clear
     - 0
   * -
     -
     - 2
     - ``config``: a write to an enabled context was ignored
     - read, write 1 to clear
     - 0
   * -
     -
     - 3
     - ``pilot``: a DMRS beat whose symbol is neither ``dmrs1`` nor ``dmrs2``
       was dropped (release 1.2)
     - read, write 1 to clear
     - 0
   * - ``0x802``
     - ``DROP_COUNT``
     - 15:0
     - beats dropped, saturating at 65535
     - read, any write clears
     - 0
   * - ``0x803``
     - ``CHECKS``
     - 0
     - ``pilot_off``: the pilot check is off (release 1.4)
     - read/write
     - 0

Context configuration
~~~~~~~~~~~~~~~~~~~~~

A context is configured only while it is disabled. Its fields take effect
together, when ``CTX_CTRL`` is written with ``enable`` set. While a context is
enabled:

- a write to its ``CTX_ACC`` or ``CTX_REF`` is ignored and sets ``config``;
- a write to its ``CTX_CTRL`` with ``enable`` set is ignored and sets
  ``config``;
- a write to its ``CTX_CTRL`` with ``enable`` clear writes all its fields and
  disables it.

Beats for a disabled context are dropped, set ``dropped`` and count in
``DROP_COUNT``. A beat for a disabled context that is also out of range sets
only ``dropped`` and counts once.

Pilot check
~~~~~~~~~~~

From release 1.2 a beat with the ``dmrs`` flag set whose symbol equals neither
its context's ``dmrs1`` nor its ``dmrs2`` is a pilot error. It is dropped,
sets ``pilot`` and counts in ``DROP_COUNT``, exactly as an out-of-range beat
does. A beat that is also for a disabled context, or also out of range, sets
only ``dropped`` or ``range`` and counts once. Data beats are not checked. The
estimate hold still follows every DMRS beat accepted at the pins, dropped or
not, and a context whose DMRS beats in a symbol were all dropped gets no
estimator update from that symbol.

Release 1.1 has no pilot check. It takes any DMRS beat whose symbol is not
``dmrs1`` as a ``dmrs2`` beat, so a third DMRS symbol runs the drift loop
twice in one repetition, and its ``STATUS`` bit 3 reads as zero.

Pilot check switch
~~~~~~~~~~~~~~~~~~

From release 1.4 the check can be turned off with ``CHECKS.pilot_off``. While
it is set no beat is a pilot error. A DMRS beat whose symbol is not ``dmrs1``
is then taken as a ``dmrs2`` beat, as in release 1.1, and neither sets
``pilot`` nor counts in ``DROP_COUNT``. Bits already set stay until they are
cleared. Disabled and out-of-range beats are dropped as before.

A ``CHECKS`` write applies to the beat accepted on the ``clk`` edge that
starts the write's core cycle and to every later beat. Beats accepted on
earlier edges are judged with the old value. This is one beat earlier than a
table write, which applies from the edge that ends its core cycle.

``pilot_off`` is cleared by the core reset and kept through a register-port
reset. In releases 1.2 and 1.3 address ``0x803`` is unmapped, so the check is
always on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a table write while its context streams
     - a context streams only while enabled, so the write is ignored and sets
       ``config``, except a ``CTX_CTRL`` write that disables it. Beats of that
       context accepted after the disabling write's core cycle are dropped;
       beats accepted before it complete with the old fields
   * - a ``CTX_CTRL`` write that enables a context while beats for it arrive
     - beats accepted before the write's core cycle are dropped as disabled,
       later ones are processed
   * - a register access during a core reset
     - an access whose ``cfg_ack`` had not yet risen waits and is performed
       after the core reset, even if the core had performed it before, and
       only then acknowledged, so its write takes effect and a read returns
       the state after the reset. An access whose ``cfg_ack`` rose before
       the core reset is complete and is never performed again, however
       long ``cfg_req`` stays high, and the reset clears what it wrote. A
       ``rst_n`` that falls less than about 500 ps before the ``cfg_clk``
       edge that raises ``cfg_ack`` may count as after it (specification,
       section Resets)
   * - a register access during a register-port reset
     - the handshake is abandoned; a write in flight may or may not take
       effect, and the next request is taken once the core side is idle. A
       ``cfg_req`` still high after the reset is a new request, even if its
       access was acknowledged before, also with a core reset at the same
       time
   * - a stream beat in the first cycle after a core reset ends
     - not accepted: ``s_axis_tready`` is low in the first cycle after
       ``rst_n`` rises and rises within four cycles
   * - a register request in the first cycle after a register-port reset ends
     - taken once the core side's acknowledge is low; it completes normally
   * - two hits on one accumulator (overlapping areas) six or more cycles
       apart at its bank
     - they add in order; a buffered write is forwarded to the later read
   * - two hits on one accumulator fewer than six cycles apart at its bank
     - outside the specification; the later sum may or may not include the
       earlier beat
   * - a beat for a disabled context
     - dropped, ``dropped`` set, counted
   * - a beat whose subcarrier lies outside its context's allocation
     - dropped, ``range`` set, counted
   * - a DMRS beat whose symbol is neither ``dmrs1`` nor ``dmrs2`` (release
       1.2)
     - dropped, ``pilot`` set, counted
   * - such a beat that is also for a disabled context (release 1.2)
     - dropped, only ``dropped`` set, counted once
   * - such a beat that is also outside its context's allocation (release
       1.2)
     - dropped, only ``range`` set, counted once
   * - a third DMRS symbol of a context, before or after its ``dmrs2``
       symbol (release 1.2)
     - each beat is judged by its own symbol: the third symbol's beats are
       pilot errors, and the ``dmrs2`` beats are processed and update the
       drift once
   * - a ``STATUS`` read requested in the first cycle after a reset ends
     - after a core reset every bit reads zero, ``pilot`` included. A
       register-port reset does not reset ``STATUS``, so the bits set before
       it still read
   * - a beat dropped while the counter is at 65535
     - the counter stays at 65535
   * - a ``STATUS`` clear in the cycle a new error occurs
     - the new error wins and its bit stays set
   * - a ``DROP_COUNT`` write in the cycle a beat is dropped
     - the counter becomes 1 if a beat is dropped in that cycle, else 0
   * - a ``CHECKS`` write while DMRS beats arrive (release 1.4)
     - beats accepted from the edge that starts the write's core cycle take
       the new value and earlier ones the old, so one symbol can be judged
       partly each way. Firmware changes ``CHECKS`` while the streams of the
       contexts concerned are quiet
   * - a ``CHECKS`` write in the core cycle in which a pilot error is dropped
       (release 1.4)
     - the error was judged before the write, so it sets ``pilot`` and is
       counted whatever the write sets
   * - a ``CHECKS`` read requested in the first cycle after a reset ends
       (release 1.4)
     - after a core reset it reads zero, the check on. After a register-port
       reset it reads the value written before the reset
   * - a register-port reset while ``pilot_off`` is set (release 1.4)
     - ``pilot_off`` stays set, and no beat during or after the reset is a
       pilot error
   * - ``m_axis_tready`` low for any time
     - no beat is lost; ``s_axis_tready`` falls once output credits run out
