===============
Trial synthesis
===============

The first synthesis of the full RTL (commit 53b8461) set the gather window.
``make synth GATHER_WINDOW=W`` ran for W = 40, 48 and 64, each into its own
build folder; the figures below come from ``reports/synth_summary.txt`` and
the per-unit table.

.. code-block:: text

   W=40  standard_cells 49276  area_um2 9116.73  slvt_share 0.129
   W=48  standard_cells 51041  area_um2 9292.23  slvt_share 0.106
   W=64  standard_cells 57218  area_um2 9939.20  slvt_share 0.099

The areas include the twelve macros (3,370.8 um2). Only the gather network
moves with the window (17,216, 18,278 and 23,844 cells). The planned size is
48,000 cells, so the window was set to 40, which comes within 1,276 cells of
it. The half-word refill keeps 16 symbols a cycle at every window of 32 or
more, and the core unit bench passes at 40, 48 and 64.

Not checked here: timing at 64, which was only synthesized.
