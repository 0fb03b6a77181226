R02 first placement of the full RTL
===================================

The RTL at commit ``c3fcd28`` with ``LUMA_BINS`` at 8 was synthesized (86,913 cells) and placed with the flow of commit ``4ae1b64`` on a core of 273.8 x 171.1 um (54% utilization of cells, scan flops and macros), with 12 scan chains stitched after the first global placement.

Before the setup repair after placement, the placed design missed setup at ``SS_aged`` by 257 ps (TNS -13,497 ps). Of the 105 failing endpoints, 102 started at ``u_slice.u_cache.line_row_parity``, a single register that selects about 1,000 corner-cache bits spread along the grid-store macros, at a logic depth of 32. The flow gained a timing repair after placement (``flow/place_repair.tcl``), which buffers and sizes that fanout in 14 s.

.. code-block:: text

   wns max 0.0
   tns max 0.0
   worst slack max 33.5
   scan flops 12109, plain flops 10, clock gates 9
   RVT    91212 cells,  64.1%
   LVT    33857 cells,  23.8%
   SLVT   17158 cells,  12.1%
   
      slack  depth  startpoint -> endpoint
       33.5     29  u_filter.m2_up[25]$_DFFE_PP_/QN -> u_filter.m3_cr[19]$_DFFE_PP_/D
       35.6     29  u_filter.m2_up[25]$_DFFE_PP_/QN -> u_filter.m3_cr[14]$_DFFE_PP_/D
       36.5     31  u_slice.weight_q[1][0]$_DFF_P_/QN -> u_slice.cr_lo_q[1][17]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Cells after placement
   * - without the repair after placement
     - -257
     - -13,497
     - not recorded
   * - with it
     - +33.5
     - 0
     - 142,227 (6,271 taps, 49.7k inverters, 19.6k buffers)

The floorplan check passed all nine items (54.8% utilization, 1.599:1, narrowest channel 16.2 um, 12 chains of 1,009 to 1,010 flops), and the early sign-off run gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing. The static drop estimate from placement parasitics and default activity was 2.34% on VDD and 2.67% on VSS. This run was made before ``LUMA_BINS`` was set to 6 (R01), so its figures are superseded by the placement at 6 bins. Duplicating ``line_row_parity`` in the RTL would remove the fanout at its source and is listed as open.

.. image:: img/r02_placed_bins8.png
