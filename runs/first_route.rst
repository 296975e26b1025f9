===========
First route
===========

The first run through clock tree, routing, fill and GDS started from the
detailed placement of the window-40 design (run place-w40) and ran stages
6_1 to 6_5 of the flow. Sign-off then ran its timing, layout and logic groups
on the final database. The database is routed and clean, but the clock trees
grew once routed and the block is not signed off.

Clock trees
===========

The trees are built and balanced with M5 wire resistance. At the tree stage
both met their targets, and routing added over 100 ps to the late branches:

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - After the tree (estimate)
     - Global route
     - Final, extracted
   * - core_clk insertion / skew (ps)
     - 350.7 / 65.8
     - 429.5 / 139.5
     - 448.9 / 154.5
   * - host_clk insertion / skew (ps)
     - 307.1 / 47.8
     - 388.7 / 131.2
     - 410.5 / 147.1

The late branches are those that cross the spine to core registers placed
west of it, and the compactor's gated leaves in the west band. The early
branches barely moved, so the skew grew with the insertion. Hold repair at
global route then raised the hold buffers from 3,205 (4.7% of cell area) to
5,327 (7.53%), near the 8% limit.

Sign-off on the final database
==============================

.. code-block:: text

   FAIL  slack     setup/func/SS: -0.079244 ns, scan_in[2] to
                   u_frame_buffer.gen_slice[0].write_launch_data_q[6]_reg/SI; 61 of 17166 endpoints miss
                   hold/func/FF: -0.027074 ns; 69 of 17143 endpoints miss
                   output_setup/shift/SS: -3.3514 ns, host_rst_n to s_axis_tready
                   hold/shift/SS: -0.035665 ns, s_axis_tlast to u_ingress.beat_last_q_reg/D; 225 endpoints miss
   FAIL  clocks    slew/func/TT: 111.69 ps (at most 60), u_gather.staged_symbols_q[139]_reg/CLK; 44 of 8098 pins over
                   port_skew/func/SS/core_clk: 0.071943 ns (at most 0.05), sf_config_start_reg/CLK
   FAIL  electrical  slew/func/SS: 287 pins over; worst u_gather.gen_group[3].entries_q[82]_reg/SI 0.5444 ns
   FAIL  ir        drop/VDD: 2.0949 % (at most 2), 14.7 mV at clkmacro8836 (46.872, 200.61)
   PASS  placement, size, structure, grid, macros, equiv, crossings, rtl, routing, power,
         parasitics, corners, constrained, exceptions, sdc

Diagnosis and next steps
========================

- The tree must be balanced on parasitics close to the routed ones. The next step
  calibrates the clock-wire RC from this database and repeats the leaf
  balancing on global-route parasitics before repair. That also cuts the
  skew that drives most of the hold buffers.
- The clock-pin slew comes from long leaf wires, one into the compactor's
  word clock gate and others in the gather's staging registers. Those leaves
  need their own buffers.
- The shift-mode misses are port paths: the flow's merged constraints give
  the functional ports no scan_clk budget, so hold at the ingress registers
  and the reset-to-ready path through the scan-mode reset bypass were never
  repaired. The merged set needs the shift-mode port budgets too.
- The func-mode setup misses start at scan_in, whose functional budget leaves
  too little of the host period.
- The drop of 2.09% sits at a macro clock buffer near the north end of the
  spine, where the M7 pins are sparse. A denser M7 pitch over the spine ends
  is the first thing to try.

Decks, gate-level simulation and own checks
============================================

Sign-off's drc and lvs pass on the streamed GDS (the deck ran on 45 of the
die's 224 windows, and 21,009 markers of 17 rules that stock blocks also
break are not judged). gatesim passes its 24 runs on the synthesized and the
final netlist. The project's own checks on the final database gave:

.. code-block:: text

   mode   corner  crossing  macro    scan   port  in_domain  total_um2  direct_um2  buffers  share  hold_wns_ps
   func   ss          0.82   0.00  399.56  31.84     111.19     543.41      543.41     5327  7.53%          9.2
   func   ff          0.82   0.00  399.56  31.84     111.19     543.41      543.41     5327  7.53%        -27.1
   shift  ss          0.82   0.00  399.56  31.84     111.19     543.41      543.41     5327  7.53%        -39.7
   PASS hold_buffers: under 8% in both modes at every corner, totals equal the direct sum
   FAIL clock_report: func ss core_clk: insertion delay 416.1 ps at u_frame_buffer.gen_sram\[2\].u_sram.u_macro/rclk, limit 350 ps
   FAIL clock_report: func ss host_clk: skew 136.7 ps from u_ingress.entry_data_q\[0\]\[533\]_reg/CLK to u_compactor.word_q\[114\]_reg/CLK, limit 80 ps
   PASS cell_mix: SLVT 7.8% of 55694 cells (limit 35%), utilization 59.9%
   PASS dr6_check: every one of 15 clock gates passes scan_clk to its registers in the flow's session
   PASS scan_shift: 8 chains, 8094 flops, netlist build/flow/6_final.v

Scan chains are the largest cause of hold buffers (400 of 543 um2), which
points at the skew between the leaves that a chain crosses. The macro class
is empty, as the negative-edge launch intends. The clock report's insertion
figures are means of early and late arrival, so they read lower than the
flow's own report above.

The four-state check was not run on the final netlist, only on the RTL, and
the full ``make signoff`` from a clean checkout has not run.
