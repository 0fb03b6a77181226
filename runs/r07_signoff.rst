R07 whole sign-off run with the M8 straps to the die's edges
===========================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran at commit ``180de6c``, whose only layout change from R06 runs the M8 straps from die edge to die edge. The run took 35 minutes and ended in ``SIGNOFF FAIL`` with 27 checks passed and drc failed on 4 markers. The project's own checks all passed. Every other figure equals R06's, since cells and signal wires did not move.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 463 s
   PASS  clocks       16 of 16 items passed, 1036 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  gatesim      24 of 24 items passed, 1836 s
   FAIL  drc          3 of 4 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 2064 s
   SIGNOFF FAIL natal_cnr (not signed off): 27 passed; failed: drc

.. code-block:: text

   fail rule/M8.S.5: 4 of 'Min. spacing between two M8' edges, when one of the edges is
   >= 80 nm and < 120 nm : 80nm' at (188.16, 49.47) in natal_cnr, (23.16, 96.72) in natal_cnr,
   (198.16, 49.47) in natal_cnr and 1 more; stock blocks have none

The west-edge markers of R06 are gone. The four left are the same gap in another place: the M8 straps are cut where they cross a macro and its halo, and each cut end again lies at the edge of an M9 strap, 75 nm beside a rail stack's M8 pad (for example the strap from 187.86 um east at y = 49.505 um, over the grid-store macros). The fix (``flow/post_pdn.tcl``) moves every strap end that is not at the die's edge 0.2 um further out, into the gap between two M9 straps. No stack stands there, since the macros' stacks sit under the M9 straps as well. The macros' LEF views obstruct only M1 to M4.

.. list-table:: Figures of R07
   :header-rows: 1

   * - Figure
     - R07 (``180de6c``)
   * - setup slack, worst (``SS_aged``)
     - +28.2 ps
   * - hold slack, worst (``FF``, ``TT``, ``SS_aged``)
     - +17.7, +28.7, +47.0 ps
   * - clock skew, port skew, clock slew
     - 19.9 ps, 8.4 ps, 25.0 ps
   * - static IR drop, VDD and VSS
     - 2.06% (14.4 mV) and 1.34%
   * - power on the workload
     - 115.1 mW
   * - placed cells, utilization
     - 123,737, 62.2%
   * - DRC markers beyond a stock block's
     - 4 (M8.S.5)

.. image:: img/r07_routed.png
