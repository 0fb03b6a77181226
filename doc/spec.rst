Natal-CNR specification
=======================

Natal-CNR reduces chroma noise in the front camera's ISP with a bilateral grid, following Rithe, *Energy-Efficient System Design for Mobile Processing Platforms*, Chapter 3: section 3.1.1 (the bilateral grid), 3.2.1 (grid assignment), 3.2.2 (grid filtering), 3.2.3 (grid interpolation) and 3.2.4 (memory management). Each frame's chroma is accumulated into a grid of cells by position and luma, the grid is blurred and normalized, and the next frame is sliced against it by trilinear interpolation and blended with its own chroma. What the ports show is in :doc:`interface`. This page gives the arithmetic, which the reference model and the RTL share bit for bit, and the structure.

Notation: ``>>`` is an arithmetic shift (floor), ``clamp(v, lo, hi)`` limits ``v``, ``B`` is ``LUMA_BINS``, ``CS = 2 ** cs_log2`` is the cell size (``cs_log2`` 6 or 7), and ``bw_log2`` is ``BIN_LOG2``.

Arithmetic
----------

Grid assignment
~~~~~~~~~~~~~~~

A pixel at column ``x`` and line ``y`` with luma ``Y`` and chroma ``Cb``, ``Cr`` belongs to cell column ``x >> cs_log2``, cell row ``y >> cs_log2`` and bin

``b = clamp((Y - BIN_OFFSET) >> bw_log2, 0, B - 1)``

where ``Y - BIN_OFFSET`` is signed, so luma below the offset goes to bin 0 and luma above the covered range to bin ``B - 1``. The bin width is a power of two, so no divider is needed. The cell adds ``Cb`` to its 24-bit Cb sum, ``Cr`` to its 24-bit Cr sum and 1 to its 15-bit count. A 128 x 128 cell holds at most 16,384 pixels, so the count fits 15 bits and a sum at most 16,384 x 1023, which is below ``2 ** 24``. The grid of a frame has ``Wc = ceil(W / CS)`` columns and ``Hc = ceil(H / CS)`` rows. Cells that no pixel reached hold zero.

Grid filter
~~~~~~~~~~~

Each of the three quantities is blurred by the same three-tap kernel along rows, columns and bins. With ``s = TAP_SIDE`` and ``m = 16 - 2 * s``, the blur of ``S`` along one axis at index ``i`` is

``s * S[i - 1] + m * S[i] + s * S[i + 1]``

with indices outside the grid replaced by the nearest edge (``S[-1] = S[0]``, ``S[n] = S[n - 1]``), for rows ``0 .. Hc - 1``, columns ``0 .. Wc - 1`` and bins ``0 .. B - 1``. The three passes are exact integer sums with no rounding, so their order does not matter. The blurred Cb and Cr sums ``CB`` and ``CR`` fit 37 bits and the blurred count ``N`` 27 bits, since each is its sum times at most ``16 ** 3``. The common factor cancels in the division:

``cb = floor(4 * CB / N)``, ``cr = floor(4 * CR / N)``, ``conf = min(255, N >> CONF_SHIFT)``

and all three are 0 when ``N`` is 0. ``cb`` and ``cr`` are unsigned with two fraction bits (0 to 4092). A filtered cell is the 32-bit word ``{conf[7:0], cr[11:0], cb[11:0]}``.

Slice
~~~~~

A pixel is placed in the stored grid, whose columns ``Wg``, rows ``Hg``, ``cs_log2``, ``BIN_OFFSET`` and ``bw_log2`` are those of the frame that built it. Positions are counted in 1/128 of a cell from the centre of cell 0:

``u = (x << (7 - cs_log2)) - 64``

When ``u`` is negative, ``i0 = 0`` and ``fx = 0``. Otherwise ``i0 = u >> 7`` and ``fx = u & 127``, and when ``i0 >= Wg - 1``, ``i0 = Wg - 1`` and ``fx = 0``. ``i1 = min(i0 + 1, Wg - 1)``. Rows use ``y`` and ``Hg`` in the same way (``j0``, ``j1``, ``fy``). For luma,

``v = (((Y - BIN_OFFSET) << 7) >> bw_log2) - 64``

as a signed value, and ``b0``, ``b1``, ``fz`` follow from ``v`` and ``B`` as columns do from ``u`` and ``Wg``. The one-dimensional weights are ``wx1 = fx`` and ``wx0 = 128 - fx`` (likewise ``wy``, ``wz``), so each is 0 to 128. The corner weights are

``wxy[j][i] = wx[i] * wy[j]`` (at most 16,384) and ``w[k][j][i] = (wxy[j][i] * wz[k]) >> 10`` (at most 2,048)

