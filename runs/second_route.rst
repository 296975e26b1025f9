============
Second route
============

The second routed run is the first full ``make signoff`` from a clean
checkout: synthesis to GDS, the hand-off views, the sign-off command over
every check, and the project's own checks. It ran at commit 48886ef. Before
it, trials of the clock tree stage on the first run's placement were judged at
global route; they are listed first, since they decided the tree structure.

Clock tree trials
=================

Each trial ran the tree stage without timing repair, then a global route, and
reported the trees on global-route parasitics at SS (insertion is the latest
arrival, skew the spread, macro clock pins included). Trials A to C started
from the first run's detailed placement, D from the placement of run clean-1
(commit 9b423ed, stopped at detailed routing).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk insertion / skew (ps)
     - host_clk insertion / skew (ps)
     - Clock-pin slew (ps)
   * - first-route
     - tree builder's placement of gates and multiplexers, M5 wire estimate
     - 429.5 / 139.5
     - 388.7 / 131.2
     - 90.9
   * - A
     - multiplexers at the core edge, gates at their registers' median, both
       held while the tree is built
     - 468.2 / 106.8
     - 387.5 / 74.7
     - 230.1
   * - B
     - A, a root buffer by each multiplexer, ICGx5 gates, buffers for the far
       groups of spread leaves
     - 421.3 / 129.7
     - 384.0 / 72.0
     - 85.3
   * - C
     - B, leaves balanced on their registers' latest arrival instead of the
       leaf driver's
     - 483.5 / 186.9 (453.6 / 159.1 on a second global route of the same tree)
     - 409.4 / 97.1
     -
   * - C, rebalanced
     - C, leaves balanced again on global-route parasitics (941 delay buffers)
     - 471.7 / 177.0
     - 387.8 / 82.5
     -
   * - D
     - commit 9b423ed (B with the extracted clock-wire resistance), and
       ``repair_clock_nets -max_wire_length 50`` before balancing
     - 501.9 / 201.5
     - 435.1 / 106.3
     - 50.4

After run second-route, trial E compared ``-distance_between_buffers 40`` for
the tree builder with the unchanged tree stage (trial E0), both on run
second-route's placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk insertion / skew (ps)
     - host_clk insertion / skew (ps)
     - Clock-pin slew (ps)
   * - E0
     - commit 48886ef as it stands
     - 455.3 / 155.5
     - 371.1 / 96.4
     - 107.9
   * - E
     - E0 with ``-distance_between_buffers 40``
     - 483.4 / 162.5
     - 393.1 / 93.3
     - 205.3

Trials C, its rebalancing, D and E made the trees worse and were dropped. The
flow keeps B's structure with the clock-wire resistance measured on the first
run's extracted trunk and branch nets (26 ohm/um on M4 to M7 with vias, where
M5 alone gives 19); ``doc/plan.rst`` describes it.

Two global routes of one tree differed by 30 ps of core insertion, so single
differences of that size between trials are not read as effects.

Run clean-1 and the constraints
===============================

Run clean-1 (commit 9b423ed) added two things to the constraints of the flow:
the shift-mode minimum delays of the functional ports and the func-mode
budgets of the scan ports, which the first run had left unrepaired. With a
hold margin of 15 ps, its tree stage ended with setup missed by 67 ps on the
scan inputs and 5,760 hold buffers (8.04% of cell area), and at global route
the hold buffers reached 9.95%, the core tree 515.7 ps of insertion and
222.8 ps of skew (one 75 fF branch net reached its far leaf 180 ps after its
driver). It was stopped in detailed routing.

The scan inputs now keep 200 ps outside the block in the functional mode
(each chain starts at a falling-edge register by the spine, half a cycle and
up to 130 um from its port), and the hold margin is 10 ps again (commit
76ca7b1). On clean-1's placement that gave, after repair at global route,
setup +16.6 ps (core) and +11.6 ps (host) at SS, hold -5.3 ps at FF, 4,709
hold buffers (6.61%), and trees of 433.2 / 138.4 ps (core) and 385.5 /
78.8 ps (host).

The full sign-off run
=====================

``make signoff`` ran from a clean clone of commit 48886ef, with ``build/``
empty, 8 threads for the backend and 8 cores for the sign-off command. It
took 63 minutes from synthesis to the last own check. The flow reached the
GDS and the hand-off views; the sign-off command and the own checks returned
failures, as listed below. The run recorded its figures in
``runs/signoff.csv``.

