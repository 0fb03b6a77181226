Natal-CNR interface
===================

Natal-CNR takes one YCbCr 4:4:4 pixel per ``pix_clk`` cycle on its west edge and returns the same pixel, with its chroma filtered, exactly 12 cycles later on its east edge. The filter is a bilateral grid built from each frame and applied to the next. A configuration ring on ``ring_clk`` reaches the registers. This page gives everything that can be observed at the ports, and is the reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 1.1 GHz
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - ``pix_in_valid``
     - in
     - 1
     - ``pix_clk``
     - a pixel is on ``pix_in_*`` in this cycle
   * - ``pix_in_sof``
     - in
     - 1
     - ``pix_clk``
     - first pixel of a frame (with valid)
   * - ``pix_in_eol``
     - in
     - 1
     - ``pix_clk``
     - last pixel of a line (with valid)
   * - ``pix_in_y``, ``pix_in_cb``, ``pix_in_cr``
     - in
     - 10 each
     - ``pix_clk``
     - luma and chroma, unsigned
   * - ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1 each
     - ``pix_clk``
     - the input flags, 12 cycles later
   * - ``pix_out_y``, ``pix_out_cb``, ``pix_out_cr``
     - out
     - 10 each
     - ``pix_clk``
     - luma delayed, chroma filtered
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 50 MHz, asynchronous to ``pix_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``ring_in_valid``, ``ring_in_cmd``, ``ring_in_hop``, ``ring_in_addr``, ``ring_in_data``
     - in
     - 1, 2, 4, 6, 32
     - ``ring_clk``
     - flit from the previous node
   * - ``ring_out_valid``, ``ring_out_cmd``, ``ring_out_hop``, ``ring_out_addr``, ``ring_out_data``
     - out
     - 1, 2, 4, 6, 32
     - ``ring_clk``
     - flit to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     -
     - scan chains (``scan_out`` is 0 in the RTL and is connected by scan insertion)

Every output is driven from a register. All inputs are sampled on the rising edge of their clock.

Pixel stream
------------

A pixel is transferred on a rising edge of ``pix_clk`` at which ``pix_in_valid`` is 1. There is no backpressure. ``pix_in_sof`` and ``pix_in_eol`` are read only with ``pix_in_valid``. Cycles with ``pix_in_valid`` at 0 may fall anywhere, also inside a line.

A frame starts with a pixel that has ``pix_in_sof`` set. Its pixels arrive in raster order, and every line ends with a pixel that has ``pix_in_eol`` set. The frame width is the number of pixels in its first line, and every line of the frame must have that width. The frame height is the number of lines before the next start of frame. Neither is configured. A pixel that arrives while no frame has started since reset is dropped, and so is its output: ``pix_out_valid`` stays 0 for it.

Blanking
~~~~~~~~

No blanking is needed. A line may start in the cycle after the previous line's last pixel, and a start of frame in the cycle after the previous frame's last pixel. Idle cycles with ``pix_in_valid`` at 0 may come anywhere, in any number, inside a line or between lines and frames. They do not change the output, which keeps its fixed latency.

Frame size
~~~~~~~~~~

The grid has at most 32 cell columns and 32 cell rows. With a cell size of ``CS`` pixels (64 or 128), a frame is accepted when it is at most ``32 * CS`` pixels wide and high. Frames must also be at least 2 cells wide (width above ``CS``) and at least 4 cells high (height above ``3 * CS``), because the last two grid rows of a frame are written while the next frame's first rows are read. The output chroma of a smaller frame, and of the frame after it, is unspecified. From the second frame of legal size after any sequence of smaller frames, whatever their sizes and however closely they follow each other, every output is exact again.

A frame that reaches pixel column ``32 * CS`` or line ``32 * CS`` is too large. From that pixel to the end of the frame its chroma passes through unchanged, the sticky error ``ERR_SIZE`` is set, ``GRID_VALID`` is cleared, and the frame is not used to build a grid. The pixels of the frame before that point are filtered as usual.

Output stream
~~~~~~~~~~~~~

A pixel sampled on the rising edge ``n`` appears on ``pix_out_*`` right after rising edge ``n + 12`` and holds until edge ``n + 13``. ``pix_out_valid``, ``pix_out_sof``, ``pix_out_eol`` and ``pix_out_y`` are the input's. ``pix_out_cb`` and ``pix_out_cr`` are filtered (specification, slice and blend) or equal to the input. In a cycle with ``pix_out_valid`` at 0, every other ``pix_out_*`` output is 0. Latency is the same for every pixel, and the sustained rate is one pixel per cycle.

