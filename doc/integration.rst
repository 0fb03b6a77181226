Integration notes
=================

Natal-CNR is one flat hard block, ``natal_cnr``, delivered as a GDS with its LEF, Liberty timing views, routed netlist, SPEF and SDC. The SoC places it twice, once for each ISP pipe, from the same GDS. Both copies are identical, so nothing in the block tells them apart.

Placement and pins
------------------

The pixel input and its flags enter on the west edge and the filtered pixel leaves on the east edge, so the block sits in the pipe with its long side along the data flow. The ring, both clocks, both resets and the scan ports are on the north edge, with the ring and reset pins at its west end and ``pix_clk`` at its middle. The block's signals route on M1 to M7. Its supply straps are on M8 and M9, and the top-level grid joins them on M9.

Pixel interface
---------------

The west neighbour drives ``pix_in_*`` with 364 ps of input delay and the east neighbour samples ``pix_out_*`` with 455 ps of output delay, because it sits across a channel. Both budgets count from the mean clock arrival at the block's port registers. The upstream block must leave at least 16 cycles of blanking after every line and must not send a frame with more than 32 cells in either direction at the configured cell size. Vertical blanking is not needed. Every pixel leaves exactly 12 cycles after it is sampled, so the downstream sync timing can rely on a fixed offset.

Configuration ring
------------------

The two copies sit on the configuration ring in series with the ISP's other nodes. A request reaches the node for which its hop count has counted down to 0, so the first copy downstream of the ring master is addressed with hop ``h`` and the second with ``h + 1``. Each node adds one ``ring_clk`` cycle. Responses pass every node unchanged back to the master. The ring's ports have 9 ns of budget on ``ring_clk`` in and out.

The usual configuration sequence is: write the staged registers of both copies, write ``CTRL`` with ``COMMIT`` to each, and poll ``STATUS`` until ``COMMIT_PENDING`` is 0. The new values take effect at each copy's next start of frame. A commit changes the grid's cell size or bins only with the loss of one frame's filtering, because the stored grid no longer matches. In the same way, when a frame is taller than the one before it, its lines below the stored grid pass through unfiltered, so a change of frame height costs the extra lines of one frame.

Clocks and resets
-----------------

``pix_clk`` runs at 1.1 GHz and ``ring_clk`` at 50 MHz, asynchronous to each other. Every crossing is inside the block and is synchronized there, and the two clocks need no relation at the top. The tree's root is at the middle of the north edge, and the block's timing views give its insertion delay. In scan shift both clocks run at 100 MHz in phase, with ``scan_en`` at 1.

``pix_rst_n`` and ``ring_rst_n`` can be asserted and released at any time. Each is synchronized inside the block, so a domain enters and leaves reset two cycles of its own clock after its port changes. The two domains can be reset separately: a pixel reset drops the frame in progress and the grid, and keeps the staged configuration, and a ring reset drops the flit in flight and the staged values and keeps the configuration in use. The integration must hold ``pix_rst_n`` low until ``pix_clk`` runs.

Scan
----

Twelve scan chains run from ``scan_in[i]`` to ``scan_out[i]``, balanced in length within 5%. The flip-flops' scan outputs are inverting, so each chain inverts the pattern an odd or even number of times, as the chain's description in the test files gives. Clock gates are transparent while ``scan_en`` is 1.
