============
Fourth route
============

Two full runs follow run trunk-route (``runs/third_route.rst``), each from a
clean clone beside the locked files, so the lock check applied. Run
edge-route (commit f5da603) is the run of record: its first sign-off pass
failed only on items fixed or refreshed since, and its second, on the same
build at commit 6f9ab5b, is the release's. Run release-route (commit
de034ff, its ECO stage run again at d3f9d4e) stopped in the ECO stage. Before
both, the two items that run
trunk-route left open were traced on that run's databases: the slew misses
with the ECO stage whose route failed, and scan_clk's spread over both trees
in shift.

Slew misses and the ECO route
=============================

Cause
-----

Sign-off's five slew misses at SS on run trunk-route (worst 340.8 ps at
``_66163_/A``) all sat on nets that the repair at global route had left
just under its 20% margin. The worst, ``_05880_``, runs from
``gen_slice[1].write_launch_data_q[42]`` at (17, 155) um to an inverter at
(17, 84) um and a scan input at (47, 156) um. On global-route parasitics
its wire read 18.5 fF and its pins 247.5 to 249.2 ps of slew; extracted, the
wire is 25.5 fF and the slew 335 to 341 ps. Over the 11,287 nets of more
than 1 fF, the extracted wire capacitance is the global-route estimate times
1.03 at the median, but 1.14 to 1.25 for nets of 10 fF and more, and 1.4 to
1.57 at their 95th percentile, so a margin at global route alone cannot hold
every long net under the limit.

The repair on extracted parasitics exists as the ECO stage
(``flow/6_3_eco.tcl``), but its incremental route on trunk-route's database
ended with 122 violations: metal spacing, shorts and end-of-line keep-outs on
M2, all between clock trunk nets (``net9125`` to ``net9169``, rule
``clock_trunk``) and the VDD and VSS rails. Those are the trunk buffers' pin
shapes beside the rails. The trunk rule asked for twice the spacing on every
layer, M2 and M3 included; the first detailed route accepted the pin shapes,
but the router on the routed database checks them against the rule and no
iteration could move them (the count stayed at 122 from the 4th to the 64th).

Fix
---

- The trunk rule keeps twice the spacing on M4 to M7, where the trunk runs,
  and the layers' own spacing on M2 and M3 (commit 2ca496e).
- The ECO stage is back in the chain: fill reads ``6_3_eco.odb`` (commit
  c408853), so the last slew repair runs on extracted parasitics and no step
  follows it.

Trial on trunk-route's routed database, with the M2 and M3 entries of the
rule set to the layers' spacing in the session: the stage found 12 slew
misses on its extraction, added 6 buffers, found no hold or setup miss, and
routed the 12 changed nets to 0 violations (185, 7, 5, 1, 1, 0 by
iteration). Its database, extracted again, had no slew, capacitance or fanout
miss at any corner.

scan_clk in shift
=================

Cause
-----

Two things set the 90.0 ps that the clock report gave on trunk-route:

- In the shift session, scan_en holds every clock gate's test enable high,
  and OpenSTA then passes no rising edge through the gate. The report took
  the 3,480 gated registers on their falling edge instead. Read with scan_en
  free (it reaches the clock network only at the test enables), every sink
  on the edge it acts on, the same database gives 82.9 ps over both trees
  (304.1 to 387.1 ps at SS), the host tree 82.9 ps alone and the core tree
  79.5 ps (commit e6e95f1).
- The flow measured every sink on its rising edge (design review CK-5). The
  falling-edge launch registers beside the macros were the latest sinks of
  both trees, and the falling edge is the slower one: the scan path's
  AO22x2 multiplexer took 52.2 ps falling and 40.4 ps rising at SS with a
  27 ps edge at its input, which only those registers see. The earliest sinks
  were four registers driven straight by a clock gate copy, which the
  balancing did not treat as a leaf, 14 to 20 ps ahead of the rest.

Fix
---

