R15 shared filter
=================

Release 1.1 replaces the filter's six lanes, each with its own column blur and two dividers, by one datapath and one divider pair that serve the bins in turn (:doc:`../doc/spec_build`, section Filter). The specification and the review rows R1.1-A to R1.1-F came first (``926b551``, ``6197b26``), then the RTL (``10bc161``). R15 is the first layout of that RTL, on the flow of R14, and it decided how global placement is run for the release.

Synthesis
---------

Synthesis ran at high effort (``fbf357d``) on the RTL of ``10bc161``. The planned size is about 53,000 cells at six bins, with at most 16,000 in the filter.

.. list-table:: Synthesized standard cells, macros left out
   :header-rows: 1

   * - Unit
     - Release 1.0.1 (R12, medium effort)
     - Six bins
     - Seven bins
     - Eight bins
   * - ``u_filter``
     - 41,949
     - 15,323
     - 18,765
     - 19,914
   * - ``u_slice``
     - 24,089
     - 23,698
     - 24,003
     - 23,764
   * - ``u_splat``
     - 7,454
     - 7,741
     - not listed
     - not listed
   * - rest (input, grid store, blend, ring, configuration, top)
     - 5,327
     - 5,381
     - not listed
     - not listed
   * - block
     - 78,819
     - 52,143
     - 55,829
     - 56,902

Seven and eight bins have two divider pairs, so the filter grows by 3,442 cells from six to seven bins and by 1,149 more to eight. Six bins, the setting of this release, comes nearest the requirements' 50,000 cells. Synthesis estimated the clock met with 1 ps to spare at six and eight bins and 3 ps at seven. At seven and eight bins the latest path lies in the filter's blur along bins (``f3_read`` to ``f4_cb``), at six in the slice's weights. The counts at seven and eight bins come from ``make synth LUMA_BINS=N`` in build folders of their own. Only six bins was placed.

Function
--------

All twelve runs of the locked bench pass on ``10bc161`` in two states (49 s), in four states (44 s) and from three random starts of every register (36 runs, 176 s). ``make bench-full`` checked 39,398,400 pixels of whole camera frames in 629 s, and ``make bench-narrow`` 238,248,554 pixels of every width from ``CS + 1`` to ``2 * CS`` after a 32-cell-wide frame in 1,470 s, and both passed. Every run's grid-store writes equal release 1.0.1's (``make bench-stream``, 1,138 writes), and the bound checks pass: the smallest lead of a job's read over the accumulator's first write is 51 cycles, and the fewest spare cycles between a job's end and the next event are 44 (``make bench-schedule``). The sign-off's function checks (``--only lock,design,bench,coverage,mutants``) gave 98.8% of lines and 98.5% of branches against R12's 98.8% and 98.4%, and the mutant check failed: 24 of the default draw's 30 were caught, where 26 are asked. :doc:`../doc/verification` gives every survivor and its answer.

Layout
------

R15 ran the layout of R14 (global placement not weighted by timing) on this RTL. It met timing in the flow, with +25.0 ps of setup at ``SS_aged`` and +11.7 ps of hold at ``FF`` on the extracted layout, but it placed 81,663 standard cells (spares included, taps and fill left out), 1.57 times the synthesized count.

.. code-block:: text

   [INFO RSZ-0034] Found 8394 slew violations.
   [INFO RSZ-0038] Inserted 11195 buffers in 7670 nets.
        0 | ... | -491.133 |  -183091.3 |   1510 | u_slice.u_cache.prefetch\[1\]\[74\]$_DFFE_PP_/D
    final | 1430 | 56189 | 11170 | ... |   21.353 |        0.0 |      0 | u_filter.f3_cr\[26\]$_DFF_P_/D

The slew repair inserted what the 80 ps limit asks for, but the setup repair then started 491 ps short on 1,510 endpoints and inserted 11,170 buffers. The worst ends are the corner cache's registers, which take 1,024 bits of read data from eight grid-store banks spread over 190 um of the south edge. Placed by wire length alone, those registers and the cones behind them sat where the wires were too long for the clock, and the repair buffered its way out. On release 1.0.1's RTL (R14) the same repair had needed only 301 buffers, because the slew repair of the much larger filter had already buffered those nets.

R16 weights global placement by timing again but keeps none of the placer's own repairs (``GPL_KEEP_OVERFLOW = 0``), so the 50 ps slew margin of R12 stays out. On the same netlist the setup repair after placement then inserted 155 buffers, and placement ended at 68,675 standard cells with +38.1 ps of setup, against 78,311 and +13.1 ps for R15.

.. list-table:: Standard cells by stage, spares included, taps and fill left out (``make cell-growth``)
   :header-rows: 1

   * - Stage
     - R15
     - R16 (to placement)
   * - synthesis
     - 52,129
     - 52,129
   * - floorplan (scan flops, ties)
     - 52,313
     - 52,313
   * - global placement (ports, scan enable tree, spares)
     - 54,893
     - 54,302
   * - placement repair
     - 78,311
     - 68,675
   * - clock tree
     - 80,754
     - see :doc:`r16_signoff`
   * - global route
     - 81,662
     - see :doc:`r16_signoff`

Not run on R15: the sign-off's checks. Three DRC draws were started on its layout and stopped when R16 replaced it.
