================
Pilot order ECO
================

Release 1.1 changes one point of the specification: pilot j of a superframe
takes the emitted PRBS bits 4j to 4j+3 as the signs of YI, YQ, XI and XQ,
where release 1.0 gave them to XI, XQ, YI and YQ. We made the change as a
metal-only ECO on release 1.0's final routed database, with the RTL, model and
bench changes as patches in ``eco/`` and the locked sources left as released.

Netlist
=======

Both groups of sign registers are plain flops. In ``u_gather`` each
``stage_signs_q`` flop takes its D from an inverter on a
``u_pilot_prbs.signs_q`` output, and in ``u_pilot_prbs`` each ``signs_q``
flop takes its D from the XOR that computes one emitted bit. Neither group
was merged or inverted by synthesis. From ``reports/eco_netlist.txt`` of the
reconnection stage (release 1.0's final database)::

  u_pilot_prbs.signs_q\[0\]_reg  SDFHx1_ASAP7_75t_L D <- u_pilot_prbs.emitted\[0\]  driver _59615_/Y (XOR2x2_ASAP7_75t_R), loads u_pilot_prbs.signs_q\[0\]_reg/D _59635_/B _59617_/A2
  u_pilot_prbs.signs_q\[4\]_reg  SDFHx1_ASAP7_75t_L D <- u_pilot_prbs.emitted\[4\]  driver _59599_/Y (XOR2x2_ASAP7_75t_R), loads u_pilot_prbs.signs_q\[4\]_reg/D _59616_/B

We rewired ``u_pilot_prbs.signs_q`` and not ``u_gather.stage_signs_q``
because of the masks. Two of the ``stage_signs_q`` flops sit 30 um east of the
PRBS, and their nets run on M5 and M6, so taking those wires up alone would
have changed M4 to M6 and V3 to V5. The eight ``emitted`` nets lie inside the
PRBS's cluster of cells (about 5 x 6 um) on M2 to M4.

The RTL patch (``eco/rtl.patch``) is one line in ``psf_pilot_prbs.sv``::

  signs_q <= {emitted[5:4], emitted[7:6], emitted[1:0], emitted[3:2]};

Synthesis of the patched copy (``make eco-synth``) gives the same 49,715
cells, and ``eco/synth_diff.py`` finds the two netlists equal but for the D
pins of the eight ``signs_q`` flops, each moved to the emitted bit of the new
order. Its self-test fails a copy of release 1.0's netlist, a changed clock
pin and a changed D pin of another flop.

The bench
=========

The patched bench (``eco/tb.patch``) checks every pilot of every test per
polarization, the X signs, the Y signs and the amplitudes, against the
patched model. Its pilot test runs seven configurations (periods 8 to 1024,
fixed and random seeds, cycles with two pilots) and fails unless every
pilot was checked and some pilot had X signs unlike its Y signs, the only
pilots that tell the two orders apart. Sign-off allows twelve bench runs, so
``eco/design.json`` runs the pilot test after the length test in one run
(``+test=length +then=pilot``). ``make eco-bench-release`` runs the pilot
runs on both RTLs:

.. list-table::
   :header-rows: 1

   * - Run
     - Patched RTL
     - Release 1.0 RTL
   * - ``+test=pilot``
     - BENCH PASS
     - BENCH FAIL 6344 errors in test pilot
   * - ``+test=length +then=pilot``
     - BENCH PASS
     - BENCH FAIL 8196 errors in test length then pilot

The first error on release 1.0 reads::

  ERROR 471.600 ns: superframe 0 (N=1 P=8 seed=0001 pad=b76 L=293 new configuration) pilot 3 (cycle 1 slot 8) polarization X: XI XQ expected 1 0, seen 0 1

The model's own check (``tb/psf_model_tb.sv``) checked the label layout with
sign bits ``4'b0101``, which give the same label in both orders. The patch
uses ``4'b1001`` and ``4'b0110``, and the patched check fails on release
1.0's model.

The stages
==========

``eco/1_reconnect.tcl`` reads release 1.0's ``6_final.odb`` and its SPEF,
finds the flops by name, and stops unless each D pin has a net of its own
from one combinational gate. It takes out the 369 filler cells inside the
box of the eight nets' pins and route guides, (13.680, 137.370) to
(18.256, 143.070) um, starts an incremental global route, moves each D pin to
its new net, destroys the eight nets' wires and ends the global route.
``eco/2_route.tcl`` runs the detailed route in a session of its own, with the
flow's retry on a pin without an access point, and ``eco/3_final.tcl`` runs
the filler placer, checks that each new filler stands where a removed one
stood with the same master and orientation and gives it that name back, and
writes the final database, netlist and SPEF.

The router needed no retry::

  [INFO DRT-0195] Start 0th optimization iteration.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0195] Start 1st optimization iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

``eco/route_changes.py`` compares the two final DEFs. Exactly the eight
``emitted`` nets changed, and the router moved no other net:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Layers before
     - Layers after
   * - ``emitted[0]``
     - 4
     - M1 to M4, V1 to V3
     - M1 to M3, V1, V2
   * - ``emitted[1]``
     - 4
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3
   * - ``emitted[2]``, ``[3]``
     - 4
     - M1 to M3, V1, V2
     - M1 to M4, V1 to V3
   * - ``emitted[4]``, ``[5]``
     - 3
     - M1 to M3, V1, V2
     - M1 to M3, V1, V2
   * - ``emitted[6]``, ``[7]``
     - 3
     - M1 to M3, V1, V2
     - M1 to M4, V1 to V3

