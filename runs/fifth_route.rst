===========
Fifth route
===========

Run release-route (``runs/fourth_route.rst``) left two things that stop a
release from being reproduced: its ECO route stopped, and its synthesis
netlist differed from run edge-route's at the same flow. Both were traced,
fixed and tried before the two runs below, each a ``make signoff`` from a
clean clone beside the locked files, so the lock check applied.

The ECO route in one session
============================

Cause
-----

On release-route's database the ECO stage added 4 slew buffers and routed 8
nets again; the router stopped on ``u_read_ahead.gen_entry\[3\].word_q\[354\]_reg/SE``
(DRT-1231, no access point), a pin on a net the ECO had not touched
(``net1165``). The stage then destroyed that net's wires and called
``detailed_route`` again in the same session. That second route began at
the first one's 132 violations and ended at 132 after 64 iterations, whose
later ones took no time: it kept the markers of the route that had stopped
and never worked on them. The trial that routed the whole block again from
its guides, in the same session, began from the same 132 and ended there
too. So the record's reading of that run, that the 132 came from ECO buffers
at the spine's west edge, does not hold; it was the session.

Fix
---

Commit 05f9229: the ECO stage (``flow/6_3_eco.tcl``) ends with the
incremental global route and writes ``6_3_eco_placed.odb``, which holds the
guides. ``flow/6_3_eco_route.tcl`` routes it in a session of its own. On a
pin without an access point it writes that pin's net to
``reports/6_3_eco_route_nets.txt`` and exits with status 3; the make recipe
starts it again, up to four times, and each attempt reads the placed
database and destroys the wires of every listed net before routing. Commit
8d8fd7f reads the route's extraction back at each corner for the stage
report: extracted in the session alone, the corners read no wire
parasitics (setup +160.1 ps, hold -10.2 ps at FF on release-route's
database, against +76.6 and +8.1 read back).

Trial on release-route's routed database, at commit 8d8fd7f's scripts: the
ECO again added the same 4 buffers and routed 8 nets again. The first
attempt stopped on the same DRT-1231 and listed ``net1165``; the second, in
a new session, routed to 0 violations (195, 21, 11, 9, 9, 0 by iteration,
6 min 17 s). Its report on the extraction: setup +76.6 ps core_clk and
+30.0 ps host_clk at SS, hold +8.1 ps at FF, no hold miss at any corner,
hold buffers 1.46%.

Synthesis from run to run
=========================

Cause
-----

The netlists of runs edge-route and release-route, from the same RTL and
scripts, parted at line 267,302 of 267,400: the buffers that ``insbuf``
adds at the end. Four runs of synthesis at commit f89a73a, two of them
with the address space fixed (``setarch -R``), gave four netlists (142 to
156 lines apart). Two causes:

- Yosys runs ABC on a pool of threads and builds the mapped netlist in the
  order in which the runs end. With ``YOSYS_MAX_THREADS=1`` the mapped
  design written after ``abc`` was the same in two runs; without it, it
  was not.
- With one thread, six runs (two of them with ``setarch -R``) still gave
  five netlists, apart in the same last lines only. Each difference is which tie cell drives which of about a
  hundred register wires that synthesis found constant or equal to another
  register: the keep attribute that names flops after their registers also
  keeps those wires, and ``insbuf`` drives each through a buffer that
  nothing reads, taking the tie cells in a varying order.

Fix
---

Commit 05f9229: ``flow/flow.mk`` exports ``YOSYS_MAX_THREADS=1``, and
``flow/1_synth.tcl`` drops the keep attribute from the wires that the
``insbuf`` buffers drive and cleans, which removes the dead buffers, their
wires and their tie cells (66 cells: 49,781 to 49,715 standard cells at
synthesis). Three runs of synthesis side by side gave the same netlist, and
the clean clone of run release-a (below) gave it again.

Run release-a
=============