Commit 41461b2: the stage report, the leaf balancing, the restitch order and
the tree matching time each sink on its active edge; a clock gate that
drives registers alone is a leaf and gets its delay buffer at its clock
input; the balancing window is 30 ps (one delay buffer is about 26 ps at
SS) instead of 45; each multiplexer's scan input gets a BUFx12f beside it;
and the matching adds delay buffers in front of the earlier tree's scan
driver, while that narrows the spread over both trees, instead of root
buffers that also delayed a functional clock.

Tree trials on trunk-route's placement, judged at global route without
timing repair (late latencies at SS, each sink at its active edge, macro
clock pins included):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk skew (ps)
     - host_clk skew (ps)
     - scan_clk skew, both trees (ps)
   * - active edges
     - active edges, scan drivers, window 45
     - 76.4
     - 82.1
     - 96.0
   * - gate leaves
     - and gate leaves, window 30 (commit 41461b2)
     - 65.9
     - 44.8
     - 77.9

The second trial's tree stage put in 647 delay buffers (303 in the first)
and no matching buffer: a delay buffer on the core tree's scan driver widened
the spread from 68.7 to 77.3 ps at the tree stage, and came out again.

Other changes
=============

- The descriptor queue's exceptions no longer cover scan_clk (CK-4). The
  first form, from host_clk through the entries' outputs (commit f5da603),
  times the same 61 paths in OpenSTA, but sign-off's exceptions check found
  no path under it, in CI's early run and in run edge-route. Commit d846b5a
  bounds them from the entries to core_clk.
- Each clock gate keeps its registers' region for the tap step (CK-1).
- The ECO stage stops at 8.00% of hold buffers, as the hold-buffer report
  does (CK-6).

Run edge-route
==============

The flow ran from synthesis to the views in the clone (its first ``make
signoff`` was stopped during detailed routing, and the sub-make went on to
the views); ``make signoff`` then ran in the same clone with every stage up
to date. At global route, before repair, the trees read (late latencies at
SS, active edges) core_clk 62.6 ps of skew, host_clk 44.4 and scan_clk over
both trees 62.6; setup +107.0 ps core and +47.1 host, hold +9.7 ps at FF.
The ECO stage found 8 slew misses, added 7 buffers and routed 14 nets to 0
violations (138, 4, 4, 3, 3, 0 by iteration).

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row ps_framer:electrical: remove the row
   FAIL  exceptions   2 of 3 items passed
         fail paths: 2 of 12 exceptions match no path in any mode: set_max_delay at
           constraints/crossings.sdc:22, set_false_path at constraints/crossings.sdc:25
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF FAIL ps_framer (not signed off): 26 passed; failed: electrical, exceptions, rebuilt

Sign-off's figures: setup +80.5 ps, hold +7.3 ps, power 119.43 mW (an
estimate, macros at their stated power). Every own check passed: the clock
report (core_clk 282.5 ps insertion and 51.9 ps skew at SS, host_clk 274.5
and 43.6, scan_clk in shift 51.9 ps over both trees with the trees' means
1.8 ps apart), hold buffers at 1.25% installed (88.8 um2, 870 buffers), cell
mix (SLVT 9.5%), DR-6 (96 gates) and the scan shift (8 chains, 8,235 flops).

Second sign-off pass
--------------------

The hand-off copies were refreshed from the run's views and the pending list
emptied (commit 6f9ab5b), and ``signoff run --record`` ran again on the same
build in the clone at that commit. Between f5da603 and 6f9ab5b the flow's
inputs differ only in the ECO stage's retry step (changed in d3f9d4e and
changed back in 3c4d5c8, so the same as at f5da603) and in the form of the
two descriptor exceptions, which cover the same paths in OpenSTA, so the
flow at 6f9ab5b repairs the same paths; no rebuild at 6f9ab5b checked that
its database comes out the same. The own checks above ran on this build at f5da603, with the same
scripts. Sign-off's figures: setup +80.5 ps at SS, hold +7.3 ps at FF in
both modes, clock-pin slew 24.1 ps, port registers within 29.3 ps of the
mean arrival, power 119.4 mW, IR drop 1.70% (11.9 mV) on the worse rail
(both estimates, the macros at their stated power), 99.1% of lines and
98.6% of branches covered, mutants 29 of 30 and 19 of 20 caught.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ps_framer: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst paths
-----------

