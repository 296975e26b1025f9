=========
Placement
=========

Two runs took the design through detailed placement with the flow's merged
constraints at SS, scan flops and clock gates in, 5% OCV (10% on the macro),
the locked uncertainties and the 30 ps duty-cycle term on each half-cycle
edge.

Window 48
=========

Global placement with timing-driven repair ended with core_clk short:

.. code-block:: text

   core_clk     wns_ps    -58.6  tns_ps     -379.3
   host_clk     wns_ps     97.8  tns_ps        0.0

The worst paths ran from the negative-edge read-address registers to the
macros' raddr_in pins. One set of seven address registers drives all twelve
macros over the 200 um spine, and the path has half a cycle less the 60 ps of
edge-to-edge uncertainty and the macro's 50 ps setup. Setup repair after
legalization buffered the fan-out and closed it:

.. code-block:: text

   core_clk     wns_ps      0.9  tns_ps        0.0  target -50 met
   host_clk     wns_ps     97.8  tns_ps        0.0  target -55 met

Window 40
=========

With the window at 40 (commit cb95d5f) the core is 66.474 x 265.950 um,
utilization is 52.0% at synthesis and 55.5% after placement, and the SLVT
share is 7.2%. The same read-address path is the worst one:

.. code-block:: text

   Endpoint: u_frame_buffer.gen_sram[6].u_sram.u_macro
     500.00  clock core_clk (fall edge)
     848.65  data arrival time
     -60.00  inter-clock uncertainty
     -50.00  library setup time
      41.35  slack (MET)

   core_clk     wns_ps     41.4  tns_ps        0.0  target -50 met
   host_clk     wns_ps    115.6  tns_ps        0.0  target -55 met

Both placement targets are met. The read-address fan-out
still depends on repair buffers, and one launch register set per bank would
halve it. The RTL stays as it is, since the path closes with 41 ps to spare.
No hold figure exists yet, because there is no clock tree in these runs.
