R03 clock trees, routing and GDS at six bins
============================================

The RTL at commit ``13b02c6`` (``LUMA_BINS`` 6, 75,598 synthesized cells) was taken from synthesis to GDS with the flow of commit ``6e05234`` on a core of 265.5 x 166.1 um (54.0% utilization at the first synthesis, 1.599:1). Floorplan to GDS takes about three minutes on 8 threads.

Global route first overflowed by 5,953 tracks, almost all within x 40 to 80 um near the south edge. The corner cache (``u_slice.u_cache``) had settled in the 34 um gap between the accumulator macros and the first grid-store bank and pulled the read buses of all eight banks into it, and the M9 straps at 5 um pitch, with full via stacks, took about 40% of the vertical tracks there. Four changes followed, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - none
     - 5,953
   * - M9 pitch from 5 to 10 um
     - 2,233 (almost all M6, the bank read buses running west over the macro row)
   * - upper-layer reserve from 25% to 10% on M5 to M7
     - 214
   * - soft blockage over the gap, so that the cache moves above the macro row
     - 32 (wire length from 1.12 to 0.85 m)
   * - reserve on M2 to M4 from 25% to 20%
     - 29 single tracks, all under M9 straps, with free physical tracks

Detailed routing was started on the last result despite the 29 single-track edges, because the router reported free tracks there and 100 further congestion rounds changed nothing. The first detailed route left 4,164 violations, all on the supply grid: the M8 straps sat 95 nm above a rail of the same net, which put their V8 cuts 55 nm from the rail stack's (the rule is 57 nm). With the straps centred between rails, detailed routing closed with no violation.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6699.
   [INFO DRT-0199]   Number of violations = 1317.
   [INFO DRT-0199]   Number of violations = 292.
   [INFO DRT-0199]   Number of violations = 82.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 659801 um.

   6_final.odb with routed parasitics
   slow  setup    46.21 ps   hold    23.78 ps
   fast  setup   293.20 ps   hold     4.12 ps

The pix_clk tree has 698 buffers, 355 to 363 ps of latency and 7.8 ps of tree skew, and every macro clock pin has its own BUFx24 leaf within 3 ps of the register mean. Clock trunks have 98.7% of their 4,765 um on M5 to M7 (``scripts/check_clock_trunks.py``), and SLVT cells are 14.7% of 120,261 (``scripts/check_vt_share.py``).

The sign-off command's quick groups on this layout (``make quick-signoff`` and ``make layout-signoff``):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 222 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 576 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  macros       11 of 11 items passed, 118 s
   PASS  routing      6 of 6 items passed, 464 s

Worst setup was +20.4 ps in ``func`` at ``SS_aged`` (``u_filter.m2_up[2]`` to ``u_filter.m3_cb[16]``), worst hold +9.3 ps at ``FF`` (``u_slice.cells_q4[131]`` to the scan input of ``cells_q4[185]``), clock skew 10.1 ps and clock slew 25.8 ps at ``TT``.

Open: the flow's own static drop estimate with default activity (271 mW) is 5.56% on VDD and 4.76% on VSS at the 10 um M9 pitch, over the 3% target; a 5 um pitch gave 2.21% and 3.10% but left one detailed-routing violation. The sign-off command's power and drop on the workload are measured by the whole run (R04). Two trial changes were dropped: a BUFx4 clock root (80 ps more latency) and a 20 um M9 pitch, which cut the rows in the macro pin channels off their supplies.

.. image:: img/r03_routed.png