for ``i``, ``j``, ``k`` in 0 and 1, over the corners ``(i0 or i1, j0 or j1, b0 or b1)``. Truncation keeps the weights' sum at or below 2,048. The sliced values are

``cbs = (sum of w * cb) >> 11``, ``crs = (sum of w * cr) >> 11``, ``confs = (sum of w * conf) >> 11``

over the eight corners, with two fraction bits on ``cbs`` and ``crs`` and none on ``confs``. A corner whose ``conf`` is 0 enters these sums with ``cb = 4 * Cb`` and ``cr = 4 * Cr`` of the pixel itself. An empty cell holds chroma 0, and without this rule a pixel between a filled bin and an empty one would be pulled towards 0 (green) with half the filled bin's confidence. With it, such a corner adds nothing to ``d`` below.

Blend
~~~~~

``alpha = min(256, (confs * STRENGTH) >> 7)``, and for each chroma channel with input ``c`` and sliced value ``cs``,

``d = cs - 4 * c`` (signed), ``out = clamp(c + ((alpha * d + 512) >> 10), 0, 1023)``.

A pixel that passes through keeps ``out = c``. It passes through when its frame started without a valid grid, from the pixel at which its frame is found too large, and when its cell row ``y >> cs_log2`` is ``Hg`` or more.

Timing of the grid
~~~~~~~~~~~~~~~~~~

Frame ``N`` is sliced with the grid of frame ``N - 1``. The grid store holds one grid, so frame ``N``'s filtered rows overwrite frame ``N - 1``'s one row behind the slice: grid row ``r`` of frame ``N`` is written early in cell row ``r + 2`` (within its first two lines), while the slice reads rows ``r + 1`` and ``r + 2``. The last two rows of a frame are written at the next start of frame, while the slice starts on rows 0 and 1, which is why a frame must be at least four cells high. A frame taller than the one before would clamp to the stored grid's last row ``Hg - 1`` once it is below it, and overwrites that row early in its cell row ``Hg + 1``. Its lines from cell row ``Hg`` on therefore pass through.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``cnr_input``
     - input register (stage 0), pixel and line counters, frame state (active configuration, measured size, grid descriptor, ``GRID_VALID``, sticky errors, frame count), grid assignment, row-slot index, row-complete and frame-complete events, stage 1 register
   * - ``cnr_splat``
     - read-modify-write of the sums into six ``cnr_tp_ram``, two-deep forwarding, an eight-entry column cache, 768 valid bits, clock gate on the accumulator pipeline
   * - ``cnr_filter``
     - one datapath for every bin in turn: blur along rows, bins and columns, two sum buffers, one divider pair for Cb and Cr (two at seven and eight bins), confidence; clock gates on the datapath, the column state and each sum buffer
   * - ``cnr_grid_store``
     - eight ``cnr_sp_ram`` banks, slice-first arbitration, write buffer for filtered columns
   * - ``cnr_slice``
     - grid coordinates and fractions, corner cache and prefetch, corner select, eight weights, 24 products, adder trees
   * - ``cnr_blend``
     - alpha, blend of Cb and Cr, rounding and clamping, pass-through, luma and flag delay, output register (stage 12)
   * - ``cnr_ring``, ``cnr_config``
     - ring node, register file, staging and shadow registers, commit handshake, status crossings
   * - ``cnr_tp_ram``, ``cnr_sp_ram``, ``cnr_clock_gate``, ``cnr_sync``
     - wrappers of the two-port and single-port macros, the clock gate cell and the two-stage synchronizer

Pixel pipeline
~~~~~~~~~~~~~~

The input register is stage 0 and the output register stage 12, so a pixel takes exactly 12 cycles, one under the limit of 13, which is kept for timing. Every stage advances every cycle, and valid, start of frame, end of line and luma travel with the pixel.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - input register
   * - 1
     - counters, grid assignment, frame state at a start of frame, pass-through flag
   * - 2
     - slice coordinates and fractions
   * - 3
     - corner select, one-dimensional and xy weights
   * - 4
     - eight corner weights
   * - 5, 6
     - 24 products
   * - 7, 8
     - adder trees and normalizing shift
   * - 9
     - alpha and blend difference
   * - 10
     - blend product
   * - 11
     - rounding add and clamp
   * - 12
     - output register

Lines and frames may follow each other with no idle cycle, so a start of frame can enter stage 1 one cycle after the previous frame's last pixel. Frame-level state (active configuration, grid descriptor, ``GRID_VALID``) changes when a start of frame enters stage 1, and every stage after it uses the state of its own pixel's frame. The grid descriptor and the bins are used only in stage 1, where they enter the slice coordinates, and grid use enters the pass-through flag there. The blend strength, used in stage 9, goes down the pipeline with its pixel from stage 2. The build configuration (filter taps, confidence shift, lanes) is taken into each row job when the job is set up, from the frame whose rows it filters.

