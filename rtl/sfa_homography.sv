// Subframe queue, row-time ring and homography builder.
// The builder takes one ring entry at a time, loads a new subframe entry at a
// first row, works out the row's time step T in two register stages and runs
// the engine. A finished row moves into the output buffer as soon as that is
// free, so one row can wait there while the next one is built.
module sfa_homography
  import sfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sfq_push,
  input  sf_entry_t   sfq_entry,
  output logic        sfq_full,
  output logic        sfq_empty,

  input  logic        rt_push,
  input  logic [47:0] rt_time,
  input  logic        rt_first,
  output logic        rt_full,

  output logic        hom_valid,
  output row_hom_t    hom,
  input  logic        hom_take
);

  // subframe queue
  // Slot 0 is always the head, so a pop moves slot 1 down.
  sf_entry_t slot_q [2];
  logic sfq_full_q;
  logic sfq_empty_q;
  logic sfq_pop;

  always_ff @(posedge clk) begin
    if (sfq_pop && sfq_full_q) begin
      slot_q[0] <= slot_q[1];
    end
    if (sfq_push) begin
      if (sfq_empty_q || (sfq_pop && !sfq_full_q)) begin
        slot_q[0] <= sfq_entry;
      end else begin
        slot_q[1] <= sfq_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sfq_full_q <= 1'b0;
      sfq_empty_q <= 1'b1;
    end else if (sfq_push && !sfq_pop) begin
      sfq_full_q <= !sfq_empty_q;
      sfq_empty_q <= 1'b0;
    end else if (sfq_pop && !sfq_push) begin
      sfq_full_q <= 1'b0;
      sfq_empty_q <= !sfq_full_q;
    end
  end

  assign sfq_full = sfq_full_q;
  assign sfq_empty = sfq_empty_q;

  // row-time ring
  localparam int PTR_W = $clog2(RING_DEPTH);

  // Each entry loads on a gated clock of its own, which Verilator takes for
  // multiple drivers.
  // verilator lint_off MULTIDRIVEN
  logic [RING_DEPTH-1:0][47:0] ring_time_q;
  logic [RING_DEPTH-1:0]       ring_first_q;
  // verilator lint_on MULTIDRIVEN
  logic [PTR_W-1:0] ring_wr_q;
  logic [PTR_W-1:0] ring_rd_q;
  logic [PTR_W:0]   ring_count_q;
  logic [PTR_W:0]   ring_count_next;
  logic ring_full_q;
  logic ring_empty_q;
  logic ring_pop;
  logic [RING_DEPTH-1:0] ring_clk;

  // Only the entry at the write pointer is clocked. rt_push follows from the
  // input port in the same cycle, so it stays in front of the entry and the
  // gate opens on the pointer alone.
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_ring
    sfa_clock_gate u_gate (
      .clk     (clk),
      .enable  (ring_wr_q == PTR_W'(i)),
      .scan_en (scan_en),
      .gclk    (ring_clk[i])
    );

    always_ff @(posedge ring_clk[i]) begin
      if (rt_push) begin
        ring_time_q[i] <= rt_time;
        ring_first_q[i] <= rt_first;
      end
    end
  end

  always_comb begin
    ring_count_next = ring_count_q;
    if (rt_push && !ring_pop) begin
      ring_count_next = ring_count_q + 1'b1;
    end else if (ring_pop && !rt_push) begin
      ring_count_next = ring_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wr_q <= '0;
      ring_rd_q <= '0;
      ring_count_q <= '0;
      ring_full_q <= 1'b0;
      ring_empty_q <= 1'b1;
    end else begin
      if (rt_push) begin
        ring_wr_q <= (ring_wr_q == PTR_W'(RING_DEPTH - 1)) ? '0 : ring_wr_q + 1'b1;
      end
      if (ring_pop) begin
        ring_rd_q <= (ring_rd_q == PTR_W'(RING_DEPTH - 1)) ? '0 : ring_rd_q + 1'b1;
      end
      ring_count_q <= ring_count_next;
      ring_full_q <= ring_count_next == (PTR_W + 1)'(RING_DEPTH);
      ring_empty_q <= ring_count_next == '0;
    end
  end

  assign rt_full = ring_full_q;

  // row fetch
  // A first row waits until its subframe entry is in the queue.
  logic        fetch;
  logic        build_busy;
  logic        head_first;
  logic [47:0] head_time;
  logic [47:0] row_time_q;
  logic [9:0]  row_q;
  sf_entry_t   entry_q;
  logic        diff_phase_q;
  logic        clamp_phase_q;
  logic        engine_busy;

  always_comb begin
    head_first = ring_first_q[0];
    head_time = ring_time_q[0];
    for (int index = 1; index < RING_DEPTH; index++) begin
      if (ring_rd_q == PTR_W'(index)) begin
        head_first = ring_first_q[index];
        head_time = ring_time_q[index];
      end
    end
  end

  assign build_busy = diff_phase_q || clamp_phase_q || engine_busy;
  assign fetch = !ring_empty_q && !build_busy && !(head_first && sfq_empty_q);
  assign ring_pop = fetch;
  assign sfq_pop = fetch && head_first;

  always_ff @(posedge clk) begin
    if (fetch) begin
      row_time_q <= head_time;
    end
    if (sfq_pop) begin
      entry_q <= slot_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q <= '0;
      diff_phase_q <= 1'b0;
      clamp_phase_q <= 1'b0;
    end else begin
      if (fetch) begin
        row_q <= head_first ? 10'd0 : row_q + 10'd1;
      end
      diff_phase_q <= fetch;
      clamp_phase_q <= diff_phase_q;
    end
  end

  // row time step
  logic signed [49:0] row_diff_q;
  logic signed [20:0] row_dt_q;

  always_ff @(posedge clk) begin
    row_diff_q <= 50'(row_time_q) + 50'(signed'(entry_q.cfg.offset)) - 50'(entry_q.time_sample);
    if (clamp_phase_q) begin
      if (row_diff_q > 50'sd1048575) begin
        row_dt_q <= 21'sd1048575;
      end else if (row_diff_q < -50'sd1048576) begin
        row_dt_q <= -21'sd1048576;
      end else begin
        row_dt_q <= row_diff_q[20:0];
      end
    end
  end

  // engine
  logic        result_valid;
  logic        result_ready;
  logic [31:0] xs;
  logic [31:0] ys;
  logic [31:0] ws;
  logic [31:0] h00;
  logic [31:0] h10;
  logic [31:0] h20;
  logic        hom_valid_q;
  row_hom_t    hom_q;

  assign result_ready = !hom_valid_q;

  sfa_hom_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (clamp_phase_q),
    .theta_x      (entry_q.theta_x),
    .theta_y      (entry_q.theta_y),
    .theta_z      (entry_q.theta_z),
    .omega_x      (entry_q.omega_x),
    .omega_y      (entry_q.omega_y),
    .omega_z      (entry_q.omega_z),
    .fx           (entry_q.cfg.fx),
    .fy           (entry_q.cfg.fy),
    .cx           (entry_q.cfg.cx),
    .cy           (entry_q.cfg.cy),
    .ifx          (entry_q.cfg.ifx),
    .ify          (entry_q.cfg.ify),
    .row_dt       (row_dt_q),
    .row          (row_q),
    .busy         (engine_busy),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .xs           (xs),
    .ys           (ys),
    .ws           (ws),
    .h00          (h00),
    .h10          (h10),
    .h20          (h20)
  );

  // output buffer
  // The engine hands over only into an empty buffer, so hom_take reaches no
  // further than hom_valid_q. The next row is offered two cycles after a take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hom_valid_q <= 1'b0;
    end else if (result_valid && result_ready) begin
      hom_valid_q <= 1'b1;
    end else if (hom_take) begin
      hom_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      hom_q.xs <= xs;
      hom_q.ys <= ys;
      hom_q.ws <= ws;
      hom_q.h00 <= h00;
      hom_q.h10 <= h10;
      hom_q.h20 <= h20;
      hom_q.row <= row_q;
      hom_q.first <= row_q == 10'd0;
      hom_q.ref_frame <= entry_q.ref_frame;
    end
  end

  assign hom_valid = hom_valid_q;
  assign hom = hom_q;

  // handshake rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sfq_push && sfq_full_q));
      assert (!(rt_push && ring_full_q));
      assert (!(hom_take && !hom_valid_q));
    end
  end

endmodule
