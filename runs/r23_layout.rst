R23 layout of the commit handshake mend
========================================

``make final THREADS=8`` at ``0163755`` synthesized the RTL of ``1bfe5bc`` (52,825 cells, 390 of them in ``u_config``) and laid it out with the flow of release 1.2. The flow's own figures on routed parasitics were setup +12.04 ps at ``SS_aged`` and hold +11.41 ps at ``FF``, with 11,009.6 um2 of cells. The views and picture were committed in ``db9b54d``. The layout was not signed off with ``--record``.

A whole sign-off run without ``--record`` (``--out build/signoff_probe``) was made on this layout at ``d4a3838``. While it ran, a temporary print of internal signals stood in the bench to trace the ``late_reset`` miss, so the bench would not build against the netlists, and the checks ``design`` (the bench reaches inside the design), ``power``, ``ir`` and ``gatesim`` ended in errors. The print was never committed. The other checks passed, with setup +15.9 ps and hold +11.0 ps, and the mutant check ended open at 25 of 30 as before.

The placed design held 82,469 cells with the 1,452 spare cells (the SLVT count of the own checks), so about 81,000 without them, 1.53 times synthesis, where release 1.2 allows 1.36. The setup repair after placement started from -545.3 ps on 1,405 endpoints and rebuilt logic with 19,483 buffers:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol
           0 |       0 |       0 |        0 | ... | -545.323 |  -238730.2 |   1405
          2r |    1840 |   32286 |    15862 | ... | -391.469 |  -249411.3 |   1403
       final |    5292 |   78994 |    19483 | ... |   11.077 |        0.0 |      0
   [INFO RSZ-0040] Inserted 19483 buffers.

Cause
-----

The worst path after the design repair runs from ``u_slice.u_cache.line_row_parity``, which selects 1,199 corner-cache bits, through 20 buffers in a row, each driving 23 loads and the next buffer, and arrives 559 ps late. Global placement takes synthesis' buffers out, and the design repair then meets the fanout limit of 24 on such a net with a chain. The same holds for 21 other nets of 97 to 2,274 loads. Synthesis draws its cells anew on any change of its input text, and on R19's netlist the setup repair had happened to size its way out (105 buffers), which is why the cause did not show there.

Four placements were repaired by hand from R23's global placement, each with the design repair and the setup repair of the flow, in a session of the placer and router (cells added by both repairs, WNS after the design repair):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS after design repair
     - Setup repair buffers
     - Cells added
   * - C
     - the flow's settings
     - -549.7 ps
     - 18,526
     - 24,491
   * - E
     - a buffer tree on each net of more than 96 loads that no port drives, groups of 20
     - -112.2 ps
     - 389
     - 14,578

Trial E also gave trees to the five gated clock nets. The flow's hook (``flow/high_fanout_trees.tcl``, R24) leaves nets that reach a clock pin out.