Grid build
~~~~~~~~~~

The accumulator keeps three rolling raw rows in six two-port macros. The slot index advances by one for every raw row and keeps rolling across frames, so a new frame's row 0 goes into the slot that is freed first. Each slot is two macros split by column parity, with word address ``(column / 2) * 8 + bin`` and a 64-bit word ``{count[14:0], cr_sum[23:0], cb_sum[23:0]}`` in bits 62 to 0 (bit 63 is 0). Each word has a valid bit in flip-flops (768 in all). A word whose bit is clear reads as zero, a pixel reset clears all bits in one cycle, and the filter clears a row's bits as it reads them, so the macros are never swept and the first start of frame after reset is accepted at once.

The accumulate loop (read data, select among the six macros, forwarding mux, 24-bit add) closes in one cycle, with the cell-address compare and the macro select decoded a stage early. Back-to-back pixels in one cell forward the newest sum from the two writes still in flight, so the result is the same for any run length. A column cache of one sum for each bin keeps the macro's read port free for the filter while a line stays in one column.

A raw row is complete at the end of its last line. The last row of a frame is known to be complete only at the next start of frame, because the height is not configured. When raw row ``k`` completes, the filter makes grid row ``k - 1`` from raw rows ``k - 2``, ``k - 1`` and ``k`` (edges replicated) from the first line of row ``k + 1`` on, which accumulates into the slot of row ``k - 2``. The filter reads column ``c + 1`` of the three slots from the macros of the other column parity while the accumulator works in column ``c``, and clears the valid bits of the oldest slot's words as it reads them. Column 0 must be read before the next row starts: because any line may turn out to be the last of its row or of the frame, the filter copies column 0 of the next slot into a buffer at the end of every line, and keeps the copy only when a new row does start. The copy takes one read for each bin in the cycles after the line's last pixel leaves stage 1. So that the next line can follow at once, the accumulator works 8 cycles behind stage 1: its pixel, cell, bin, slot and row start pass through an 8-stage delay line, and the new row's clear of column 0 and its first accumulate come after the copy's last read (7 cycles is the least that works, and the eighth is margin). The copy is never refused the port, because in those cycles the accumulator only works in the slot of the line that ended. A row job starts 11 cycles behind stage 1, 3 cycles after the new row's first pixel reaches the accumulator, because the row that just ended may still have a pixel in the accumulate pipeline whose write lands two cycles after that row's last accumulate, and its last column can be a single pixel wide, so any column of that row can still be pending. The delay lies outside the output latency, because only the grid build uses it.

At a start of frame the filter makes the previous frame's last two grid rows in the same way, the second right after the first, with the previous frame's configuration.

One datapath serves every bin in turn, and only two columns of each bin and two columns of sums are kept per bin. A divider pair takes 7 cycles a bin, so one pair serves six bins in the 64 cycles that the accumulator spends in a column at 64-pixel cells, and seven or eight bins get a second pair. A job ends at its last step, and its last columns finish in the sum buffers and the dividers while the next job starts. The datapath's clocks stop between jobs.

Grid store
~~~~~~~~~~

Eight single-port ``fakeram_256x128`` banks are indexed by the parities of column, row and bin (bank ``4 * (column & 1) + 2 * (row & 1) + (bin & 1)``). A word holds the four cells of one column and row whose bins share that parity, in bin order, at address ``(row / 2) * 16 + column / 2``. One read of all eight banks, each at its own address, returns every bin of any 2 x 2 square of columns and rows, and so all eight corners of any pixel.

The slice reads the store only at a line start and when a pixel enters a new cell column, into a corner cache of two columns and two rows of all bins, plus one prefetched column. Each pixel selects its eight corners from the cache. Filtered columns wait in a small write buffer for cycles that the slice does not use, so no pixel stalls. The store holds up to 32 x 32 cells of 8 bins, which is 30 x 17 cells at 3840 x 2160 with 128-pixel cells, and 2048 x 2048 with 64-pixel cells.

Floorplan
---------

The block is one flat level on a 1.6:1 core with its long side east-west, sized at the first synthesis of the six-bin RTL for 54% utilization of standard cells, scan flops and macros. The core was then fixed.

The planned size is about 53,000 synthesized cells with ``LUMA_BINS`` at 6, the bottom of its range: the first plan's 50,000 and the column cache's 2,200. Release 1.0 had one filter lane a bin, each with its own column blur and two dividers, and came out at about 76,000 cells, about 42,000 of them in the six lanes against the 16,000 planned (R01). Release 1.1 shares one datapath and one divider pair between the bins, for at most 16,000 cells in ``cnr_filter``. The sign-off's cell limit of 100,000 is a ceiling, not this estimate.

