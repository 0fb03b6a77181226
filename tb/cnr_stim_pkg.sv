package cnr_stim_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import cnr_model_pkg::*;

  typedef enum int {
    PATTERN_SCENE,
    PATTERN_SWEEP,
    PATTERN_NOISE,
    PATTERN_EXTREME,
    PATTERN_BANDS,
    PATTERN_FLAT,
    PATTERN_GREY_DARK,
    PATTERN_GREY_LIT,
    PATTERN_DARK_SEAMS,
    PATTERN_COLUMN_EDGES,
    PATTERN_EDGE_COLUMN,
    PATTERN_COPY_WINDOW,
    PATTERN_FAR_CHROMA
  } pattern_t;

  typedef struct {
    int       width;
    int       height;
    pattern_t pattern;
    int       blank;
    int       blank_max;
    int       idle_one_in;
    int       stop_line;
    int       mark_line;
    int       mark_x;
  } frame_spec_t;

  function automatic frame_spec_t frame_spec(int width, int height, pattern_t pattern);
    frame_spec_t spec;
    spec.width       = width;
    spec.height      = height;
    spec.pattern     = pattern;
    spec.blank       = 0;
    spec.blank_max   = 0;
    spec.idle_one_in = 0;
    spec.stop_line   = -1;
    spec.mark_line   = -1;
    spec.mark_x      = 0;
    return spec;
  endfunction

  // xorshift, so that every simulator draws the same stimulus from a seed
  class cnr_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545_f491;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit one_in(int count);
      return count > 0 && next() % count == 0;
    endfunction
  endclass

  function automatic int unsigned hash(int a, int b, int c, int d);
    int unsigned h;
    h = 32'h811c_9dc5;
    h = (h ^ a) * 32'h0100_0193;
    h = (h ^ b) * 32'h0100_0193;
    h = (h ^ c) * 32'h0100_0193;
    h = (h ^ d) * 32'h0100_0193;
    h ^= h >> 15;
    h *= 32'h2c1b_3c6d;
    h ^= h >> 12;
    return h;
  endfunction

  // luma values on and next to every bin edge, and the ends of the range
  function automatic void edge_values(cnr_cfg_t cfg, ref int values[$]);
    int edge_luma;
    values = {0, 1, 2, 1021, 1022, 1023};
    for (int k = 0; k <= BINS_MAX; k++) begin
      edge_luma = int'(cfg.bin_offset) + (k << cfg.bin_log2);
      for (int d = -1; d <= 1; d++)
        if (edge_luma + d >= 0 && edge_luma + d <= 1023) values.push_back(edge_luma + d);
      // the centre of the bin as well, where the slice weight is exact
      edge_luma += (1 << cfg.bin_log2) / 2;
      if (edge_luma <= 1023) values.push_back(edge_luma);
    end
  endfunction

  cnr_cfg_t sweep_cfg;
  int       sweep_values [$];

  function automatic cnr_pixel_t make_pixel(pattern_t pattern, int seed, int frame, int x, int y,
                                            cnr_cfg_t cfg);
    cnr_pixel_t pixel;
    int unsigned noise;
    int luma, cb, cr, region;
    int cell_pixels, bin, pair_bin;

    noise = hash(seed, frame, x, y);
    case (pattern)
      PATTERN_SCENE: begin
        region = ((x / 37) + (y / 29) + frame) % 4;
        luma   = 90 + 250 * region + (x % 64) + int'(noise % 24);
        cb     = 260 + 120 * region + int'(noise[15:8] % 61) - 30;
        cr     = 780 - 150 * region + int'(noise[23:16] % 81) - 40;
      end
      PATTERN_SWEEP: begin
        if (cfg != sweep_cfg || sweep_values.size() == 0) begin
          edge_values(cfg, sweep_values);
          sweep_cfg = cfg;
        end
        luma = sweep_values[(x * 5 + y * 3 + frame) % sweep_values.size()];
        if (noise[3:0] == 0) luma = int'(noise[25:16]);
        cb = 100 + (luma >> 1) + int'(noise[11:4] % 41);
        cr = 900 - (luma >> 2) - int'(noise[19:12] % 41);
      end
      PATTERN_NOISE: begin
        luma = int'(noise[9:0]);
        cb   = int'(noise[19:10]);
        cr   = int'(noise[29:20]);
      end
      // chroma alternates with each 64-line band and changes sides from frame to frame
      PATTERN_BANDS: begin
        region = ((y / 64) + frame) % 2;
        luma   = 200 + 400 * region + (x % 128) + int'(noise % 32);
        cb     = region ? 880 : 140;
        cr     = region ? 120 : 900;
      end
      PATTERN_FLAT: begin
        luma = 400 + int'(noise % 64);
        cb   = 900;
        cr   = 124;
      end
      // grey below luma 384, and grey at luma 512
      PATTERN_GREY_DARK: begin
        luma = 100 + int'(noise % 280);
        cb   = 512;
        cr   = 512;
      end
      PATTERN_GREY_LIT: begin
        luma = 512;
        cb   = 512;
        cr   = 512;
      end
      // a scene above luma 160, with a dark seam of its own chroma in the last column of
      // every 64 pixels
      PATTERN_DARK_SEAMS: begin
        region = ((x / 37) + (y / 29) + frame) % 4;
        luma   = 160 + 200 * region + (x % 64) + int'(noise % 24);
        cb     = 260 + 120 * region + int'(noise[15:8] % 61) - 30;
        cr     = 780 - 150 * region + int'(noise[23:16] % 81) - 40;
        if (x % 64 == 63) begin
          luma = int'(noise[3:0]);
          cb   = 900;
          cr   = 120;
        end
      end
      // Bins chosen at column ends for the accumulator's column cache: the first pixel of a
      // column takes the bin of the second or third last pixel of the column before, which
      // is written there while the cache still holds the line before's entry for that bin.
      // The last bin is used only in column 0 of every third cell row, so its entry lasts
      // until the slot comes round again and its word has been cleared.
      PATTERN_COLUMN_EDGES: begin
        cell_pixels = int'(cfg.cell_size);
        pair_bin    = ((y / 2) % 2 == 1) ? 4 : 3;
        bin         = int'(noise % 3);
        if (x >= cell_pixels && x % cell_pixels == 0) bin = pair_bin;
        else if (x % cell_pixels == cell_pixels - 3 && pair_bin == 4) bin = 4;
        else if (x % cell_pixels == cell_pixels - 2 && pair_bin == 3) bin = 3;
        if (x < cell_pixels && bin < 3 && (y / cell_pixels) % 3 == 0) bin = 5;
        luma = int'(cfg.bin_offset) + (bin << cfg.bin_log2) + int'(noise[30:20] % (1 << cfg.bin_log2));
        cb   = int'(noise[9:0]);
        cr   = int'(noise[19:10]);
      end
      // Column 31 holds luma of bin 3 alone, with chroma that changes with the cell row and
      // the frame, so that a word kept from an earlier row moves its cell. The other columns
      // stay below bin 3.
      PATTERN_EDGE_COLUMN: begin
        cell_pixels = int'(cfg.cell_size);
        region      = (y / cell_pixels + frame) % 4;
        luma        = 90 + 250 * (((x / 37) + (y / 29)) % 2) + int'(noise % 40);
        cb          = 260 + int'(noise[15:8] % 61);
        cr          = 700 - int'(noise[23:16] % 61);
        if (x >= 31 * cell_pixels) begin
          luma = 384 + (x + 5 * y) % 128;
          cb   = 100 + 250 * region;
          cr   = 900 - 250 * region;
        end
      end
      // Column 0 holds every bin, and the last nine pixels of a line, in column 1, start the
      // six bins and then stay in bin 5, so that the accumulator reads one macro six times
      // while the column 0 copy runs.
      PATTERN_COPY_WINDOW: begin
        cell_pixels = int'(cfg.cell_size);
        region      = (y / cell_pixels) % 4;
        if (x >= cell_pixels) luma = 64 + 128 * ((x - cell_pixels < 6) ? x - cell_pixels : 5);
        else luma = 64 + 128 * ((x / 3) % 6) + y % 50;
        cb = 150 + 220 * region + x % 16;
        cr = 850 - 220 * region - y % 16;
      end
      // far from the chroma of every other pattern
      PATTERN_FAR_CHROMA: begin
        luma = 90 + 250 * ((x / 37) % 4) + int'(noise % 24);
        cb   = 1020;
        cr   = 3;
      end
      default: begin
        luma = noise[0] ? 1023 : 0;
        if (noise[3:1] == 0) luma = int'(noise[25:16]);
        cb = noise[4] ? 1023 : 0;
        cr = noise[5] ? 1023 : 0;
        if (noise[7:6] == 0) cb = int'(noise[17:8]);
      end
    endcase
    pixel.valid = 1;
    pixel.sof   = 0;
    pixel.eol   = 0;
    pixel.y     = 10'(clamp(luma, 0, 1023));
    pixel.cb    = 10'(clamp(cb, 0, 1023));
    pixel.cr    = 10'(clamp(cr, 0, 1023));
    return pixel;
  endfunction

  // content of an idle cycle, which the block must ignore
  function automatic cnr_pixel_t idle_pixel(cnr_random random);
    cnr_pixel_t pixel;
    int unsigned bits;
    bits        = random.next();
    pixel.valid = 0;
    pixel.sof   = bits[0];
    pixel.eol   = bits[1];
    pixel.y     = bits[11:2];
    pixel.cb    = bits[21:12];
    pixel.cr    = bits[31:22];
    return pixel;
  endfunction

endpackage
