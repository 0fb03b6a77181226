module cnr_splat (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             acc_valid,
  input  logic [1:0]       acc_slot,
  input  logic [4:0]       acc_col,
  input  logic [2:0]       acc_bin,
  input  logic [9:0]       acc_cb,
  input  logic [9:0]       acc_cr,
  input  logic             row_start,
  input  logic             tail_start,
  input  logic [5:0]       tail_cols,

  input  logic [2:0]       rd_req,
  input  logic [2:0]       rd_clear,
  input  logic             rd_parity,
  input  logic [6:0]       rd_addr,
  output logic             rd_grant,
  output logic [2:0][62:0] rd_data
);

  // A word key is {slot, column parity, address}: key[9:7] numbers the macro and
  // key[6:0] is the word within it, so the 768 valid bits are indexed by key.

  logic acc_clk;
  logic acc_enable;

  logic        a2_valid;
  logic [9:0]  a2_key;
  logic [5:0]  a2_macro;
  logic [9:0]  a2_cb;
  logic [9:0]  a2_cr;
  logic        a2_fwd1;
  logic        a2_fwd2;
  logic        a2_hit;

  logic        a3_valid;
  logic [9:0]  a3_key;
  logic [9:0]  a3_cb;
  logic [9:0]  a3_cr;
  logic [5:0]  a3_mem_sel;
  logic        a3_fwd1;
  logic        a3_fwd2;
  logic        a3_hit;

  logic        a4_valid;
  logic [9:0]  a4_key;
  logic [62:0] a4_sum;
  logic [62:0] a5_sum;

  logic [767:0]     word_valid;

  function automatic logic valid_bit(input logic [767:0] bits, input logic [9:0] key);
    case (key[9:8])
      2'd0:    return bits[{2'd0, key[7:0]}];
      2'd1:    return bits[{2'd1, key[7:0]}];
      default: return bits[{2'd2, key[7:0]}];
    endcase
  endfunction
  logic [5:0][63:0] macro_rdata;

  // Sums of the column in work, one entry per bin, so that a line whose pixels stay in one
  // column leaves that macro's read port to the filter after the first pixel of each bin.
  logic [7:0]       cache_valid;
  logic [7:0][6:0]  cache_tag;
  logic [7:0][62:0] cache_sum;

  // accumulator clock
  assign acc_enable = acc_valid || a2_valid || a3_valid || a4_valid || !rst_n;

  cnr_clock_gate u_gate (
    .clk       (clk),
    .enable    (acc_enable),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  // stage 2: macro decode and forwarding compare
  logic [9:0] in_key;
  logic [5:0] in_macro;

  always_comb begin
    in_key = {acc_slot, acc_col[0], acc_col[4:1], acc_bin};
    for (int m = 0; m < 6; m++) begin
      in_macro[m] = (in_key[9:7] == 3'(m));
    end
  end

  always_ff @(posedge acc_clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
    end else begin
      a2_valid <= acc_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
    end
  end

  // The cache entry that stage 3 will read is the one held now, updated by the stage 4
  // write of this cycle and the next. A word cleared since its entry was written needs no
  // check here, because stage 3 takes the entry only while the word's valid bit is set.
  logic in_hit;

  always_comb begin
    if (a4_valid && (a4_key[2:0] == in_key[2:0])) begin
      in_hit = (a4_key[9:3] == in_key[9:3]);
    end else begin
      in_hit = cache_valid[in_key[2:0]] && (cache_tag[in_key[2:0]] == in_key[9:3]);
    end
    if (a3_valid && (a3_key[2:0] == in_key[2:0]) && (a3_key[9:3] != in_key[9:3])) begin
      in_hit = 1'b0;
    end
  end

  always_ff @(posedge acc_clk) begin
    a2_key   <= in_key;
    a2_macro <= in_macro;
    a2_cb    <= acc_cb;
    a2_cr    <= acc_cr;
    a2_fwd1  <= a2_valid && (in_key == a2_key);
    a2_fwd2  <= a3_valid && (in_key == a3_key);
    a2_hit   <= in_hit;
  end

  // stage 2 reads its word and looks up the valid bit
  logic [5:0] acc_read;
  logic       acc_word_valid;

  assign acc_read       = (a2_valid && !a2_fwd1 && !a2_fwd2 && !a2_hit) ? a2_macro : 6'd0;
  assign acc_word_valid = valid_bit(word_valid, a2_key);

  always_ff @(posedge acc_clk) begin
    a3_key     <= a2_key;
    a3_cb      <= a2_cb;
    a3_cr      <= a2_cr;
    a3_fwd1    <= a2_fwd1;
    a3_fwd2    <= a2_fwd2 && !a2_fwd1;
    a3_hit     <= a2_hit && acc_word_valid && !a2_fwd1 && !a2_fwd2;
    a3_mem_sel <= (acc_word_valid && !a2_fwd1 && !a2_fwd2 && !a2_hit) ? a2_macro : 6'd0;
  end

  // stage 3: read-modify-write, newest sum first
  logic [62:0] operand;
  logic [62:0] sum_next;

  always_comb begin
    operand = 63'd0;
    for (int m = 0; m < 6; m++) begin
      operand = operand | (macro_rdata[m][62:0] & {63{a3_mem_sel[m]}});
    end
    operand = operand | (a4_sum & {63{a3_fwd1}}) | (a5_sum & {63{a3_fwd2}})
            | (cache_sum[a3_key[2:0]] & {63{a3_hit}});
    sum_next[62:48] = operand[62:48] + 15'd1;
    sum_next[47:24] = operand[47:24] + {14'd0, a3_cr};
    sum_next[23:0]  = operand[23:0] + {14'd0, a3_cb};
  end

  always_ff @(posedge acc_clk) begin
    a4_key <= a3_key;
    a4_sum <= sum_next;
    a5_sum <= a4_sum;
  end

  // column cache, written with the macro
  always_ff @(posedge acc_clk) begin
    if (a4_valid) begin
      cache_tag[a4_key[2:0]] <= a4_key[9:3];
      cache_sum[a4_key[2:0]] <= a4_sum;
    end
  end

  // filter port, granted when the accumulator leaves its macros alone
  logic [5:0] flt_macro;
  logic [5:0] macro_ren;
  logic [5:0] macro_wen;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      flt_macro[m] = rd_req[m / 2] && (rd_parity == m[0]);
    end
    rd_grant = ((acc_read & flt_macro) == 6'd0);
    for (int m = 0; m < 6; m++) begin
      macro_ren[m] = acc_read[m] || (flt_macro[m] && rd_grant);
      macro_wen[m] = a4_valid && (a4_key[9:7] == 3'(m));
    end
  end

  // macros
  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar p = 0; p < 2; p++) begin : g_par
      localparam int M = 2 * s + p;

      cnr_tp_ram u_ram (
        .clk   (clk),
        .ren   (macro_ren[M]),
        .raddr (acc_read[M] ? a2_key[6:0] : rd_addr),
        .rdata (macro_rdata[M]),
        .wen   (macro_wen[M]),
        .waddr (a4_key[6:0]),
        .wdata ({1'b0, a4_sum})
      );
    end
  end

  // valid bits
  logic [767:0] word_set;
  logic [767:0] word_clear;
  logic [767:0] word_restart;
  logic [31:0]  past_flush;

  // A first tail clears every column from its flush column up in all three slots, which no job
  // reads. Column 0 belongs to row_start, since the new frame writes it from its first pixel.
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      past_flush[c] = tail_start && (6'(c) >= tail_cols) && (c != 0);
    end
  end

  // The words of one slot in key order: bit {parity, column[4:1], bin} of a slot's 256 follows
  // past_flush of column {column[4:1], parity}.
  logic [255:0] flush_slot;
  logic [767:0] read_clear;

  always_comb begin
    flush_slot = 256'd0;
    for (int c = 0; c < 32; c++) begin
      flush_slot[{c[0], c[4:1], 3'd0} +: 8] = {8{past_flush[c]}};
    end
    read_clear = 768'd0;
    for (int s = 0; s < 3; s++) begin
      if (rd_grant && rd_clear[s]) begin
        read_clear = read_clear | (768'd1 << {2'(s), rd_parity, rd_addr});
      end
    end
    // A write in the cycle of a row start belongs to an earlier row, since the new row's first
    // write comes three cycles later, so the row start's clear wins. Three one-pixel frames in a
    // row bring the same slot back within those three cycles.
    word_restart = row_start ? (768'hff << {acc_slot, 8'd0}) : 768'd0;
    word_set     = a4_valid ? ((768'd1 << a4_key) & ~word_restart) : 768'd0;
    word_clear   = word_restart | {3{flush_slot}} | read_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 768'd0;
    end else begin
      word_valid <= word_set | (word_valid & ~word_clear);
    end
  end

  // entries hold a tag from their first write after reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 8'd0;
    end else begin
      for (int e = 0; e < 8; e++) begin
        if (a4_valid && (a4_key[2:0] == 3'(e))) begin
          cache_valid[e] <= 1'b1;
        end
      end
    end
  end

  // filter read data, zero where the word is not valid
  logic [2:0] rd_valid_q;
  logic       rd_parity_q;

  always_ff @(posedge clk) begin
    rd_parity_q <= rd_parity;
    for (int s = 0; s < 3; s++) begin
      rd_valid_q[s] <= valid_bit(word_valid, {2'(s), rd_parity, rd_addr});
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      rd_data[s] = rd_valid_q[s] ? macro_rdata[2 * s + 32'(rd_parity_q)][62:0] : 63'd0;
    end
  end

endmodule
