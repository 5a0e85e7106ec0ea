Tabora-RCB integration notes
============================

Tabora-RCB is delivered as one hardened ASAP7 block, ``tabora_rcb``. The
baseband top places four copies, one per 100 MHz carrier, each between its
beam combiner (north) and its demapper (south). This note lists what the top
level needs to know. The ports, stream formats and registers are in the
Tabora-RCB interface description.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``tabora_rcb.gds``
   * - abstract
     - ``tabora_rcb.lef``
   * - netlist
     - ``tabora_rcb.v`` (with scan)
   * - timing models
     - ``tabora_rcb_slow.lib``, ``tabora_rcb_typical.lib``,
       ``tabora_rcb_fast.lib``
   * - parasitics
     - ``tabora_rcb.spef``
   * - constraints
     - ``func.sdc``, ``shift.sdc``

Each timing model is written in a session of its own with one corner loaded,
from constraints without the port driving cells, so that the fast model
carries the fast clock-to-output delays.

Clocks and resets
-----------------

- ``clk`` is the 1228.8 MHz core clock and ``cfg_clk`` the 200 MHz register
  clock. They are asynchronous, and the block handles the crossing itself.
  The top should not time paths between them.
- ``rst_n`` and ``cfg_rst_n`` may be asserted and released asynchronously.
  Each is synchronized inside the block. Either can be used alone.
- In scan shift both clocks run at 100 MHz with ``scan_en`` high. Chain 7 is
  on ``cfg_clk`` and chains 0 to 6 are on ``clk``.

Port timing
-----------

The block's budgets count from the mean clock arrival at its port
registers. Stream inputs may arrive up to 370 ps after the clock edge, and
stream outputs are valid 325 ps before the next one. The register port has
2.5 ns each way and the scan ports 3 ns each way in ``shift``. Every port was
timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

Power
-----

The block's supply pins are on M9. M8 and M9 carry only power and the block
uses M1 to M7 for signals, so the top can route over it only on M8 and
above. The block's own static drop was 2.69% in run 007, fed over its 48 M9
pin shapes as ideal supplies, so of the 3% limit only about 0.3% is left for
the top's grid down to those pins. The figure rests on the macros' counted
power (5 mW for each 256x64 and 1 mW for the 32x46) and is an estimate.

Configuration rules
-------------------

- Configure a context only while it is disabled, and write ``CTX_CTRL`` with
  ``enable`` last.
- Users that share one PRB and are sent pair by pair need accumulator bases
  whose residues modulo 4 rotate in the order the combiner sends them.
  Other orders stay correct but cost throughput.
- Contexts' accumulator areas may overlap only as the specification's
  Banks and write-back section allows: beats that hit one accumulator must
  reach its bank at least six cycles apart.
- The combiner must hold the next symbol for 64 cycles after each symbol
  that carries DMRS.
