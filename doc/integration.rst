=================
Integration notes
=================

These notes are for the chip team that places eight copies of the framer, one
per digital subcarrier, between the FEC encoders and the transmit filters.
The port behaviour is in ``interface.rst``.

Placement and abutment
======================

The block is a 4:1 strip with its long edges west and east. The ingress port
group sits at the middle of the west edge and abuts the FEC encoder, the egress
group at the middle of the east edge and abuts the transmit filter. sf_sync and
sf_config_start are on the north edge, toward the DSP timing block. Scan and
status ports are on the south edge. Routing inside the block uses M1 to M7, and
the supply pins are M7 straps.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Duty cycle
     - Relation
   * - core_clk
     - 1.0 GHz from the transmit PLL
     - 47% to 53%
     - main clock
   * - host_clk
     - 900 MHz from the client PLL
     - 47% to 53%
     - asynchronous to core_clk
   * - scan_clk
     - 100 MHz from the tester
     - any
     - only in scan mode

Every macro input is launched on the falling edge of its clock, so the duty
cycle limit is part of the timing closure. The block's constraints add the
worst deviation of that range to every half-cycle path. A PLL whose duty
cycle can leave the range needs the constraints to be redone.

Each clock tree is built to 350 ps of insertion delay or less and 80 ps of
skew or less, macro clock pins included, so that the neighbours can balance
against it.

Port budgets
============

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``s_axis_*`` inputs
     - host_clk
     - 50 ps min, 450 ps max
   * - ``s_axis_tready``
     - host_clk
     - 450 ps max
   * - ``tx_*``
     - core_clk
     - 400 ps max, -20 ps min (the filter's 20 ps of hold)
   * - ``sf_sync``
     - core_clk
     - 550 ps max, 0 ps min
   * - ``sf_config_start``
     - core_clk
     - 550 ps max, 0 ps min
   * - ``stat_host_event``
     - host_clk
     - half a period
   * - ``stat_core_event``
     - core_clk
     - half a period

The budgets count from the mean clock arrival at the block's registers. Every
port is driven from or into a register of the block, with a BUFx2 driver and
5 fF of load assumed outside.

Resets
======

host_rst_n and core_rst_n are active low and may be asserted at any time,
asynchronously, alone or together. Each must be held for at least 4 rising
edges of its own clock with that clock running, and the other clock must run
for the flush that follows. s_axis_tready returns within 64 host_clk cycles.

Sync and configuration
======================

The timing block sends sf_sync once per superframe. A sync that is honoured
gives the superframe's first symbol 8 core cycles later, and syncs exactly L
cycles apart give gapless output. When a configuration packet changes N or P,
L changes at the first superframe of the new configuration, and the framer
marks that superframe with sf_config_start 6 cycles before its first symbol.
The timing block then spaces its next sync by the new L. The host, which sent
the configuration packet, knows the new L and can preload it.

The FEC encoder must keep to the supply condition of ``interface.rst``
(blocks of 142 symbols or more at P = 1024 on a steady stream), or the framer
underflows, cuts the superframe and flushes.

Scan
====

scan_mode high selects scan_clk for both domains and takes the resets straight
from their pins. scan_en high shifts the eight chains. In functional operation
scan_mode and scan_en must be tied or driven low.

Power
=====

The static drop inside the block is held to 2% of the supply on each rail,
counting 2 mW for each of the twelve macros. At the chip level the drop of the
chip grid and the block's drop add, so the chip's share of the budget must
leave this 2% to the block.
