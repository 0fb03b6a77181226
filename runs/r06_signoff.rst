R06 whole sign-off run after the second review
=============================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran at commit ``31847d1``. The RTL now slices corners without confidence with the pixel's own chroma and passes lines below the stored grid (review rows DR-13 and DR-16), the bench has the ``frames`` run, and the rail stacks' cuts stand 112 nm apart across the M9 straps. The layout was rebuilt from synthesis, with the clock root capped at ``BUFx6f`` and a hold margin of 22 ps in the repair. The run took 34 minutes and ended in ``SIGNOFF FAIL``, with 27 checks passed and drc failed. The project's own checks all passed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    6 of 6 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 373 s
   PASS  slack        36 of 36 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 510 s
   PASS  clocks       16 of 16 items passed, 837 s
   PASS  bench        16 of 16 items passed, 854 s
   PASS  ir           2 of 2 items passed, 1528 s
   PASS  gatesim      24 of 24 items passed, 1861 s
   FAIL  drc          3 of 5 items passed, 1894 s
   PASS  mutants      2 of 2 items passed, 2018 s
   SIGNOFF FAIL natal_cnr (not signed off): 27 passed; failed: drc

.. code-block:: text

   fail rule/M8.S.5: 12 of 'Min. spacing between two M8' edges, when one of the edges is
   >= 80 nm and < 120 nm : 80nm' at (3.16, 150.72) in natal_cnr, (8.16, 143.97) in natal_cnr,
   (3.16, 137.22) in natal_cnr and 9 more; stock blocks have none
   fail pending/rule/M5.W.3: nothing fails under the pending row natal_cnr:drc:rule/M5.W.3:
   remove the row

M5.W.3 is mended: with five cuts at 112 nm the M5 pads of the stacks are 472 nm wide (``VIA45_1_5_114_112``), and six cuts still do not fit under the 0.6 um strap. The new rule was read in the deck's marker polygons at (3.16, 150.72): a 600 x 75 nm gap between a rail stack's M8 pad (150.64 to 150.68 um) and an M8 strap (150.755 to 150.835 um). The gap is the same under every strap crossing, but the M8 straps started at the westmost M9 straps (x = 2.86 and 7.86 um), so there the strap's 80 nm end touches the gap, and the rule then asks for 80 nm. The fix runs the M8 straps from die edge to die edge (``-extend_to_boundary``), which leaves no strap end beside a pad. The same 12 markers were not seen in R05, whose sample of 98 windows may have missed the west edge, or whose wider pads of 480 nm may have stopped short of the strap's end. This was not looked into.

The worst hold at ``FF`` is now a port path (``pix_in_cr[2]`` into the input register) at +17.7 ps, where R05 had +9.4 ps. In the flow's own timing the worst ``FF`` hold is -1.6 ps on ``scan_in[5]`` into the first flop of chain 5, which the sign-off times against its own port budget.

.. list-table:: Figures against R05
   :header-rows: 1

   * - Figure
     - R05 (``d3a9969``)
     - R06 (``31847d1``)
   * - synthesized cells
     - 75,584
     - 75,849
   * - setup slack, worst
     - +23.0 ps
     - +28.2 ps (``u_filter.job_cols_q[3]`` to ``u_splat.rd_valid_q[2]``)
   * - hold slack, worst (``FF``)
     - +9.4 ps
     - +17.7 ps
   * - clock slew at ``TT``
     - 24.3 ps
     - 25.0 ps
   * - static IR drop, VDD and VSS
     - 2.70%
     - 2.06% and 1.34%
   * - power on the workload
     - 113.7 mW
     - 115.1 mW (93.0 mW of it the macros' stated power)
   * - SLVT share, trunk share (own scripts)
     - 14.7%, 98.7% (R03)
     - 11.1% of 123,737 cells, 98.8% of 2,665.7 um
   * - scan chains (own scripts)
     - 911 to 912 flops (R03)
     - 914 to 915 flops, shift simulation passed on all 12
   * - coverage, lines and branches
     - 98.7%, 98.3%
     - 98.7%, 98.3%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 0, 7 and 107, as before)
   * - DRC markers beyond a stock block's
     - 6,385 (M5.W.3)
     - 12 (M8.S.5)

No picture was kept of this layout. The layout of R07 differs from it only in the ends of the M8 straps.
