Natal-CNR control
=================

The control of Natal-CNR is split between ``cnr_ring``, the node on the configuration ring, and ``cnr_config``, which holds the register file and every crossing between ``ring_clk`` and ``pix_clk``. The register map, the flit format and the behaviour at the ports are given in *Natal-CNR interface* (sections Ring, Registers and Resets). This page describes how they are built. Every register of the ring domain is clocked by ``ring_clk`` and reset by ``ring_rst_n_sync``, and every register of the pixel domain is clocked by ``pix_clk`` and reset by ``pix_rst_n_sync``. Registers that carry a crossing have no reset where noted below.

Ring node
---------

``cnr_ring`` has one flit register. A flit on ``ring_in_*`` is decoded in the cycle in which it arrives, and the flit or its response is written into the register at the same edge, so the node adds exactly one cycle. A request (``cmd`` 0 or 1) with ``hop`` 0 is passed to ``cnr_config`` on the register-access signals below, and the answer comes back in the same cycle. The response keeps ``addr``, sets ``hop`` to 0 and ``cmd`` to 2 or 3, and carries ``reg_rdata`` when the access is done or 0 when it is refused. Other requests go out with ``hop - 1``, and responses go out unchanged. When ``ring_in_valid`` is 0, or the ring domain is in reset, the whole flit register is cleared.

.. list-table:: Register access between ``cnr_ring`` and ``cnr_config``
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Function
   * - ``reg_valid``
     - 1
     - ring
     - a request with ``hop`` 0 is on the ring input and the ring domain is out of reset
   * - ``reg_write``
     - 1
     - ring
     - ``cmd[0]`` of the request (1 for a write)
   * - ``reg_addr``
     - 6
     - ring
     - ``addr`` of the request
   * - ``reg_wdata``
     - 32
     - ring
     - ``data`` of the request
   * - ``reg_done``
     - 1
     - config
     - 1 if the access is done, 0 if it is refused (combinational)
   * - ``reg_rdata``
     - 32
     - config
     - the register's value after the access (combinational)

The decode path runs from the ``ring_in_*`` ports through the refusal logic into the flit register and the staging registers, within the 11 ns that the input budget leaves of the period.

Register file
-------------

``reg_done`` and ``reg_rdata`` depend only on the address, the write flag, the write data and the state, never on ``reg_valid``. For a done write to a staged register, the value after the access is formed from ``reg_wdata`` with the unlisted bits cleared, so no register is read back through the write. A write to ``ID`` or ``STATUS`` is refused, as is every access to an unlisted address. ``CELL_SIZE`` is stored as one bit (1 for 128) and reads back as 64 or 128.

.. list-table:: Refusal rules
   :header-rows: 1

   * - Access
     - Refused when
   * - read
     - the address is not listed
   * - write to ``CELL``, ``BINS``, ``FILTER``, ``BLEND``
     - the value is not allowed, or ``COMMIT_PENDING`` is 1
   * - write to ``CTRL`` with ``COMMIT`` at 1
     - ``COMMIT_PENDING`` is 1, or ``PIX_IN_RESET`` is 1
   * - write to ``CTRL`` with ``COMMIT`` at 0
     - never (it has no effect)
   * - write to ``ID``, ``STATUS`` or an unlisted address
     - always