From the second pass's timing reports (run edge-route). The worst setup path
at SS is a falling-edge write-data launch into macro 7, an estimate since the
macro's view is typical only:

.. code-block:: text

   Startpoint: u_frame_buffer.gen_slice[1].write_launch_data_q[37]_reg
               (falling edge-triggered flip-flop clocked by host_clk)
   Endpoint: u_frame_buffer.gen_sram[7].u_sram.u_macro
             (rising edge-triggered flip-flop clocked by host_clk)
   Path Group: host_clk
      ...
                                 0.0103    1.2995   clock reconvergence pessimism
                                -0.0500    1.2495   library setup time
                                           1.2495   data required time
   -------------------------------------------------------------------------------------
                                           1.2495   data required time
                                          -1.1691   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0805   slack (MET)

The worst hold path at FF runs from an alignment register into a read-ahead
entry:

.. code-block:: text

   [WARNING STA-1010] No common period was found between clocks core_clk and host_clk.
   Startpoint: u_align.gen_slot[4].pattern_index_q[2]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_read_ahead.gen_entry[0].word_q[181]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
      ...
                                -0.0128    0.1833   clock reconvergence pessimism
                                 0.0046    0.1879   library hold time
                                           0.1879   data required time
   -------------------------------------------------------------------------------------
                                           0.1879   data required time
                                          -0.1952   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0073   slack (MET)

Run release-route
=================

The full ``make signoff`` of commit de034ff from a clean clone. Its synthesis
differs from run edge-route's (the netlists part at line 267,302), so the
databases differ from placement on. At global route before repair: core_clk
63.9 ps of skew, host_clk 46.3 and scan_clk 63.9 at SS (late latencies,
active edges), setup +105.2 ps core and +30.3 host, hold +9.9 ps at FF.
Detailed routing ended at 0 violations.

The ECO stage found 4 slew misses, added 4 buffers and routed 8 nets again. The
router then stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_read_ahead.gen_entry\[3\].word_q\[354\]_reg/SE does not have access point
   eco: no access point at u_read_ahead.gen_entry\[3\].word_q\[354\]_reg/SE, routing net1165 again
   Error: 6_3_eco.tcl, 160 eco: 132 routing violations left

The 132 are shorts (56), end-of-line keep-outs (33), cut spacing (24), metal
spacing (13) and end-of-line spacing (6), on nets ``net6227`` (53),
``net11087`` (37), ``net11088`` (19) and a few others. Two changes were
tried on the same routed database:

- A site of padding on each side of the added and resized cells, in case one
  had taken the scan-enable pin's access: the same pin had no access point
  again (the trial was stopped there).
- Every signal wire destroyed and the block routed again from the
  incremental global route's guides (commit d3f9d4e): 19,579 violations at
  the first iteration, 132 from the fifth to the 64th.

So the violations come from the ECO's changes, not from the old wires. On the
failed database, two of the added slew buffers (``wire11096`` and
``wire11097``, at x = 24.5 and 24.2 um, y = 50.5 and 90.2 um) stand at the
spine's west edge, where the bank buses cross the spine on M6. Their nets
and their neighbours' carry most of the violations: ``net11087`` (37) and
``net11088`` (19) are their outputs, and ``net6227`` (53), ``_03293_`` (16)
and ``_05760_`` (15) are driven from cells beside them. Keeping the ECO's
buffers out of that edge, or routing their nets off M6, is the next step;
neither was tried. The retry went back to the
single net (commit 3c4d5c8). The run stopped there; it has no sign-off.

The reading above was later found wrong: both retries ran in the session
whose route had stopped, and began from its 132 markers. In a new session
the same ECO routed clean (``runs/fifth_route.rst``).
