R01 trial synthesis and the number of luma bins
===============================================

The whole RTL at commit ``c3fcd28`` was synthesized against the aged SS libraries (LVT, RVT and SLVT) at 909 ps, once with ``LUMA_BINS`` at 8 and once at 6 (``make synth LUMA_BINS=N``, 4 threads). The specification plans about 50,000 cells. Neither setting comes near it, because the grid filter alone is two to three times its estimate of 16,000 cells.

.. list-table:: Cells by unit (synthesis report ``units.rpt``)
   :header-rows: 1

   * - Unit
     - Estimate
     - ``LUMA_BINS`` = 8
     - ``LUMA_BINS`` = 6
   * - ``u_filter``
     - 16,000
     - 52,743
     - 41,867
   * - ``u_slice``
     - 20,000
     - 24,139
     - 23,765
   * - ``u_splat``
     - 4,500
     - 5,261
     - 5,212
   * - ``u_blend``
     - 3,000
     - 1,650
     - 1,635
   * - ``u_input``
     - 1,500
     - 1,065
     - 1,064
   * - ``u_store``
     - 2,500
     - 925
     - 909
   * - ``u_ring``, ``u_config``
     - 3,000
     - 441
     - 442
   * - top and synchronizers
     -
     - 689
     - 704
   * - total
     - 50,000
     - 86,913
     - 75,598

The synthesis estimate met the clock with 1 ps to spare at 8 bins and missed it by 26 ps at 6 bins (a path in the blend, which placement repairs). Registers were 12,119 and 10,949, and SLVT cells 5.5% and 4.7%.

Decision: ``LUMA_BINS`` is set to 6, the setting nearest 50,000 cells. The design is still about 50% over the estimate. Function was neither padded nor cut. The filter's size comes from its six to eight lanes, each with two radix-4 dividers and three 37-bit column sums; a shared or radix-2 divider would reduce it and is listed as open in the README.
