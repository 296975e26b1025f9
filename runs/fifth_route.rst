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

Runs release-a and release-b
============================

Run release-a is ``make signoff`` from a clean clone of commit 05f9229. Its
synthesis netlist is the one of the three runs above, and its databases up
to the tree stage equal, byte for byte, those of a second build of the same
netlist made beside it (floorplan, power grid, scan, both placements and the
tree). Its ECO stage added or resized 11 cells, routed 21 nets again and
routed clean at the first attempt (15, 1, 1, 0 violations by iteration).
Commit 8d8fd7f changes only the ECO route's report after its database is
written. The hand-off copies in ``handoff/`` are release-a's views and
hold-buffer report; run release-b is ``make signoff`` from a clean clone of
the commit that holds them.