Run release-a is ``make signoff`` from a clean clone of commit 05f9229. Its
synthesis netlist is the one of the three runs above, and its databases up
to the tree stage equal, byte for byte, those of a second build of the same
netlist made beside it (floorplan, power grid, scan, both placements and the
tree).

At global route before repair (late latencies at SS, active edges): core_clk
77.8 ps of skew, host_clk 50.8; setup +68.3 ps core and +38.7 host, hold
+2.7 ps at FF. After repair: setup +68.3 and +39.0, hold +7.6 ps at FF, hold
buffers 1.03%. Detailed routing ended at 0 violations. On the extraction,
the ECO stage found 17 slew misses, inserted 10 buffers and resized one cell
in 17 nets, found 9 misses after that and inserted nothing more, and routed
its 21 nets clean at the first attempt (15, 1, 1, 0 violations by
iteration).

Sign-off failed on two checks; every own check passed.

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 14 pins over; worst _57627_/A2 0.3695 ns (at most 0.32), _55356_/A2 0.3694 ns (at most 0.32)

Rebuilt failed as expected: ``handoff/`` held run edge-route's views. The
slew misses are all on two nets, ``net5654`` and ``net5565``: a BUFx3 west
of the macro spine (x = 22.5 um) driving 11 gate inputs east of it (x = 48
to 55 um, y = 45 to 97 um). The flow's extraction before the ECO read the
same 369.8 ps, so the ECO saw the miss; but repair_design buffers along a
Steiner tree with the estimated wire RC, which read the net at 120.7 ps.
Routed, the net holds 35.6 fF and 6.2 kOhm, against about 15 fF estimated:
the router took it round the spine. Upsizing the driver alone was not
enough (BUFx12f: 301 ps).

Own clock report on release-a's final database: core_clk 282.2 ps
insertion and 70.6 ps skew at SS, host_clk 285.0 and 46.4, scan_clk in shift
75.1 ps over both trees (means 17.2 ps apart). The earliest core sink,
``u_frame_buffer.gen_slice[5].read_capture_q[7]_reg`` at 211.7 ps, is alone
on its leaf buffer (``clkbuf_1_1__f_net9074_regs``); on placement estimates
it stood 10 ps ahead of the next sink and 17 ps ahead of the bulk. Run
edge-route's netlist gave 51.9, 43.6 and 51.9 ps, so the trees of two
netlists that differ by 66 dead cells are 19 ps apart in core skew, within
the limit both times.

Fix
---

Commit 6756827: the ECO stage scales the signal wire RC by 3 for its
repairs. Only nets that miss a limit on their extraction are rebuilt, so the
factor sets how they are buffered and changes no other net. On release-a's
routed database the stage then inserted 44 buffers in 17 nets, left one miss
on its estimate, routed 62 nets clean (593, 60, 31, 14, 14, 1, 1, 0) and its
extraction had no slew, capacitance or fanout miss at any corner; the worst
pin of ``net5654`` reads 75.8 ps. Setup +50.9 ps core and +22.9 ps host at
SS, hold +7.3 ps at FF.

Second pass of release-a
------------------------

The clone moved to commit 6756827 and ``make views hold-buffers`` redid the
stages from the ECO on; the stages before it were up to date by the content
of their inputs. The ECO stage gave the trial's result again (45 cells added
or resized, 62 nets, routed clean). ``handoff/`` took these views (commit
8f0ca76), and ``make signoff`` in the clone at that commit, with every
stage up to date, ended SIGNOFF PASS (29 passed), and every own check passed.
Its figures are release-c's below.

Run release-b
=============

``make signoff`` from a clean clone of commit bd416d6, which held release-a's
first views. It was stopped at the tree stage when release-a's sign-off
showed the slew misses, since its database would have been release-a's. Its
synthesis netlist, floorplan, power grid, scan and placements were byte for
byte those of release-a.

Run release-c
=============