Staging and shadow registers
----------------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Staging (ring)
     - Shadow (pixel)
     - Reset
   * - ``CELL_SIZE``
     - ``stage_cell_large_q``
     - ``shadow_cell_large_q``, out as ``shadow_cs_log2 = {2'b11, bit}``
     - 1 (128, ``cs_log2`` 7)
   * - ``BIN_OFFSET``
     - ``stage_bin_offset_q[9:0]``
     - ``shadow_bin_offset_q``
     - 0
   * - ``BIN_LOG2``
     - ``stage_bin_log2_q[3:0]``
     - ``shadow_bin_log2_q``
     - 7
   * - ``TAP_SIDE``
     - ``stage_tap_side_q[2:0]``
     - ``shadow_tap_side_q``
     - 4
   * - ``CONF_SHIFT``
     - ``stage_conf_shift_q[4:0]``
     - ``shadow_conf_shift_q``
     - 15
   * - ``STRENGTH``
     - ``stage_strength_q[7:0]``
     - ``shadow_strength_q``
     - 128
   * - ``CLEAR_ERRORS``
     - ``commit_clear_q``, written with the commit
     - ``clear_errors_q``, a one-cycle pulse
     - 0

The shadow is written only at the edge that takes a commit, and ``clear_errors`` is high for the one cycle after that edge when ``commit_clear_q`` is set. ``cnr_input`` samples the shadow at a start of frame, so a frame that starts at the take edge still gets the old shadow.

Commit handshake
----------------

The commit is a four-phase handshake between ``commit_req_q`` in the ring domain and ``commit_ack_q`` in the pixel domain. Each level crosses through its own ``cnr_sync``.

.. list-table:: Ring side
   :header-rows: 1

   * - State
     - ``commit_req_q``
     - ``commit_tail_q``
     - Leaves when
   * - idle
     - 0
     - 0
     - a ``CTRL`` write with ``COMMIT`` at 1 is done (to request)
   * - request
     - 1
     - 0
     - the synchronized acknowledge is 1 and ``PIX_IN_RESET`` is 0 (to tail)
   * - tail
     - 0
     - 1
     - the synchronized acknowledge is 0 (to idle), or ``PIX_IN_RESET`` is 1 (to request)

``COMMIT_PENDING`` is the OR of ``commit_req_q``, ``commit_tail_q`` and the synchronized acknowledge. The last term keeps a new commit out after a ring reset until the acknowledge of the old one has fallen, because a request raised while the acknowledge is still high would be lost.

.. list-table:: Pixel side
   :header-rows: 1

   * - State
     - ``commit_ack_q``
     - Leaves when
   * - idle
     - 0
     - the synchronized request is 1, and the shadow is written at this edge (to taken)
   * - taken
     - 1
     - the synchronized request is 0 (to idle)

``commit_ack_q`` simply follows the synchronized request, and the take is the cycle in which the two differ with the request high. The ring domain writes ``commit_req_q`` at edge ``w``. The shadow is written at the third ``pix_clk`` edge after ``w``, which is 1.8 to 2.7 ns later, or one edge later when the request changes too close to a ``pix_clk`` edge to be caught. The ring domain sees the acknowledge at ``w + 2``, drops the request at ``w + 3``, sees the acknowledge fall at ``w + 5`` and leaves the tail at ``w + 6``. ``COMMIT_PENDING`` therefore reads 1 for exactly six ``ring_clk`` cycles, and a new commit is first accepted at ``w + 7``.

Clock-domain crossings
----------------------

Every crossing goes either through a ``cnr_sync`` (two flip-flops, ``meta_q`` feeding only ``sync_q``) or is data held stable and captured with an enable that comes from a ``cnr_sync`` of the same source domain. No crossing synchronizer has a reset, so none of them is disturbed by a reset of the receiving domain.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
     - Receiver
   * - ``pix_rst_n``, ``ring_rst_n``
     - port to own domain
     - reset synchronizer
     - ``u_pix_rst_sync``, ``u_ring_rst_sync`` in the top
   * - ``u_config.commit_req_q``
     - ring to pixel
     - two-flop synchronizer of a level
     - ``u_config.u_req_sync``
   * - ``u_config.commit_*_q`` (the commit registers, with ``commit_clear_q``)
     - ring to pixel
     - held stable, qualified by ``u_req_sync``
     - ``u_config.shadow_*_q``, ``u_config.clear_errors_q``
   * - ``u_config.commit_ack_q``
     - pixel to ring
     - two-flop synchronizer of a level
     - ``u_config.u_ack_sync``
   * - ``pix_rst_n_sync``
     - pixel to ring
     - two-flop synchronizer of a level
     - ``u_config.u_pix_reset_sync`` (``PIX_IN_RESET``)
   * - ``status_grid_valid``, ``status_err_size``
     - pixel to ring
     - two-flop synchronizer of each level
     - ``u_config.u_status_sync``
   * - ``u_config.count_req_q``
     - pixel to ring
     - two-flop synchronizer of a toggle
     - ``u_config.u_count_req_sync``
   * - ``u_config.count_hold_q``
     - pixel to ring
     - held stable, qualified by ``u_count_req_sync``
     - ``u_config.frame_count_q``
   * - ``u_config.count_seen_q``
     - ring to pixel
     - two-flop synchronizer of a toggle
     - ``u_config.u_count_ack_sync``

The shadow copies the commit registers, which are loaded from staging only at the ring edge that raises the request and are not reset. They are at least two ``pix_clk`` periods old at the take edge, and a ring reset, which clears staging and request, leaves them as they are, so a take as the pixel domain leaves its own reset copies the committed values whole. The constraints must therefore bound every path between the two clocks with a maximum delay of one ``pix_clk`` period (0.909 ns), in both directions, with hold checks removed. The status inputs must come straight from registers in ``cnr_input``.

Status path
-----------

``GRID_VALID`` and ``ERR_SIZE`` are synchronized as levels, so a change is visible to a read two to three ``ring_clk`` cycles later.

``FRAME_COUNT`` crosses as a 16-bit word in ``count_hold_q``. A toggle pair runs all the time: the pixel side sets ``count_req_q`` to the inverse of the synchronized ``count_seen_q`` and loads ``count_hold_q`` whenever the two are equal, and the ring side sets ``count_seen_q`` to the synchronized ``count_req_q`` and captures ``count_hold_q`` into ``frame_count_q`` whenever they differ. Because the pixel side loads only after the ring side has taken the previous word, the word is stable for at least two ``ring_clk`` periods when it is captured. One transfer takes three ``ring_clk`` cycles. A word is loaded about three ``pix_clk`` cycles after a capture, captured three ``ring_clk`` cycles later and replaced three cycles after that, so a read returns a count that is under six ``ring_clk`` cycles old, plus a few ``pix_clk`` cycles. The directed test measured at most six cycles for the count and two for the levels, which is within the eight that the interface allows.

The pixel-side toggle and hold registers have no reset, so that a pixel reset cannot change ``count_hold_q`` while it is being captured. The ring side clears ``frame_count_q`` at each ring edge at which ``PIX_IN_RESET`` is 1, so ``FRAME_COUNT`` reads 0 from the second ``ring_clk`` cycle of ``PIX_IN_RESET`` on, as the interface's section Status gives, and it holds ``count_seen_q`` at 0 meanwhile. In the cycle after ``PIX_IN_RESET`` falls, the pending word is dropped without a capture, because it may have been loaded before the reset. Holding ``count_seen_q`` also gives the loop a known state after power-up. In a four-state simulation ``FRAME_COUNT`` is therefore unknown until the ring domain has seen the first pixel reset, which must last at least two ``ring_clk`` periods.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect on control
   * - ``ring_rst_n``
     - Staging, ``commit_req_q``, ``commit_tail_q``, ``commit_watch_q`` and the flit register return to their defaults, and the commit registers keep their values. A commit that the pixel domain has taken stays in the shadow, and its acknowledge falls when the pixel side sees the request low. ``COMMIT_PENDING`` stays 1 until then. The status crossings and ``frame_count_q`` are not touched, so ``STATUS`` stays current.
   * - ``pix_rst_n``
     - The shadow, ``commit_ack_q`` and ``clear_errors_q`` return to their defaults. A request that is up when the reset ends is taken at once. When ``PIX_IN_RESET`` is seen in the tail state or in the watch after it, the request is raised again, so a commit that was taken just before the reset is applied once more after it. ``FRAME_COUNT`` reads as the interface's section Status gives.

A pixel reset shorter than about one ``ring_clk`` period may be missed by ``u_pix_reset_sync``. If such a reset falls in the tail state, the shadow keeps its defaults although ``COMMIT_PENDING`` was 1 when the reset began. For a pixel reset that starts after ``COMMIT_PENDING`` falls, see the interface's table Where requests meet.

Memories and wrappers
---------------------

Each kit cell is instantiated in a wrapper of its own, so that the units see one interface and the cell can be replaced in one place.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Cell (instance)
     - Behaviour
   * - ``cnr_tp_ram``
     - ``fakeregfile_128x64`` (``u_macro``)
     - Both macro clocks are ``clk`` and ``wmask_in`` is all ones. Read data is valid the cycle after a read and holds until the next read. A read of the word written in the same cycle returns unknown data.
   * - ``cnr_sp_ram``
     - ``fakeram_256x128`` (``u_macro``)
     - Read data is valid the cycle after a read (``ce`` 1, ``we`` 0) and holds until the next access. After a write it is unknown.
   * - ``cnr_clock_gate``
     - ``ICGx4_ASAP7_75t_R`` (``u_icg``)
     - ``enable`` is latched while ``clk`` is low. ``scan_en`` drives the test pin, so the clock runs during shift.
   * - ``cnr_sync``
     - two flip-flops (``meta_q``, ``sync_q``)
     - ``rst_n`` is synchronous and may be tied to 1. The crossings above tie it to 1.

The simulation models of the two macros are written for this design, because the kit's models do not match the pins or the write behaviour. A write stores the word (through ``wmask_in`` for the register file). An unknown enable or address gives unknown data, and with a write an unknown address corrupts the whole array. The collision test of the register file samples the write port on ``rclk``, so it is exact only while both clocks are one net, as in ``cnr_tp_ram``. The design relies on read data holding between reads, which the Liberty views of the macros do not describe.