.. list-table:: Core size
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells at synthesis (75,584 cells)
     - 10,069.3
   * - scan flops in place of plain ones (10,949)
     - 798.2 added
   * - six ``fakeregfile_128x64`` (8.36 x 33.6 um) and eight ``fakeram_256x128`` (16.72 x 84 um)
     - 12,921.2
   * - total
     - 23,788.7
   * - core at 54%
     - 44,053.1, so 265.5 x 165.9 um at 1.6:1
   * - core snapped to 4,916 sites and 615 rows
     - 265.464 x 166.050 um = 44,080.3 (54.0%)
   * - die, with a 2.16 um margin
     - 269.784 x 170.370 um = 45,963.1

The six accumulator macros stand at the west end from the south edge up, as three mirrored pairs whose pin edges face a shared channel. The eight grid-store macros stand along the south edge in four mirrored pairs, flush with the east end, with the pin edges of each pair facing a channel. Every pin channel is 16.2 um wide (the narrowest allowed is 14 um), so that its rows get taps at both ends and room for about five hold buffers for each macro input. The 34 um of the south edge that the macros leave between the two groups is under a soft placement blockage, because the corner cache otherwise settles there and draws all eight banks' read buses into it (run R03). The input stage and pixel pins are at the west, the slice's multiplier array above the grid store, and the blend and output register at the east. The ring node, the configuration and the reset synchronizers are at the north-west next to their pins. Pixel pins are centred on their edges on M6, because they lie over the macro rows.

Signals route on M2 to M7. The cell rails on M1 and M2 are joined by via stacks to vertical M9 straps, 0.6 um wide, with VDD and VSS alternating every 5 um (10 um pitch for each net), and to horizontal M8 straps 0.08 um wide at 13.5 um pitch between two rails. The stacks' cuts stand 112 nm apart across a strap, which makes their M5 pads 472 nm wide, since the rule deck forbids even multiples of the 24 nm minimum width. The M8 straps run to the die's edges, and where they are cut around a macro their ends stand 0.2 um past the last M9 strap, because an 80 nm strap end needs 80 nm of space and the rail stacks' M8 pads stand 75 nm from the strap. The M9 pitch is a compromise: at 5 um the stacks took about 40% of the vertical tracks in the cache's region and detailed routing did not close, and at 20 um the rows in the pin channels lost their supply. The straps are no wider than 0.64 um, because each stack takes the strap's width on M7, whose maximum width is 640 nm. Each macro joins the M9 straps from its M4 supply pins. Supply wires use no layer between M3 and M7 other than via stacks, which stay free for signals and clock trunks.

Nets with more than 96 loads that no port drives and that reach no clock pin (22 on the netlist of ``1bfe5bc``: the corner cache's row and column selects, the filter's and the accumulator's enables, and the pixel-domain reset) get a buffer tree before the design repair after placement (``flow/high_fanout_trees.tcl``). Their loads are cut at the median of the longer side of their bounding box into groups of at most 20, a ``BUFx4f`` at each group's centre drives one group, and the same is done for the new buffers until the driver has 20 loads or fewer. Without the trees the design repair meets the fanout limit on such a net with a chain of buffers, each of which drives the next, and on that netlist the row-parity select (1,199 loads) arrived 559 ps late through 20 of them.

Spare cells for metal-only changes stand in 121 groups, one at each point of a 21 x 13 grid over the core that is clear of the macros and the channel blockages. Each group holds two inverters, two NAND2, two NOR2, two buffers, one flop and one AO22, which makes a 2:1 mux with one of the group's inverters on the select, since the library has no mux cell. Two tie cells hold every gate input and the flop's data input low. The gates and their tie cells are dont_touch. The flops are clocked by ``pix_clk`` from leaves of the tree, because the tree builder must be free to move their clock pins. The groups' places are generated from the final layout by ``make spare-table``.

.. include:: ../runs/spare_cells.rst

Clocking
--------

``pix_clk`` enters at the middle of the north edge. Its tree has about 700 buffers, all clock nets route on M5 to M7 (``MIN_CLK_ROUTING_LAYER``), and every macro clock pin (25 fF) has its own BUFx24 leaf. Each clock gate drives its own subtree. ``ring_clk`` has a small tree of its own, and its root buffer is moved next to its pin after the tree is built to hold the 50 ps transition at the port.

At ``SS_aged`` a 909 ps cycle leaves about 800 ps for cells and wires after 27.3 ps of setup uncertainty, 5% late derate on the launching side and the capture flop's setup time. The accumulator loop (macro read of 218 ps derated by 10% to 240 ps, six-way select, forwarding mux, 24-bit add, macro setup of 50 ps) is the tightest loop in the design that cannot be pipelined. Paths between ``pix_clk`` and ``ring_clk`` are bounded by one period of the capturing clock with no hold check, and only synchronizers or qualified held data cross.