The changed masks are M1, V1, M2, V2, M3, V3 and M4. M1 changes because each
via onto a cell pin has an M1 enclosure, and M4 and V3 change in any case
because the old wires of ``emitted[0]`` and ``emitted[1]`` had M4 segments.
The global route kept all eight nets on M1 to M3 except one M4 guide on
``emitted[2]``, and the detailed router took M4 for four nets. We left the
router free there, since limiting it to M3 would have saved no mask. V4 to
M7 are held by sign-off's frozen check.

Figures
=======

Run pilot-eco is the ECO stages through make (commit 0808529) on a copy of
run release-c's build, whose release 1.0 database is that of the release.
Two runs of the stages gave the same databases byte for byte. Its sign-off
run (``signoff run signoff/ps_framer_eco.toml``, commit c87a177's
configuration) passed 28 checks and failed frozen, rebuilt and record: the
configuration listed the changed layers under ``layers``, where the check
holds the layers it is given, its rebuilt paths named a folder that the
stages do not write, and the ECO had no row in ``runs/signoff.csv`` yet.
A first correction that held M1 as well failed on the M1 enclosures of the
new vias onto the cells' pins (``fail layer/M1: 7 changes``). Commit f061296
holds V4 to M7 and corrects the paths; frozen and rebuilt then passed on the
same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (release-c)
     - ECO (pilot-eco)
   * - Setup at SS (sign-off)
     - +22.9 ps
     - +22.9 ps
   * - Hold at FF, both modes (sign-off)
     - +7.3 ps
     - +7.3 ps
   * - Worst setup slack at a ``signs_q`` D pin, SS
     - 785.1 ps
     - 780.4 ps
   * - Worst hold slack at a ``signs_q`` D pin, FF
     - 39.8 ps
     - 40.2 ps
   * - Hold buffers installed
     - 1.03% (73.15 um2, 717)
     - 1.03% (73.15 um2, 717)
   * - Hold buffers required, worst corner
     - 0.43% (shift, FF)
     - 0.43% (shift, FF)
   * - Cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off frozen)
     - none
     - 8
   * - Power at TT (estimate)
     - 119.7 mW
     - 119.7 mW
   * - IR drop (estimate)
     - 1.70%
     - 1.70%

The sign paths' slack is from the stage reports (``eco_before_paths.txt`` and
``eco_after_paths.txt``, flow constraints, extracted parasitics). Every
timing figure on a path to or from a macro, power and IR drop rest on the
register file's typical-only view and are estimates.

The Liberty, LEF and SDC views of the ECO database equal release 1.0's but
for the first line, which names the database, since no arc reaches the sign
registers. The hold-buffer report equals release 1.0's but for the paths it
names.

Release run
===========

Run release-d is ``make signoff`` from a clean clone of commit f061296 beside
the locked files (lock applied), in one invocation. It built release 1.0 from
synthesis to GDS and views (63 minutes of stages), signed it off beside the
ECO stages, and then signed off the ECO beside release 1.0's own checks. The
whole run took 1 hour 48 minutes, and every part passed:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - Release 1.0 sign-off (``signoff/ps_framer.toml``)
     - SIGNOFF PASS, 29 passed; frozen, antenna, levels, faults and record
       had nothing to judge
   * - Release 1.0 own checks
     - hold buffers, clock report, cell mix, DR-6, scan shift and four-state
       check passed
   * - ECO sign-off (``signoff/ps_framer_eco.toml``)
     - SIGNOFF PASS, 30 passed (frozen 12 of 12, goals 8 of 8, equiv, rtl,
       gatesim, LVS, DRC among them); antenna, levels, faults and record
       had nothing to judge
   * - ECO own checks
     - hold buffers, clock report, cell mix, DR-6, scan shift, four-state check
       on the patched RTL, the patched model's check and the pilot runs
       (failing on release 1.0's RTL as they must) passed

The sign-off figures of both configurations are those of runs release-c and
pilot-eco in every row above, and ``runs/signoff.csv`` holds both sets.
Release 1.0's synthesis netlist, final DEF, final netlist and SPEF (but for
its date line) are those of release-c byte for byte. Its ``.odb`` files are
not: they differ from the global-route stage on, while that stage's DEF and
route guides, written from both databases, are the same. We did not find
what else the database holds that differs; runs release-a and release-c had
given the same ``.odb`` files. The ECO's final DEF equals pilot-eco's, and its
views equal the committed copies in ``handoff/release_1.1/`` (rebuilt, 7 of
7).

What was not done
=================

- The ECO scripts repeat the frozen flow's route retry and final-database
  steps (``flow/6_3_eco_route.tcl``, ``flow/6_5_final.tcl``) rather than
  share code with them, since a change to the flow's scripts would change
  release 1.0's stage inputs.
- The block has no spare cells, so a later change that needs a gate cannot
  be metal-only.
- The bench takes its expected pilots from the patched model, so bench and
  model share the new order. Only the model's own check and the
  specification hold the order independently.
- The mutant draw has no mutant on the sign registers; the wrong order is
  caught by the pilot runs on release 1.0's RTL.
