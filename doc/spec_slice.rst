Pixel path
==========

The pixel path takes each pixel from the stage 1 register of ``cnr_input``, places it in the stored grid, interpolates the eight surrounding cells (``cnr_slice``) and blends the result with the pixel's own chroma (``cnr_blend``). The grid lives in ``cnr_grid_store``. All three run on ``pix_clk`` and are reset by ``pix_rst_n_sync``. The arithmetic is that of :doc:`spec`, section Arithmetic, and this section fixes what the specification leaves to the implementation. The pipeline never stalls, so a pixel's position in it follows from its stage number alone.

Grid store
----------

Banks and words
~~~~~~~~~~~~~~~

The eight ``cnr_sp_ram`` instances ``g_bank[k].u_ram`` hold the bank layout of :doc:`spec`, section Grid store. In a bank's 128-bit word, lane ``i`` (bits ``32 * i + 31`` to ``32 * i``) holds bin ``2 * i + p``, where ``p`` is the bin parity of the bank. A filtered column of ``flt_wr_cells`` is therefore written to two banks at once, the even bins to one and the odd bins to the other, at address ``{row[4:1], col[4:1]}``.

.. list-table:: Store read port (``cnr_slice`` to ``cnr_grid_store``)
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Function
   * - ``store_rd_en``
     - 8
     - to store
     - read bank ``k`` in this cycle
   * - ``store_rd_addr``
     - 64
     - to store
     - address of bank ``k`` in bits ``8 * k + 7`` to ``8 * k``
   * - ``store_rd_data``
     - 1024
     - to slice
     - read data of bank ``k`` in bits ``128 * k + 127`` to ``128 * k``, straight from the macro, valid in the cycle after the read

Arbitration and write buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice owns every bank in the cycles in which it reads it and is never refused. A filtered column is first taken into a one-entry write buffer (``held_*``). The buffer is written in the first cycle in which the slice reads neither of its two banks, and in that cycle the two banks get ``ce`` and ``we`` with the buffer's address and data. The other six banks may be read in the same cycle.

A line start takes all eight banks for one cycle and the four banks of the even column parity in the next. Other reads take four banks for one cycle at a column change. When a line follows the previous one with no idle cycle, the previous line's last column read can come in the cycle just before the line start, so the slice reads for at most three consecutive cycles. Column changes are at least 64 pixels apart, so every such burst is followed by at least 60 free cycles. A column that enters the buffer is thus written within four cycles, while the filter sends at most one column every 28 cycles. One entry is therefore enough. The testbench would see a lost column as wrong chroma in the next frame. An assertion on the overflow was tried during unit testing and removed, because it fired on random start-up states before the reset synchronizer had acted.

The rows that are written are not read at the same time on legal input. Grid row ``r`` is written early in cell row ``r + 2``, while every line of that cell row reads rows ``r + 1`` and ``r + 2`` (section Corner cache). The last line that reads row ``r`` lies in cell row ``r + 1``.

Slice
-----

Coordinates
~~~~~~~~~~~

``cnr_slice_axis`` computes the index and fraction of one axis from a 12-bit position, the cell size and the stored grid's size, exactly as :doc:`spec` gives them for columns and rows. It has three instances: the pixel's column (``fx``), the pixel's line (``fy``) and the line after the current one (the row ``j0`` of the next line, see below). The bin axis is computed in ``cnr_slice`` itself, because its position has 18 bits and a variable shift.

The column axis also tells whether the next pixel of the line falls into the next cell column (``last_of_cell``). This is the case when the pixel is neither left of the first centre nor at the clamped right edge, and its fraction plus one step (2 at 64-pixel cells, 1 at 128) reaches 128.

Corner cache
~~~~~~~~~~~~

Within a line the rows ``j0`` and ``j0 + 1`` do not change, and the column index ``i0`` only grows, one step at a time. The cache in ``cnr_slice_cache`` therefore holds three columns of two rows with all eight bins each (256 bits per cell, 1,536 flip-flops in all).

