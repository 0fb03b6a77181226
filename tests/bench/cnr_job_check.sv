module cnr_job_check (
  input logic       clk,
  input logic       rst_n,

  input logic       accept,
  input logic       sof,
  input logic [2:0] cs_log2,
  input logic [12:0] x_next,
  input logic [12:0] y_next,

  input logic       job_start,
  input logic       job_cut,
  input logic       job_end,
  input logic       new_event,
  input logic [4:0] job_row,
  input logic [5:0] job_cols,
  input logic       job_write,

  input logic       wr_valid,
  input logic [4:0] wr_row,
  input logic [4:0] wr_col
);

  typedef struct {
    longint     started;
    int         frame;
    logic [4:0] row;
    logic [5:0] cols;
    bit         write;
    bit         cut;
    logic [31:0] seen;
  } job_t;

  longint cycle = 0;
  job_t   jobs [$];
  bit     load_pending = 0;
  bit     in_reset = 0;
  bit     small_frame [int];
  int     frame = -1;
  int     frame_width = 0;
  int     frame_height = 0;
  int     frame_cell = 0;
  longint checked_jobs = 0;
  longint checked_cells = 0;
  longint cuts = 0;
  longint excused = 0;
  longint failures = 0;
  longint unmatched = 0;
  longint ended = -1;
  longint gap_min = -1;
  longint gap_cycle = 0;

  // a frame under two cells wide or four cells high may leave the next one unspecified
  function automatic bit frame_small(input int index);
    return small_frame.exists(index) && small_frame[index];
  endfunction

  function automatic bit excused_frame(input int index);
    return frame_small(index) || frame_small(index - 1) || frame_small(index - 2);
  endfunction

  function automatic void close_frame();
    if (frame >= 0) begin
      small_frame[frame] = (frame_width <= frame_cell) || (frame_height <= 3 * frame_cell);
    end
  endfunction

  // every column of a written row must reach the grid store
  function automatic void judge(input job_t job);
    if (job.cut || !job.write) return;
    checked_jobs++;
    for (int c = 0; c < 32; c++) begin
      if (c < job.cols) begin
        checked_cells++;
        if (!job.seen[c]) begin
          if (excused_frame(job.frame)) begin
            excused++;
          end else begin
            failures++;
            $error("R1.1-B: grid row %0d column %0d of the job started at cycle %0d (frame %0d) was never written",
                   job.row, c, job.started, job.frame);
          end
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        close_frame();
        frame++;
        frame_width = 0;
        frame_height = 0;
      end
      in_reset = 1;
      jobs.delete();
      load_pending = 0;
    end else begin
      in_reset = 0;
      // Columns leave in job order, so a write of a later job's row closes every job before it.
      // A job that writes nothing owns no write: the second tail job of a too-wide frame has row 0,
      // like the first row job of the frame after next.
      if (wr_valid) begin
        int owner;
        owner = -1;
        foreach (jobs[j]) begin
          if (owner < 0 && jobs[j].write && jobs[j].row == wr_row) owner = j;
        end
        if (owner < 0) begin
          unmatched++;
        end else begin
          jobs[owner].seen[wr_col] = 1'b1;
          repeat (owner) begin
            judge(jobs[0]);
            void'(jobs.pop_front());
          end
        end
      end

      if (load_pending) begin
        jobs[$].row   = job_row;
        jobs[$].cols  = job_cols;
        jobs[$].write = job_write;
        load_pending = 0;
      end

      // spare cycles between a job's last step and the event that starts the next
      if (new_event && ended >= 0 && !job_cut) begin
        if (gap_min < 0 || cycle - ended < gap_min) begin
          gap_min = cycle - ended;
          gap_cycle = cycle;
        end
      end
      if (new_event) ended = -1;
      if (job_end) ended = cycle;

      if (job_cut) begin
        cuts++;
        jobs[$].cut = 1;
        if (excused_frame(frame)) begin
          excused++;
        end else begin
          failures++;
          $error("R1.1-B: the job started at cycle %0d was replaced at cycle %0d before its last read (frame %0d)",
                 jobs[$].started, cycle, frame);
        end
      end

      if (job_start) begin
        job_t job;
        job.started = cycle;
        job.frame   = frame;
        job.cut     = 0;
        job.seen    = '0;
        jobs.push_back(job);
        load_pending = 1;
      end

      if (accept) begin
        if (sof) begin
          close_frame();
          frame++;
          frame_cell = 1 << cs_log2;
          frame_width = 0;
          frame_height = 0;
        end
        if (int'(x_next) + 1 > frame_width && y_next == 0) frame_width = int'(x_next) + 1;
        if (int'(y_next) + 1 > frame_height) frame_height = int'(y_next) + 1;
      end
    end
    cycle++;
  end

  // a job still open at the end is judged once it has had a cell row's budget, 64 cycles a column
  final begin
    while (jobs.size() > 0) begin
      if (cycle - jobs[0].started > 64 * (longint'(jobs[0].cols) + 2)) judge(jobs[0]);
      void'(jobs.pop_front());
    end
    $display("CHECK jobs: %0d jobs and %0d cells checked, %0d jobs cut, %0d excused after a small frame, %0d failures, %0d writes of no job; spare %s",
             checked_jobs, checked_cells, cuts, excused, failures, unmatched,
             (gap_min < 0) ? "none" : $sformatf("%0d cycles smallest (event at cycle %0d)", gap_min, gap_cycle));
  end

endmodule

bind natal_cnr cnr_job_check u_job_check (
  .clk        (pix_clk),
  .rst_n      (pix_rst_n_sync),
  .accept     (u_input.accept),
  .sof        (u_input.sof),
  .cs_log2    (u_input.pix_cs_log2),
  .x_next     (u_input.x_next),
  .y_next     (u_input.y_next),
  .job_start  (u_filter.build_valid || (u_filter.job_done && u_filter.last_valid_q)),
  .job_cut    (u_filter.job_cut),
  .job_end    (u_filter.job_done),
  .new_event  (u_filter.build_valid),
  .job_row    (u_filter.job_row_q),
  .job_cols   (u_filter.job_cols_q),
  .job_write  (u_filter.job_write_q),
  .wr_valid   (flt_wr_valid),
  .wr_row     (flt_wr_row),
  .wr_col     (flt_wr_col)
);
