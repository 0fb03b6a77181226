package cnr_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GRID_MAX    = 32;
  localparam int BINS_MAX    = 8;
  localparam int LATENCY     = 12;
  localparam int STATUS_AGE  = 8;

  // register map
  localparam logic [5:0] ADDR_ID     = 6'h00;
  localparam logic [5:0] ADDR_CTRL   = 6'h01;
  localparam logic [5:0] ADDR_CELL   = 6'h02;
  localparam logic [5:0] ADDR_BINS   = 6'h03;
  localparam logic [5:0] ADDR_FILTER = 6'h04;
  localparam logic [5:0] ADDR_BLEND  = 6'h05;
  localparam logic [5:0] ADDR_STATUS = 6'h08;

  localparam logic [1:0] CMD_READ    = 2'd0;
  localparam logic [1:0] CMD_WRITE   = 2'd1;
  localparam logic [1:0] CMD_DONE    = 2'd2;
  localparam logic [1:0] CMD_REFUSED = 2'd3;

  typedef struct packed {
    logic [7:0] cell_size;
    logic [9:0] bin_offset;
    logic [3:0] bin_log2;
    logic [2:0] tap_side;
    logic [4:0] conf_shift;
    logic [7:0] strength;
  } cnr_cfg_t;

  typedef struct packed {
    logic       valid;
    logic       sof;
    logic       eol;
    logic [9:0] y;
    logic [9:0] cb;
    logic [9:0] cr;
  } cnr_pixel_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  cmd;
    logic [3:0]  hop;
    logic [5:0]  addr;
    logic [31:0] data;
  } cnr_flit_t;

  // chroma_known is 0 where the interface leaves the chroma open, and sliced is 1 where the
  // chroma comes from the stored grid
  typedef struct packed {
    cnr_pixel_t pix;
    logic       chroma_known;
    logic       sliced;
  } cnr_expect_t;

  typedef struct {
    realtime     time_ns;
    bit          grid_valid;
    bit          in_reset;
    bit          err_size;
    int unsigned frame_count;
  } cnr_status_t;

  function automatic cnr_cfg_t default_cfg();
    cnr_cfg_t cfg;
    cfg.cell_size  = 8'd128;
    cfg.bin_offset = 10'd0;
    cfg.bin_log2   = 4'd7;
    cfg.tap_side   = 3'd4;
    cfg.conf_shift = 5'd15;
    cfg.strength   = 8'd128;
    return cfg;
  endfunction

  function automatic int cell_log2(cnr_cfg_t cfg);
    return (cfg.cell_size == 8'd64) ? 6 : 7;
  endfunction

  function automatic string cfg_text(cnr_cfg_t cfg);
    return $sformatf("cell %0d offset %0d log2 %0d tap %0d conf_shift %0d strength %0d",
                     cfg.cell_size, cfg.bin_offset, cfg.bin_log2, cfg.tap_side,
                     cfg.conf_shift, cfg.strength);
  endfunction

  function automatic string pixel_text(cnr_pixel_t p);
    return $sformatf("valid %0d sof %0d eol %0d y %0d cb %0d cr %0d",
                     p.valid, p.sof, p.eol, p.y, p.cb, p.cr);
  endfunction

  function automatic string flit_text(cnr_flit_t f);
    return $sformatf("valid %0d cmd %0d hop %0d addr 0x%02h data 0x%08h",
                     f.valid, f.cmd, f.hop, f.addr, f.data);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // grid assignment
  function automatic int bin_of(int luma, cnr_cfg_t cfg, int bin_count);
    int diff;
    diff = luma - int'(cfg.bin_offset);
    return clamp(diff >>> cfg.bin_log2, 0, bin_count - 1);
  endfunction

  // slice indices and fraction, from a position in 1/128 of a cell
  function automatic void slice_axis(int position, int size, output int index0,
                                     output int index1, output int fraction);
    if (position < 0) begin
      index0   = 0;
      fraction = 0;
    end else begin
      index0   = position >>> 7;
      fraction = position & 127;
      if (index0 >= size - 1) begin
        index0   = size - 1;
        fraction = 0;
      end
    end
    index1 = (index0 + 1 < size) ? index0 + 1 : size - 1;
  endfunction

  function automatic int blend_channel(int chroma, int sliced, int alpha);
    int difference;
    difference = sliced - 4 * chroma;
    return clamp(chroma + ((alpha * difference + 512) >>> 10), 0, 1023);
  endfunction

  // cell arrays are flat and sized at run time, since the simulator's compiler unrolls
  // loops with constant bounds into megabytes of code
  function automatic int cell_index(int row, int col, int bin);
    return (row * GRID_MAX + col) * BINS_MAX + bin;
  endfunction

  class cnr_grid;
    int          cols;
    int          rows;
    int          bin_count;
    cnr_cfg_t    cfg;
    int unsigned word [];

    function new(int bin_count);
      this.bin_count = bin_count;
      word = new[GRID_MAX * GRID_MAX * BINS_MAX];
      foreach (word[i]) word[i] = 0;
    endfunction

    // trilinear slice and blend of one pixel's chroma
    function void slice(int x, int y, int luma, int cb, int cr, int strength,
                        output int cb_out, output int cr_out);
      int cs;
      int i0, i1, fx, j0, j1, fy, b0, b1, fz;
      int wx[2], wy[2], wz[2];
      int col, row, bin, weight;
      longint sum_cb, sum_cr, sum_conf;
      int cb_sliced, cr_sliced, conf_sliced, alpha;
      int unsigned cell_word;

      cs = cell_log2(cfg);
      slice_axis((x << (7 - cs)) - 64, cols, i0, i1, fx);
      slice_axis((y << (7 - cs)) - 64, rows, j0, j1, fy);
      slice_axis((((luma - int'(cfg.bin_offset)) * 128) >>> cfg.bin_log2) - 64, bin_count,
                 b0, b1, fz);
      wx[0] = 128 - fx; wx[1] = fx;
      wy[0] = 128 - fy; wy[1] = fy;
      wz[0] = 128 - fz; wz[1] = fz;

      sum_cb = 0; sum_cr = 0; sum_conf = 0;
      for (int k = 0; k < 2; k++)
        for (int j = 0; j < 2; j++)
          for (int i = 0; i < 2; i++) begin
            weight    = ((wx[i] * wy[j]) * wz[k]) >> 10;
            col       = i ? i1 : i0;
            row       = j ? j1 : j0;
            bin       = k ? b1 : b0;
            cell_word = word[cell_index(row, col, bin)];
            // a corner without confidence stands for the pixel's own chroma
            if (cell_word[31:24] == 0) cell_word[23:0] = {12'(4 * cr), 12'(4 * cb)};
            sum_cb   += longint'(weight) * cell_word[11:0];
            sum_cr   += longint'(weight) * cell_word[23:12];
            sum_conf += longint'(weight) * cell_word[31:24];
          end
      cb_sliced   = int'(sum_cb >> 11);
      cr_sliced   = int'(sum_cr >> 11);
      conf_sliced = int'(sum_conf >> 11);

      alpha  = (conf_sliced * strength) >> 7;
      if (alpha > 256) alpha = 256;
      cb_out = blend_channel(cb, cb_sliced, alpha);
      cr_out = blend_channel(cr, cr_sliced, alpha);
    endfunction
  endclass

  // raw sums of one frame and its measured size
  class cnr_frame;
    cnr_cfg_t cfg;
    int       bin_count;
    int       width;
    int       height;
    int       x;
    int       y;
    bit       too_large;
    bit       pass_through;
    bit       chroma_open;
    bit       cut;
    longint   sum_cb [];
    longint   sum_cr [];
    longint   count  [];

    function new(cnr_cfg_t cfg, int bin_count);
      this.cfg       = cfg;
      this.bin_count = bin_count;
      width          = -1;
      height         = 0;
      x              = 0;
      y              = 0;
      too_large      = 0;
      pass_through   = 0;
      chroma_open    = 0;
      cut            = 0;
      sum_cb         = new[GRID_MAX * GRID_MAX * BINS_MAX];
      sum_cr         = new[GRID_MAX * GRID_MAX * BINS_MAX];
      count          = new[GRID_MAX * GRID_MAX * BINS_MAX];
      foreach (count[i]) begin
        sum_cb[i] = 0;
        sum_cr[i] = 0;
        count[i]  = 0;
      end
    endfunction

    function void add(int luma, int cb, int cr);
      int cs, row, col, bin, index;
      cs  = cell_log2(cfg);
      col = x >> cs;
      row = y >> cs;
      bin = bin_of(luma, cfg, bin_count);
      index = cell_index(row, col, bin);
      sum_cb[index] += cb;
      sum_cr[index] += cr;
      count[index]  += 1;
    endfunction

    // A start of frame inside a line cuts the frame short. It is measured as far as it came,
    // as the design does: the columns its first line reached and every line it began.
    function void close();
      if (x == 0) return;
      cut = 1;
      if (width < 0) width = x;
      height = y + 1;
    endfunction

    // at least 2 cells wide and 4 cells high, and not cut short
    function bit too_small();
      int cell_pixels;
      cell_pixels = 1 << cell_log2(cfg);
      return cut || (width <= cell_pixels) || (height <= 3 * cell_pixels);
    endfunction

    // blur along rows, columns and bins with replicated edges
    function void blur(ref longint cube [], input int rows, input int cols);
      longint line [];
      int side, middle, last;
      side   = cfg.tap_side;
      middle = 16 - 2 * side;
      line   = new[GRID_MAX];

      last = rows - 1;
      for (int c = 0; c < cols; c++)
        for (int b = 0; b < bin_count; b++) begin
          for (int r = 0; r < rows; r++)
            line[r] = side * cube[cell_index((r > 0) ? r - 1 : 0, c, b)] +
                      middle * cube[cell_index(r, c, b)] +
                      side * cube[cell_index((r < last) ? r + 1 : last, c, b)];
          for (int r = 0; r < rows; r++) cube[cell_index(r, c, b)] = line[r];
        end

      last = cols - 1;
      for (int r = 0; r < rows; r++)
        for (int b = 0; b < bin_count; b++) begin
          for (int c = 0; c < cols; c++)
            line[c] = side * cube[cell_index(r, (c > 0) ? c - 1 : 0, b)] +
                      middle * cube[cell_index(r, c, b)] +
                      side * cube[cell_index(r, (c < last) ? c + 1 : last, b)];
          for (int c = 0; c < cols; c++) cube[cell_index(r, c, b)] = line[c];
        end

      last = bin_count - 1;
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < cols; c++) begin
          for (int b = 0; b < bin_count; b++)
            line[b] = side * cube[cell_index(r, c, (b > 0) ? b - 1 : 0)] +
                      middle * cube[cell_index(r, c, b)] +
                      side * cube[cell_index(r, c, (b < last) ? b + 1 : last)];
          for (int b = 0; b < bin_count; b++) cube[cell_index(r, c, b)] = line[b];
        end
    endfunction

    function cnr_grid build_grid();
      cnr_grid grid;
      int cs, rows, cols;
      longint blurred, conf;
      int unsigned cb_mean, cr_mean;

      cs   = cell_log2(cfg);
      cols = (width + (1 << cs) - 1) >> cs;
      rows = (height + (1 << cs) - 1) >> cs;
      blur(sum_cb, rows, cols);
      blur(sum_cr, rows, cols);
      blur(count, rows, cols);

      grid      = new(bin_count);
      grid.cols = cols;
      grid.rows = rows;
      grid.cfg  = cfg;
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < cols; c++)
          for (int b = 0; b < bin_count; b++) begin
            blurred = count[cell_index(r, c, b)];
            if (blurred != 0) begin
              cb_mean = int'((4 * sum_cb[cell_index(r, c, b)]) / blurred);
              cr_mean = int'((4 * sum_cr[cell_index(r, c, b)]) / blurred);
              conf    = blurred >> cfg.conf_shift;
              if (conf > 255) conf = 255;
              grid.word[cell_index(r, c, b)] = {conf[7:0], cr_mean[11:0], cb_mean[11:0]};
            end
          end
      return grid;
    endfunction
  endclass

  // pixel domain: frame state, grid, shadow configuration and status
  class cnr_pixel_model;
    int          bin_count;
    cnr_cfg_t    shadow;
    cnr_frame    frame;
    cnr_grid     grid;
    bit          grid_valid;
    bit          err_size;
    bit          in_reset;
    int unsigned frame_count;
    bit          next_open;

    // commit handshake as seen by the pixel side
    bit          commit_request;
    cnr_cfg_t    commit_cfg;
    bit          commit_clear;
    bit          commit_taken;
    realtime     taken_time;

    // A pixel reset keeps the last commit when it starts while the commit's request is up and not yet
    // taken, or by keep_until, which the ring side moves to 3 ring_clk cycles after each read that
    // shows COMMIT_PENDING 1 (interface, Where requests meet). One that starts after free_after keeps
    // nothing. A reset between the two is one whose outcome the interface leaves open, and the bench
    // must not send it: reset_note says so.
    realtime     keep_until;
    realtime     free_after;
    bit          retake;
    realtime     retake_time;
    string       reset_note;

    cnr_status_t history [$];

    function new(int bin_count);
      this.bin_count = bin_count;
      commit_request = 0;
      commit_cfg     = default_cfg();
      commit_clear   = 0;
      taken_time     = 0;
      keep_until     = -1.0e9;
      free_after     = -1.0e9;
      retake         = 0;
      retake_time    = -1.0e9;
      reset_note     = "";
      reset(0);
    endfunction

    function cnr_status_t status(realtime now);
      cnr_status_t s;
      s.time_ns     = now;
      s.grid_valid  = grid_valid;
      s.in_reset    = in_reset;
      s.err_size    = err_size;
      s.frame_count = frame_count;
      return s;
    endfunction

    function void record(realtime now);
      cnr_status_t s, last;
      s = status(now);
      if (history.size() > 0) begin
        last = history[$];
        if (last.grid_valid == s.grid_valid && last.in_reset == s.in_reset &&
            last.err_size == s.err_size &&
            last.frame_count == s.frame_count) return;
      end
      history.push_back(s);
      // keep one entry older than any window a read can ask for
      while (history.size() > 2 && history[1].time_ns < now - 1000.0) void'(history.pop_front());
    endfunction

    function void reset(realtime now);
      shadow       = default_cfg();
      frame        = null;
      grid         = null;
      grid_valid   = 0;
      err_size     = 0;
      frame_count  = 0;
      next_open    = 0;
      commit_taken = 0;
      in_reset     = 1;
      record(now);
    endfunction

    // the first edge of a pixel reset
    function void reset_started(realtime now);
      if ((commit_request && !commit_taken) || now <= keep_until) begin
        commit_request = 1;
        retake         = 1;
        retake_time    = now;
      end else if (now < free_after) begin
        reset_note = $sformatf("pixel reset at %0.3f ns, after the keep window of the last commit (to %0.3f ns) and before %0.3f ns: the interface leaves open whether it keeps the commit",
                               now, keep_until, free_after);
      end
    endfunction

    function void ring_request(bit request, cnr_cfg_t cfg, bit clear);
      commit_request = request;
      if (request) begin
        commit_cfg   = cfg;
        commit_clear = clear;
      end
    endfunction

    function void start_frame();
      cnr_frame finished;
      finished = frame;
      next_open = 0;
      if (finished != null) begin
        finished.close();
        if (!finished.too_large) begin
          grid       = finished.build_grid();
          grid_valid = 1;
        end
        next_open = finished.too_small();
      end
      frame = new(shadow, bin_count);
      if (grid_valid && (grid.cfg.cell_size != shadow.cell_size ||
                         grid.cfg.bin_offset != shadow.bin_offset ||
                         grid.cfg.bin_log2 != shadow.bin_log2))
        grid_valid = 0;
      frame.pass_through = !grid_valid;
      frame.chroma_open  = next_open;
      frame_count        = (frame_count + 1) & 16'hffff;
    endfunction

    // lines in cell rows that the stored grid does not have
    function bit below_grid(int line);
      return grid != null && line >= grid.rows * (1 << cell_log2(grid.cfg));
    endfunction

    // one rising edge of pix_clk, with the output due 12 edges later
    function cnr_expect_t step(cnr_pixel_t in, bit domain_reset, realtime now);
      cnr_expect_t out;
      int cell_pixels, cb, cr;

      out = '0;
      out.chroma_known = 1;

      if (domain_reset) begin
        if (!in_reset) reset_started(now);
        reset(now);
        return out;
      end
      in_reset = 0;

      if (in.valid) begin
        if (in.sof) start_frame();

        if (frame != null) begin
          cell_pixels = 1 << cell_log2(frame.cfg);
          if (frame.x >= 32 * cell_pixels || frame.y >= 32 * cell_pixels) begin
            frame.too_large = 1;
            err_size        = 1;
            grid_valid      = 0;
          end
          if (!frame.too_large) frame.add(in.y, in.cb, in.cr);

          out.pix = in;
          if (frame.pass_through || frame.too_large || below_grid(frame.y)) begin
            out.pix.cb = in.cb;
            out.pix.cr = in.cr;
          end else begin
            grid.slice(frame.x, frame.y, in.y, in.cb, in.cr, frame.cfg.strength, cb, cr);
            out.sliced = 1;
            out.pix.cb = cb[9:0];
            out.pix.cr = cr[9:0];
            if (frame.chroma_open) out.chroma_known = 0;
          end

          if (in.eol) begin
            if (frame.width < 0) frame.width = frame.x + 1;
            frame.x = 0;
            frame.y++;
            frame.height = frame.y;
          end else begin
            frame.x++;
          end
        end
      end

      // a commit changes the shadow after this edge's start of frame
      if (!commit_request) begin
        commit_taken = 0;
      end else if (!commit_taken) begin
        shadow       = commit_cfg;
        commit_taken = 1;
        taken_time   = now;
        retake       = 0;
        if (commit_clear) err_size = 0;
      end

      record(now);
      return out;
    endfunction
  endclass

  // ring node and register file
  class cnr_ring_model;
    int             bin_count;
    real            period_ns;
    cnr_pixel_model pixel;
    cnr_cfg_t       staging;

    bit             pending;
    realtime        pending_end;
    int             max_pending_cycles;
    string          note;

    function new(cnr_pixel_model pixel, int bin_count, real period_ns);
      this.pixel     = pixel;
      pending        = 0;
      pending_end    = -1.0e9;
      this.bin_count      = bin_count;
      this.period_ns = period_ns;
      max_pending_cycles = 40;
      reset();
    endfunction

    function void reset();
      staging     = default_cfg();
      if (pending) pending_end = $realtime;
      pending     = 0;
      pixel.ring_request(0, staging, 0);
      // the ring reset drops the request and ends the watch for pixel resets
      pixel.retake      = 0;
      pixel.retake_time = -1.0e9;
      pixel.keep_until = -1.0e9;
      pixel.free_after = $realtime;
    endfunction

    function logic [31:0] id_value();
      return {16'h4E43, 8'h01, 4'h0, 4'(bin_count)};
    endfunction

    function logic [31:0] staged_value(logic [5:0] addr);
      case (addr)
        ADDR_CELL:   return {24'h0, staging.cell_size};
        ADDR_BINS:   return {12'h0, staging.bin_log2, 6'h0, staging.bin_offset};
        ADDR_FILTER: return {19'h0, staging.conf_shift, 5'h0, staging.tap_side};
        ADDR_BLEND:  return {24'h0, staging.strength};
        default:     return 32'h0;
      endcase
    endfunction

    function bit staged(logic [5:0] addr);
      return addr inside {ADDR_CELL, ADDR_BINS, ADDR_FILTER, ADDR_BLEND};
    endfunction

    function bit legal(logic [5:0] addr, logic [31:0] data);
      case (addr)
        ADDR_CELL:   return data[7:0] == 8'd64 || data[7:0] == 8'd128;
        ADDR_BINS:   return data[19:16] <= 4'd9;
        ADDR_FILTER: return data[2:0] <= 3'd4;
        default:     return 1;
      endcase
    endfunction

    function void write_staged(logic [5:0] addr, logic [31:0] data);
      case (addr)
        ADDR_CELL:   staging.cell_size = data[7:0];
        ADDR_BINS:   begin staging.bin_offset = data[9:0]; staging.bin_log2 = data[19:16]; end
        ADDR_FILTER: begin staging.tap_side = data[2:0]; staging.conf_shift = data[12:8]; end
        ADDR_BLEND:  staging.strength = data[7:0];
        default: ;
      endcase
    endfunction

    // ring cycles after a kept pixel reset starts in which COMMIT_PENDING may still read 0, before the
    // ring side sees PIX_IN_RESET and raises the request again. The model takes the kept commit at
    // the first edge after the reset, which can fall inside these cycles, well before the block does.
    localparam int RETAKE_CYCLES = 5;

    function bit in_retake_window(realtime sampled);
      return sampled <= pixel.retake_time + RETAKE_CYCLES * period_ns;
    endfunction

    // 1 surely pending, 0 surely not, 2 either
    function int pending_state(realtime sampled);
      if (!pending) return 0;
      if (in_retake_window(sampled)) return 2;
      if (pixel.retake) return 1;
      if (!pixel.commit_taken) return 1;
      if (sampled < pixel.taken_time + 2 * period_ns) return 1;
      return 2;
    endfunction

    // 1 surely in reset, 0 surely not, 2 either, over the age of a status read
    function int reset_state(realtime sampled);
      bit seen0, seen1;
      realtime start;
      start = sampled - (STATUS_AGE + 1) * period_ns;
      seen0 = 0; seen1 = 0;
      for (int i = 0; i < pixel.history.size(); i++) begin
        if (i + 1 < pixel.history.size() && pixel.history[i + 1].time_ns <= start) continue;
        if (pixel.history[i].time_ns > sampled + period_ns) break;
        if (pixel.history[i].in_reset) seen1 = 1; else seen0 = 1;
      end
      if (seen0 && seen1) return 2;
      return seen1 ? 1 : 0;
    endfunction

    // every status field must show a value it held within the age of the read
    function bit status_matches(logic [31:0] data, realtime sampled, bit pending_open);
      bit ok_grid, ok_reset, ok_size, ok_count, ok_pending;
      realtime start;
      cnr_status_t s;
      start = sampled - (STATUS_AGE + 1) * period_ns;
      ok_grid = 0; ok_reset = 0; ok_size = 0; ok_count = 0;
      for (int i = 0; i < pixel.history.size(); i++) begin
        if (i + 1 < pixel.history.size() && pixel.history[i + 1].time_ns <= start) continue;
        s = pixel.history[i];
        if (s.time_ns > sampled + period_ns) break;
        if (data[0] == s.grid_valid) ok_grid = 1;
        if (data[1] == s.in_reset) ok_reset = 1;
        if (data[3] == s.err_size) ok_size = 1;
        if (data[31:16] == s.frame_count[15:0]) ok_count = 1;
      end
      ok_pending = pending_open || data[2] == 1'b0 ||
                   pending_end > start;
      return ok_grid && ok_reset && ok_size && ok_count && ok_pending &&
             data[15:4] == '0;
    endfunction

    function string status_window(realtime sampled);
      string text;
      realtime start;
      start = sampled - (STATUS_AGE + 1) * period_ns;
      text = "";
      for (int i = 0; i < pixel.history.size(); i++) begin
        if (i + 1 < pixel.history.size() && pixel.history[i + 1].time_ns <= start) continue;
        if (pixel.history[i].time_ns > sampled + period_ns) break;
        text = {text, $sformatf(" {grid %0d reset %0d size %0d count %0d}",
                                pixel.history[i].grid_valid, pixel.history[i].in_reset,
                                pixel.history[i].err_size, pixel.history[i].frame_count)};
      end
      return text;
    endfunction

    function cnr_flit_t response(cnr_flit_t request, logic [1:0] cmd, logic [31:0] data);
      cnr_flit_t flit;
      flit.valid = 1;
      flit.cmd   = cmd;
      flit.hop   = 0;
      flit.addr  = request.addr;
      flit.data  = (cmd == CMD_DONE) ? data : 32'h0;
      return flit;
    endfunction

    function void start_commit(logic [31:0] data);
      pending          = 1;
      pixel.free_after = 1.0e18;
      pixel.ring_request(1, staging, data[1]);
    endfunction

    // a read of 0 while a kept pixel reset has not yet raised the request again ends nothing
    function void commit_seen_done(realtime sampled);
      if (pixel.retake || in_retake_window(sampled)) return;
      pending          = 0;
      pending_end      = $realtime;
      pixel.free_after = $realtime + 8 * period_ns;
      pixel.ring_request(0, staging, 0);
    endfunction

    // check one output flit against the flit that caused it, and learn the outcome of
    // accesses that the interface leaves to timing
    function bit check(cnr_flit_t in, cnr_flit_t got, realtime sampled);
      cnr_flit_t done, refused;
      int pend, in_reset;
      bit is_done, is_refused;

      note = "";
      if (pixel.retake) pending = 1;
      if (in.valid && in.hop == 0 && got.valid === 1'b1 && got.cmd === CMD_DONE &&
          ((in.addr == ADDR_CTRL && got.data[0] === 1'b1) ||
           (in.addr == ADDR_STATUS && in.cmd == CMD_READ && got.data[2] === 1'b1)) &&
          sampled + 3 * period_ns > pixel.keep_until)
        pixel.keep_until = sampled + 3 * period_ns;
      if (!in.valid) begin
        note = "idle";
        return got == '0;
      end
      if (in.cmd == CMD_DONE || in.cmd == CMD_REFUSED) begin
        note = flit_text(in);
        return got == in;
      end
      if (in.hop != 0) begin
        done     = in;
        done.hop = in.hop - 1;
        note     = flit_text(done);
        return got == done;
      end

      pend    = pending_state(sampled);
      refused = response(in, CMD_REFUSED, 0);
      is_refused = (got == refused);

      if (pending && pend != 1 && sampled > pixel.taken_time + max_pending_cycles * period_ns &&
          pixel.commit_taken) begin
        note = "commit handshake did not finish";
        return 0;
      end

      if (in.cmd == CMD_READ) begin
        case (in.addr)
          ADDR_ID: begin
            done = response(in, CMD_DONE, id_value());
            note = flit_text(done);
            return got == done;
          end
          ADDR_CTRL: begin
            done = response(in, CMD_DONE, {31'h0, pend != 0});
            note = flit_text(done);
            if (pend == 2) begin
              note = {note, " or data 0"};
              if (got == done) return 1;
              done.data = 32'h0;
              if (got == done) begin commit_seen_done(sampled); return 1; end
              return 0;
            end
            return got == done;
          end
          ADDR_STATUS: begin
            note = {"done, status within", status_window(sampled)};
            if (got.valid !== 1'b1 || got.cmd !== CMD_DONE || got.hop !== 4'h0 ||
                got.addr !== in.addr)
              return 0;
            return status_matches(got.data, sampled, pending);
          end
          default: begin
            if (staged(in.addr)) begin
              done = response(in, CMD_DONE, staged_value(in.addr));
              note = flit_text(done);
              return got == done;
            end
            note = flit_text(refused);
            return is_refused;
          end
        endcase
      end

      // write requests
      case (in.addr)
        ADDR_CTRL: begin
          if (!in.data[0]) begin
            done = response(in, CMD_DONE, {31'h0, pend != 0});
            note = flit_text(done);
            if (pend == 2) begin
              note = {note, " or data 0"};
              if (got == done) return 1;
              done.data = 32'h0;
              if (got == done) begin commit_seen_done(sampled); return 1; end
              return 0;
            end
            return got == done;
          end
          in_reset = reset_state(sampled);
          done = response(in, CMD_DONE, 32'h1);
          is_done = (got == done);
          if (pend == 1 || in_reset == 1) begin
            note = flit_text(refused);
            return is_refused;
          end
          if (pend == 0 && in_reset == 0) begin
            note = flit_text(done);
            if (is_done) start_commit(in.data);
            return is_done;
          end
          note = {flit_text(done), " or refused"};
          if (is_done) begin
            start_commit(in.data);
            return 1;
          end
          return is_refused;
        end
        ADDR_ID, ADDR_STATUS: begin
          // a write to a read-only register may be done or refused
          note = "refused, or done with the register value";
          if (is_refused) return 1;
          if (got.valid !== 1'b1 || got.cmd !== CMD_DONE || got.hop !== 4'h0 ||
              got.addr !== in.addr)
            return 0;
          if (in.addr == ADDR_ID) return got.data == id_value();
          return status_matches(got.data, sampled, pending);
        end
        default: begin
          if (!staged(in.addr) || !legal(in.addr, in.data) || pend == 1) begin
            note = flit_text(refused);
            return is_refused;
          end
          done = response(in, CMD_DONE, 32'h0);
          begin
            cnr_cfg_t saved;
            saved = staging;
            write_staged(in.addr, in.data);
            done.data = staged_value(in.addr);
            staging = saved;
          end
          note = flit_text(done);
          if (pend == 2) note = {note, " or refused"};
          if (got == done) begin
            if (pend == 2) commit_seen_done(sampled);
            write_staged(in.addr, in.data);
            return 1;
          end
          return pend == 2 && is_refused;
        end
      endcase
    endfunction
  endclass

endpackage
