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

Trials C, its rebalancing and D made the trees worse and were dropped. The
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