.. list-table:: Corner cache registers
   :header-rows: 1

   * - Register
     - Contents
   * - ``current_lo[s]``
     - column ``i0``, slot ``s``
   * - ``current_hi[s]``
     - column ``i0 + 1``, slot ``s``
   * - ``prefetch[s]``
     - column ``i0 + 2``, slot ``s``
   * - ``line_row_half[p]``, ``line_row_parity``
     - bits 4 to 1 of the line's row of parity ``p``, and the parity of ``j0``
   * - ``prefetch_column``
     - the column that the next column read fetches

Slot 0 holds row ``j0`` and slot 1 row ``j0 + 1``. A read returns rows by bank parity, and the data is steered into the slots by ``line_row_parity`` as it is stored, so the corner select needs no row multiplexer. Columns and rows past the grid edge are read like any other (with the address wrapped to five bits), because their weight is always 0.

Line start and start of frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cnr_input`` raises ``s0_valid`` with ``s0_line_start`` while the first pixel of a line is in stage 0, one cycle before it enters stage 1. With ``t`` that cycle, the slice reads as follows.

.. list-table:: Reads at a line start
   :header-rows: 1

   * - Cycle
     - Read
     - Stored at the end of the cycle
   * - ``t``
     - all eight banks: columns 0 and 1 of rows ``j0`` and ``j0 + 1``
     - ``line_row_half``, ``line_row_parity``, ``prefetch_column`` = 2
   * - ``t + 1``
     - the four even-column banks: column 2 of both rows
     - ``current_lo``, ``current_hi`` from the read of ``t``
   * - ``t + 2``
     - none
     - ``prefetch`` from the read of ``t + 1``

The first pixel enters stage 2 at the end of ``t + 1``, together with the cache, so its corner select in cycle ``t + 2`` already sees the new line. The read in cycle ``t`` is combinational from ``s0_line_start``, and its row addresses come from registers: ``next_line_y`` is the line of the pixel in stage 1 plus one, and the third axis instance turns it into the next line's ``j0`` in ``next_row_q``. Both are loaded while the line is still running, so ``next_row_q`` is ready when the next line follows with no idle cycle, because a line has at least 65 pixels. At a start of frame (``s0_sof``) the rows are 0 and 1 and the columns 0 to 2, whatever the grid descriptor says. This is why a start of frame needs no stall although the new frame's descriptor only appears when its first pixel enters stage 1. A stored grid of legal size has at least four rows and two columns, so rows 0 and 1 and columns 0 and 1 are always inside it.

Column change
~~~~~~~~~~~~~

``last_of_cell`` of the pixel in stage 1 is kept in ``shift_pending`` until the next valid pixel reaches stage 1, however many idle cycles lie between them. That pixel is the first of the new cell column. As it enters stage 2 the cache shifts (``current_lo`` takes ``current_hi``, ``current_hi`` takes ``prefetch``) and ``prefetch_column`` advances by one. In the next cycle the four banks of that column's parity are read, and the data is stored into ``prefetch`` one cycle later, more than 60 cycles before the next change is due. The shift enable is a register and ``s1_valid``, because it fans out to 1,024 flip-flops. A line start clears ``shift_pending`` and wins over a shift.

Corner select
~~~~~~~~~~~~~

Corner ``c = 4 * k + 2 * j + i`` is cell ``(i0 + i, j0 + j)`` at bin ``b0 + k``. Stage 2 turns ``b0`` into a one-hot bin select for each corner and clears it where the corner's weight is 0: for ``i`` = 1 when ``fx`` is 0, for ``j`` = 1 when ``fy`` is 0, and for ``k`` = 1 when ``fz`` is 0. Stage 3 is then an AND-OR of eight cells per corner and gives 0 for such a corner. Every corner that the clamping of :doc:`spec` moves back onto ``i0``, ``j0`` or ``b0`` has a fraction of 0, so the clamps need no multiplexer, and cells that were never written cannot turn the sums unknown in simulation.

The selected corners are registered at the end of stage 3. In stage 4 every corner whose confidence byte is 0 has its Cb and Cr replaced by the pixel's own chroma times 4, which the slice carries from stage 1 in ``pixel_cb_q2`` and ``pixel_cb_q3`` (and the same for Cr). A corner of zero weight is replaced too, which changes nothing.