Chroma passes through unchanged for every pixel of a frame that starts while ``GRID_VALID`` is 0, for the rest of a frame from the pixel at which it is found too large, and for every line in a cell row that the stored grid does not have (line ``Hg * CS`` and later, where ``Hg`` is the stored grid's height in cells). The last case arises only in a frame that is taller than the one before it.

Ring
----

Every ``ring_clk`` edge with ``ring_in_valid`` at 1 carries one flit. A flit sampled on rising edge ``n`` is registered on that edge, and the flit or its response is on ``ring_out_*`` right after edge ``n``, so the next node samples it on edge ``n + 1`` and every node adds exactly one cycle. When ``ring_in_valid`` is 0 at edge ``n``, ``ring_out_valid`` and the other ``ring_out_*`` outputs are 0 right after edge ``n``.

.. list-table:: Flit commands
   :header-rows: 1

   * - ``cmd``
     - Meaning
     - At this node
   * - 0
     - read request
     - taken when ``hop`` is 0, else sent on with ``hop - 1``
   * - 1
     - write request
     - taken when ``hop`` is 0, else sent on with ``hop - 1``
   * - 2
     - response, done
     - sent on unchanged
   * - 3
     - response, refused
     - sent on unchanged

A taken request is performed on the register file and replaced by its response in the same slot: ``cmd`` 2 or 3, ``hop`` 0, the request's ``addr``, and in ``data``, for reads and done writes, the register's value after the access (for ``CTRL``, ``COMMIT_PENDING`` after the access), or 0 for refused requests. Both copies of the block are the same, so a node is addressed only by its position on the ring through ``hop``.

Registers
---------

Addresses are six bits wide. Fields not listed read 0 and ignore writes. A write of a value that a field does not allow is refused and changes nothing. A read or write of an address that is not listed is refused.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Field
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - [31:16] 0x4E43, [15:8] 0x01, [3:0] ``LUMA_BINS``
     - 
     - identification
   * - 0x01
     - ``CTRL``
     - R/W
     - [0] ``COMMIT``, [1] ``CLEAR_ERRORS``
     - 0
     - a write with ``COMMIT`` at 1 starts a commit; reads give [0] ``COMMIT_PENDING``
   * - 0x02
     - ``CELL``
     - R/W staged
     - [7:0] ``CELL_SIZE``, 64 or 128
     - 128
     - cell size in pixels, both directions
   * - 0x03
     - ``BINS``
     - R/W staged
     - [9:0] ``BIN_OFFSET``, [19:16] ``BIN_LOG2``, 0 to 9
     - 0, 7
     - luma of bin 0's lower edge, and log2 of the bin width
   * - 0x04
     - ``FILTER``
     - R/W staged
     - [2:0] ``TAP_SIDE``, 0 to 4; [12:8] ``CONF_SHIFT``
     - 4, 15
     - blur taps (``TAP_SIDE``, ``16 - 2 * TAP_SIDE``, ``TAP_SIDE``) and confidence scale
   * - 0x05
     - ``BLEND``
     - R/W staged
     - [7:0] ``STRENGTH``
     - 128
     - blend strength
   * - 0x08
     - ``STATUS``
     - R
     - [0] ``GRID_VALID``, [1] ``PIX_IN_RESET``, [2] ``COMMIT_PENDING``, [3] ``ERR_SIZE``, [31:16] ``FRAME_COUNT``, other bits 0
     - see text
     - state of the pixel domain, seen through synchronizers

Writes to ``CTRL`` are refused when ``COMMIT`` is 1 and a commit is pending or ``PIX_IN_RESET`` is 1. A write to ``CTRL`` with ``COMMIT`` at 0 is done and has no effect. ``CLEAR_ERRORS`` acts only together with ``COMMIT``.

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Staged registers are written on the ring into staging registers, which reads return. A commit copies all of them into the pixel domain's shadow, and the shadow becomes active at the next start of frame. The commit is a four-phase handshake: the ring side raises a request, the pixel domain copies staging into shadow and raises an acknowledge, the ring side drops the request when it sees the acknowledge, and the pixel side then drops the acknowledge. ``COMMIT_PENDING`` is 1 from the write that starts a commit until the ring side has seen the acknowledge fall, and again while a pixel reset takes the commit again (Where requests meet). While it is 1, every write to a staged register or to ``CTRL`` with ``COMMIT`` at 1 is refused. Reads are always done.

A commit with ``CLEAR_ERRORS`` also clears ``ERR_SIZE`` when the pixel domain takes it.

The active configuration of a frame is the shadow at its start-of-frame pixel. When the shadow is written in the same cycle as a start of frame is accepted, that frame uses the old shadow. The filter makes the last two grid rows of a frame with that frame's own configuration, even when the next frame has a new one.

Status
~~~~~~

``FRAME_COUNT`` counts accepted start-of-frame pixels since the pixel domain's reset, modulo 65536. ``GRID_VALID`` is 1 while a complete grid is stored (next section). ``ERR_SIZE`` is sticky. Bit 4 held an error for short line blanking in earlier versions of the block, and now reads 0. Status is sampled in the pixel domain and reaches ``STATUS`` within 8 ``ring_clk`` cycles, so a read can return a value up to that old. While ``PIX_IN_RESET`` reads 1, ``FRAME_COUNT`` reads 0, except in the first ``ring_clk`` cycle, whose read can still show the count from before the reset.

Grid validity
~~~~~~~~~~~~~

At each accepted start of frame the frame that just ended becomes the stored grid when it was accepted whole (not too large), and ``GRID_VALID`` is then 1. It is cleared by a pixel-domain reset, by a too-large frame, and at a start of frame whose active ``CELL_SIZE``, ``BIN_OFFSET`` or ``BIN_LOG2`` differs from the stored grid's. It is set only at a start of frame, never while the last rows of a grid are written, and whether a frame is sliced or passes through is fixed at its start-of-frame pixel. The first frame after a reset therefore passes through, and so does the whole first frame after a change of cell size or bins.

Resets
------

Each reset port is synchronized in its own domain by two flip-flops. When ``pix_rst_n`` (or ``ring_rst_n``) is low at a rising edge of its clock, the domain is held in reset from the second rising edge after that one. When the port is high before rising edge ``n`` and stays high, the domain leaves reset so that edge ``n + 2`` is the first at which its inputs are accepted. The testbench drives the first pixel or flit after a reset at exactly that edge. Until ``pix_clk`` has run for four ``ring_clk`` periods with ``pix_rst_n`` low, ``STATUS`` and the refusal of writes to the staged registers and ``CTRL`` depend on the pixel domain's power-up state.

.. list-table::
   :header-rows: 1

   * - Reset
     - Returns to defaults
     - Keeps
   * - ``pix_rst_n``
     - frame in progress (dropped), pixels in the pipeline (``pix_out_valid`` 0), shadow and active configuration, ``GRID_VALID``, stored grid, accumulator row slots, sticky errors, ``FRAME_COUNT``, the acknowledge
     - staging registers and a pending commit request
   * - ``ring_rst_n``
     - staging registers, the commit request, the flit in flight (``ring_out_valid`` 0)
     - the shadow and active configuration, everything in the pixel domain

While its domain is in reset, no port accepts a transfer: pixels and flits are dropped, and ``ring_out_valid`` and ``pix_out_valid`` are 0. After a pixel reset, the pixel domain waits for a start of frame. A commit request that is up when a pixel reset ends is taken after it, so the commit is applied then. While the pixel domain is in reset, ``PIX_IN_RESET`` reads 1 and a write that starts a commit is refused. After a ring reset during a commit, the pixel domain drops the acknowledge when it sees the request low, and the shadow keeps what was copied.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back pixels in one accumulator cell (same column, row slot and bin)
     - every pixel is added exactly once, in any run length: the read-modify-write forwards the newest sum
   * - The filter reading and clearing a row slot while the accumulator writes the next row
     - the filter reads each word before the accumulator's first write to it in the new row, and the new row starts from zero
   * - Slice reads and filter writes on one grid-store bank
     - the slice reads first and never stalls; filter writes wait in a buffer. Grid row ``r`` of frame ``N`` is written while the slice of frame ``N`` reads rows ``r + 1`` and ``r + 2``
   * - A frame taller than the stored grid
     - lines from ``Hg * CS`` on pass through. The stored grid's last row is overwritten by frame ``N`` while those lines are read, so they are not sliced
   * - Ring write to a staged register while a commit is pending
     - refused, no change
   * - Commit while the pixel domain is in reset
     - refused
   * - Commit pending when a pixel reset starts
     - kept, and applied after the reset ends; also when the reset starts up to 3 ``ring_clk`` cycles after the last read that shows ``COMMIT_PENDING`` 1. A reset that starts later, up to 5 ``ring_clk`` cycles after ``COMMIT_PENDING`` falls, can keep the commit or not, and one that starts after that returns the shadow to its defaults. ``COMMIT_PENDING`` can read 0 for up to 5 ``ring_clk`` cycles after such a reset starts, and then reads 1 until the commit has been taken again
   * - Ring reset while the pixel domain can take a commit
     - the shadow takes the committed values whole, or keeps its own
   * - Shadow update and start of frame in one cycle
     - the frame takes the old shadow
