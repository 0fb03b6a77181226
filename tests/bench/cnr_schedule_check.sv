// R1.1-A schedule check, bound into natal_cnr (not part of the sign-off bench: it reads u_splat's
// internal write stage, so it cannot run on a netlist).
//
// Rule: the filter never reads an accumulator word after the accumulator's first write to that
// word in the raw row that is currently being accumulated. The filter's row job of the new raw row
// (and the first tail job) reads, and clears, the words of the slot that the new row overwrites, and
// it must do so before the accumulator reaches them.
//
// Signals and timing (cnr_input.sv, cnr_splat.sv), all sampled at the rising edge of pix_clk:
// - acc_valid, acc_slot, acc_col, acc_bin and row_start are the accumulator's inputs, 8 cycles behind
//   stage 1. row_start is high with the first pixel of every raw row and of every frame.
// - A pixel at the accumulator's input in cycle T is in stage 2 at T + 1, stage 3 at T + 2 and
//   stage 4 at T + 3, where u_splat writes its word: a4_valid with key a4_key, the macro and the
//   valid bit taking it at the end of that cycle. The key is {slot, column parity, column / 2, bin}.
//   The checker keeps a copy of that pipeline, tagged with the raw row of each pixel, and stops with
//   an error if the copy and u_splat's stage 4 ever disagree (an unexpected pipeline).
// - When row_start is high in cycle T, the words written by the current row are forgotten and a new
//   row begins. The previous row's pixels still in stages 2 to 4 (writes in T to T + 2) carry the
//   previous row's tag and are not counted as the new row's writes.
// - A granted filter read is a cycle with rd_grant and rd_req[s], for each slot s named, of the word
//   {s, rd_parity, rd_addr}. It fails when the word has been written by the current row in an earlier
//   cycle, or is written by it in the same cycle (the macro returns an unknown word then). A read of
//   the column 0 copy (u_filter.copy_active_q) of a word that the current row has written is counted
//   apart: only frames shorter than the accumulator's delay bring that about (three 1 x 1 frames),
//   and the copy's words serve only a job without a row above after such frames. A job's late
//   read fails when the job ends at its last step (u_filter.job_done), and is counted apart when an
//   event or a reset replaces the job first (u_filter.job_cut), since the cut clears the datapath
//   and the read reaches no cell; only frames below the legal size cut a job.
// - Reset (pix_rst_n_sync low) forgets everything; no row is current until the next row_start.
//
// Figures printed at the end, on one line starting "CHECK schedule:":
// - reads: granted slot reads checked; of them, those of the slot of the row being accumulated.
// - lead: for every word whose first write in the current row came after a read of it in that row
//   (the row job's read), the write cycle minus the read cycle; the smallest is printed with the
//   word. A read before the row start (the column 0 copy at the end of the line before) is kept apart.
module cnr_schedule_check (
  input logic       clk,
  input logic       rst_n,
  input logic       acc_valid,
  input logic [1:0] acc_slot,
  input logic [4:0] acc_col,
  input logic [2:0] acc_bin,
  input logic       row_start,
  input logic       wr_valid,
  input logic [9:0] wr_key,
  input logic [2:0] rd_req,
  input logic       rd_parity,
  input logic [6:0] rd_addr,
  input logic       rd_grant,
  input logic       rd_copy,
  input logic       job_done,
  input logic       job_cut
);

  longint       cycle = 0;
  int unsigned  row_id = 0;
  bit           row_known = 0;
  logic [1:0]   row_slot = 0;
  longint       row_began = 0;
  logic [1023:0] written = '0;
  longint       first_write [1024];
  longint       last_read [1024];

  // copy of the accumulator's stages 2 to 4
  bit           p_valid [2:4];
  logic [9:0]   p_key [2:4];
  int unsigned  p_row [2:4];

  longint reads = 0;
  longint reads_row_slot = 0;
  longint rows = 0;
  longint violations = 0;
  longint lead_samples = 0;
  longint lead_min = -1;
  longint lead_cycle = 0;
  logic [9:0] lead_key = 0;
  longint copy_samples = 0;
  longint copy_behind = 0;
  longint cut_behind = 0;
  string  held [$];
  longint copy_min = -1;
  longint copy_cycle = 0;
  logic [9:0] copy_key = 0;

  function automatic string word_name(input logic [9:0] key);
    return $sformatf("slot %0d column %0d bin %0d (key %03h)", key[9:8], 2 * key[6:3] + key[7], key[2:0], key);
  endfunction

  function automatic void flush_held();
    foreach (held[i]) begin
      violations++;
      $error("%s", held[i]);
    end
    held.delete();
  endfunction

  initial begin
    foreach (last_read[k]) last_read[k] = -1;
    foreach (first_write[k]) first_write[k] = -1;
    foreach (p_valid[i]) p_valid[i] = 0;
  end

  always @(posedge clk) begin
    logic [9:0] key;
    if (!rst_n) begin
      cut_behind += held.size();
      held.delete();
      row_known = 0;
      row_id++;
      written = '0;
      foreach (last_read[k]) last_read[k] = -1;
      foreach (p_valid[i]) p_valid[i] = 0;
    end else begin
      // u_splat's stage 4 must be the copy's
      if (wr_valid !== p_valid[4] || (p_valid[4] && wr_key !== p_key[4])) begin
        $error("R1.1-A check: u_splat stage 4 (valid %b key %03h) differs from the checker's copy (valid %b key %03h) at cycle %0d",
               wr_valid, wr_key, p_valid[4], p_key[4], cycle);
      end

      // granted reads of this cycle
      for (int s = 0; s < 3; s++) begin
        if (rd_grant && rd_req[s]) begin
          key = {2'(s), rd_parity, rd_addr};
          reads++;
          if (row_known && 2'(s) == row_slot) reads_row_slot++;
          if (row_known && written[key] && rd_copy) begin
            // Only frames shorter than the accumulator's 8-cycle delay let a line end's copy read
            // column 0 of a slot whose earlier row the accumulator is still writing. Its words then
            // serve only a job without a row above, so they are counted, not judged.
            copy_behind++;
          end else if (row_known && written[key]) begin
            held.push_back($sformatf("R1.1-A: filter read of %s at cycle %0d, after the accumulator's first write to it at cycle %0d in the raw row being accumulated (started at cycle %0d)",
                                     word_name(key), cycle, first_write[key], row_began));
          end else if (row_known && p_valid[4] && p_row[4] == row_id && p_key[4] == key) begin
            held.push_back($sformatf("R1.1-A: filter read of %s at cycle %0d, in the cycle of the accumulator's first write to it in the raw row being accumulated (started at cycle %0d)",
                                     word_name(key), cycle, row_began));
          end
          last_read[key] = cycle;
        end
      end

      // A late read fails once its job ends at its last step. A job that an event replaces
      // first has its datapath cleared (R1.1-F), so its reads reach no cell, which only
      // frames below the legal size bring about.
      if (job_cut) begin
        cut_behind += held.size();
        held.delete();
      end else if (job_done) begin
        flush_held();
      end

      // the accumulator's write of this cycle, counted only for the row being accumulated
      if (row_known && p_valid[4] && p_row[4] == row_id && !written[p_key[4]]) begin
        key = p_key[4];
        written[key] = 1'b1;
        first_write[key] = cycle;
        if (last_read[key] >= row_began) begin
          lead_samples++;
          if (lead_min < 0 || cycle - last_read[key] < lead_min) begin
            lead_min = cycle - last_read[key];
            lead_cycle = cycle;
            lead_key = key;
          end
        end else if (last_read[key] >= 0) begin
          copy_samples++;
          if (copy_min < 0 || cycle - last_read[key] < copy_min) begin
            copy_min = cycle - last_read[key];
            copy_cycle = cycle;
            copy_key = key;
          end
        end
      end

      // a new raw row or frame begins with this pixel
      if (row_start) begin
        row_id++;
        rows++;
        row_known = 1;
        row_slot = acc_slot;
        row_began = cycle;
        written = '0;
      end

      p_valid[4] = p_valid[3];
      p_key[4]   = p_key[3];
      p_row[4]   = p_row[3];
      p_valid[3] = p_valid[2];
      p_key[3]   = p_key[2];
      p_row[3]   = p_row[2];
      p_valid[2] = acc_valid;
      p_key[2]   = {acc_slot, acc_col[0], acc_col[4:1], acc_bin};
      p_row[2]   = row_id;
    end
    cycle++;
  end

  final begin
    flush_held();
    $display("CHECK schedule: %0d reads checked, %0d of the slot being accumulated, %0d rows, %0d violations; lead %s; lead from a read before the row start %s",
             reads, reads_row_slot, rows, violations,
             (lead_min < 0) ? "none" : $sformatf("%0d cycles smallest of %0d (cycle %0d, %s)", lead_min, lead_samples, lead_cycle, word_name(lead_key)),
             (copy_min < 0) ? "none" : $sformatf("%0d cycles smallest of %0d (cycle %0d, %s)", copy_min, copy_samples, copy_cycle, word_name(copy_key)));
    $display("CHECK schedule apart: %0d reads of the column 0 copy behind the accumulator, %0d late reads by jobs that were then cut",
             copy_behind, cut_behind);
  end

endmodule

bind natal_cnr cnr_schedule_check u_schedule_check (
  .clk       (pix_clk),
  .rst_n     (pix_rst_n_sync),
  .acc_valid (acc_valid),
  .acc_slot  (acc_slot),
  .acc_col   (acc_col),
  .acc_bin   (acc_bin),
  .row_start (row_start),
  .wr_valid  (u_splat.a4_valid),
  .wr_key    (u_splat.a4_key),
  .rd_req    (acc_rd_req),
  .rd_parity (acc_rd_parity),
  .rd_addr   (acc_rd_addr),
  .rd_grant  (acc_rd_grant),
  .rd_copy   (u_filter.copy_active_q),
  .job_done  (u_filter.job_done),
  .job_cut   (u_filter.job_cut)
);