Weights and sums
~~~~~~~~~~~~~~~~

The one-dimensional weights are ``128 - f`` and ``f``. Stage 3 forms the four ``wxy`` products (8 x 8 bits) and stage 4 the eight corner weights ``(wxy * wz) >> 10`` (15 x 8 bits, 12-bit result). Each of the 24 products is split over two stages: stage 5 multiplies the weight by the upper and lower half of the value (6 and 6 bits for Cb and Cr, 4 and 4 for the confidence), and stage 6 adds the halves. Stage 7 adds the four corners of each bin plane and stage 8 adds the two planes and takes bits 22 to 11 (bits 18 to 11 for the confidence). The corner weights sum to 2,048 at most, so no sum exceeds ``2048 * 4095`` and 23 bits never overflow.

Blend
-----

``cnr_blend`` carries valid, start of frame, end of line, the pass-through flag, luma and input chroma from stage 1 to stage 11, and only the valid bits are reset. ``frame_strength`` is taken with the pixel into stage 2 and goes with it to stage 9 (``strength_q``), because the next frame's start can follow the last pixel at once and change the active strength while that pixel is still in the pipeline. ``alpha`` is ``256`` when bit 15 of ``confs * STRENGTH`` is set and bits 14 to 7 otherwise. Stage 10 multiplies ``alpha`` (unsigned, 9 bits) by ``d`` (signed, 13 bits). The output register is cleared in every cycle without a valid pixel and in reset, and takes the input chroma when the pass-through flag is set.

Pipeline
--------

.. list-table:: Pixel path stages
   :header-rows: 1

   * - Stage
     - Unit
     - Work
     - Registers
   * - 0
     - ``cnr_input``
     - line start seen, store read of columns 0 and 1
     - input register
   * - 1
     - ``cnr_input``
     - counters and frame state, column read of column 2 at a line start
     - ``s1_*``
   * - 2
     - slice
     - axes, bin, one-hot corner selects, cache shift
     - ``fx_q``, ``fy_q``, ``fz_q``, ``corner_select_q``
   * - 3
     - slice
     - corner select, ``wxy``
     - ``corner_cells``, ``wxy_q``, ``wz_q``
   * - 4
     - slice
     - corner weights, pixel chroma for corners without confidence
     - ``weight_q``, ``cells_q4``
   * - 5
     - slice
     - half products
     - ``cb_hi_q`` to ``conf_lo_q``
   * - 6
     - slice
     - products
     - ``cb_product_q``, ``cr_product_q``, ``conf_product_q``
   * - 7
     - slice
     - sums of four corners
     - ``cb_sum_q``, ``cr_sum_q``, ``conf_sum_q``
   * - 8
     - slice
     - total and shift by 11
     - ``slice_cb``, ``slice_cr``, ``slice_conf``
   * - 9
     - blend
     - ``alpha``, ``d``
     - ``alpha_q``, ``cb_diff_q``, ``cr_diff_q``
   * - 10
     - blend
     - ``alpha * d``
     - ``cb_blend_q``, ``cr_blend_q``
   * - 11
     - blend
     - rounding, add, clamp
     - ``cb_out_q``, ``cr_out_q``
   * - 12
     - blend
     - pass-through and zeroing
     - ``pix_out_*``

Each stage is designed for 800 ps of logic at the aged slow corner. The half products of stage 5 and the blend product of stage 10 are the longest.

Special cases
-------------

A frame taller than the stored grid passes through from cell row ``Hg`` on. ``cnr_input`` sets the pass-through flag for those pixels, and the slice still computes them, clamped to row ``Hg - 1``, which the filter may have rewritten. A frame wider than the stored grid clamps to column ``Wg - 1`` and stops shifting the cache there.

When a line follows the previous one with no idle cycle, its line start can meet the previous line's last shift or a pending column read. The line start wins. The shift in that cycle still serves the previous line's last pixel, which enters stage 2 one cycle ahead of the square read's data, and the dropped column read was for a column that the previous line no longer reaches.

After a pixel reset the cache holds stale data until the first line start, which is always a start of frame.