Flow stages
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS core / host at SS (ps)
     - Hold WNS at FF core / host (ps)
     - Hold buffers
     - core_clk insertion / skew at SS (ps)
     - host_clk insertion / skew at SS (ps)
   * - tree (placement parasitics)
     - +8.0 / +71.2
     - +8.0 / +10.0
     - 4,240 (6.04%)
     - 387.1 / 92.5
     - 360.6 / 85.5
   * - global route, after repair
     - -13.1 / +50.9
     - -23.9 / +14.7
     - 5,603 (7.80%)
     - 477.9 / 177.4
     - 372.8 / 100.2

The core tree grew by 90 ps of insertion once routed, as in the first run.
Two causes stand out on the final database: the root buffer at the east edge
drives a 37.5 fF net whose far end, the tree's first branch buffer, it reaches
87 ps later, and each read-ahead entry's gated tree has a first-level net of
58 to 69 fF, driven by a BUFx12f, whose leaves see the clock up to 129 ps
after it. The read-ahead entries' registers span 190 um of the strip.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ps_framer (not signed off): 23 passed; failed: ir, record;
     open: slack, clocks, electrical; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults

   OPEN  slack       setup/func/SS: -34.8 ps, read_launch_address_q[4] to macro 11 raddr_in[4];
                     17 of 17166 endpoints miss
                     hold/func/FF: -48.8 ps, read_capture_q[15] to read-ahead word_q[271];
                     520 of 17143 endpoints miss (TT: -22.3 ps, 3 endpoints; shift alike)
   OPEN  clocks      slew/TT: 119.9 ps (at most 60) at u_gather.staged_symbols_q[133]_reg/CLK,
                     4 of 8098 pins over; port_skew core_clk: 54.8 / 56.4 / 58.3 ps at SS / TT /
                     FF (at most 50), u_egress.tx_data_q[0]_reg
   OPEN  electrical  slew/SS: 50 pins over 320 ps, worst 511 ps at an alignment scan input
   PASS  ir          drop 1.68% on VDD, 1.70% on VSS (at most 2%)
   FAIL  ir, record  only their pending rows, which nothing failed under any more
   PASS  lock (N/A in the clone), design, bench, coverage, mutants, gatesim, size, equiv, rtl,
         structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners,
         parasitics, sdc, constrained, exceptions, goals

The ir and record items failed only because their rows in
``signoff/pending`` no longer had anything to cover: the drop is under 2%
since the macro clock buffers stand off the row ends, and this run recorded
``runs/signoff.csv``. Both rows are removed. The lock check compares the
project's copies with the locked originals, which were not beside the clone,
so it was not applicable there; it passes in the working checkout.

Own checks
----------

.. code-block:: text

   mode   corner  crossing  macro    scan   port  in_domain  total_um2  direct_um2  buffers  share  hold_wns_ps
   func   ss          2.14   0.00  462.19  66.65      40.49     571.46      571.46     5603  7.80%         15.5
   func   ff          2.14   0.00  462.19  66.65      40.49     571.46      571.46     5603  7.80%        -48.8
   shift  ss          2.14   0.00  462.19  66.65      40.49     571.46      571.46     5603  7.80%         25.1
   PASS hold_buffers: under 8% in both modes at every corner, totals equal the direct sum
   FAIL clock_report: core_clk 474.7 ps insertion and 192.9 ps skew, host_clk 379.6 and 112.0 at SS
                      (scan_clk in shift: 686.4 and 241.3)
   PASS cell_mix: SLVT 8.5% of 56457 cells (limit 35%), utilization 60.5%
   PASS dr6_check: every one of 15 clock gates passes scan_clk to its registers
   PASS scan_shift: 8 chains, 8094 flops, netlist build/flow/6_final.v
   XPROP PASS: 400 cycles, no unknown control output (on the RTL)

Against the first run: setup went from -79 to -34.8 ps and the scan-input
paths are met; hold at FF from -27 to -48.8 ps but the shift-mode port paths
are met; slew misses from 287 to 50 pins; the IR drop from 2.09% to 1.70%;
the host tree from 136.7 to 112.0 ps of skew; the core tree's skew from 142.6
to 192.9 ps.

Next steps
==========

- The core tree: buffer the long root and first-level gated nets (the
  read-ahead entries' trees above all), and judge each change at global route
  against a second global route of the unchanged tree, given the 30 ps of
  spread between routes.
- Fix the remaining slew and port-skew misses by ECO on the routed database.
  ``flow/6_6_eco.tcl`` does the repairs. Its trial on this run's database
  added or resized 582 cells (554 hold buffers), routed clean in 5 minutes of
  detailed routing, and in the flow's extracted timing met hold at every
  corner (FF +3.9 ps) but left core setup at -52.0 ps and the hold buffers at
  8.50% of cell area (limit 8%). On the first run's database it had ended
  with 217 routing violations. It is not a stage of ``make`` yet: the hold
  misses call for a smaller core skew rather than more buffers.