``make signoff`` from a clean clone of commit 8f0ca76 beside the locked
files (lock applied): synthesis, every stage, the views, sign-off with
``--record`` and the own checks, in one run. Its synthesis netlist, its
routed database before the ECO and its final database are byte for byte
release-a's, and its views equal the ones ``handoff/`` holds.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   SIGNOFF PASS ps_framer: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS clock_report: functional insertion within 350 ps and skew within 80 ps in both modes, macro clock pins included
   PASS cell_mix: SLVT 9.6% of 53182 cells (limit 35%), utilization 59.2%
   PASS dr6_check: every one of 89 clock gates passes scan_clk to its registers in the flow's session
   PASS scan_shift: 8 chains, 8235 flops, netlist build/flow/6_final.v
   PASS hold_buffers: under 8% in both modes at every corner, totals equal the direct sum

Sign-off's figures: setup +22.9 ps at SS (host_clk), hold +7.3 ps at FF in
both modes, clock-pin slew 24.7 ps, port registers within 30.0 ps of the mean
arrival, power 119.7 mW and IR drop 1.70% (11.9 mV) on the worse rail (both
estimates, the macros at their stated power), 99.1% of lines and 98.6% of
branches covered, mutants 29 of 30 and 19 of 20 caught. Own checks: the
clock report (core_clk 282.2 ps insertion and 70.6 ps skew at SS, host_clk
285.0 and 46.4, scan_clk in shift 75.2 ps over both trees, the trees' means
17.2 ps apart), hold buffers 1.03% installed (73.15 um2, 717 buffers) and at
most 0.43% required (shift, FF), cell mix (SLVT 9.6%), DR-6 (89 gates) and
the scan shift (8 chains, 8,235 flops). The figures agree with release-a's
second pass to the last digit, as its database does: of sign-off's
recorded figures only the RTL simulation time differs (3.96 s and 3.71 s),
and its clock report, worst-path reports and routed picture are the same
files.

Against run edge-route (the previous release), setup fell from +80.5 to
+22.9 ps and core_clk's skew rose from 51.9 to 70.6 ps. The netlists differ
by the 66 dead cells, so placement and the trees differ; neither change was
made for timing, and both figures stay within their limits.

Worst paths
-----------

The worst setup path at SS is a half-cycle path of host_clk into a
falling-edge launch register beside the spine:

.. code-block:: text

   Startpoint: u_compactor.word_valid_q_reg
               (rising edge-triggered flip-flop clocked by host_clk)
   Endpoint: u_frame_buffer.gen_slice[0].write_launch_enable_q[1]_reg
             (falling edge-triggered flip-flop clocked by host_clk)
   Path Group: host_clk
      ...
        4   28.7575    0.0562    0.0683    0.6459 v place5168/Y (BUFx6f_ASAP7_75t_L)
                       0.1272    0.0396    0.6855 v u_frame_buffer.gen_slice[0].write_launch_enable_q[1]_reg/D (SDFLx1_ASAP7_75t_L)
                                           0.6855   data arrival time
      ...
                                -0.0600    0.7368   inter-clock uncertainty
                                 0.0103    0.7470   clock reconvergence pessimism
                                -0.0387    0.7084   library setup time
                                           0.7084   data required time
   -------------------------------------------------------------------------------------
                                           0.7084   data required time
                                          -0.6855   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0229   slack (MET)

The worst hold path at FF runs from a read-ahead entry into a read-capture
register:

.. code-block:: text

   Startpoint: u_read_ahead.gen_entry[0].word_q[155]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_frame_buffer.gen_slice[2].read_capture_q[27]_reg
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
      ...
                                 0.0080    0.1988   clock uncertainty
                                -0.0173    0.1815   clock reconvergence pessimism
                                 0.0066    0.1881   library hold time
                                           0.1881   data required time
   -------------------------------------------------------------------------------------
                                           0.1881   data required time
                                          -0.1955   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0073   slack (MET)
