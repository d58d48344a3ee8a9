// Tap request issue and bank select. G1a takes the oldest request of each
// lane in lane order while the group's rows fit three consecutive places and
// its words two consecutive macro words, and G1b broadcasts them to the banks
// beside the oldest queued write whose macro is not read. The lanes' pixel and
// row codes follow the read down a delay line and reach G4 as one-hot selects.
module sfa_gather
  import sfa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    req_valid,
  input  tap_req_t [LANES-1:0]                req,
  output logic [LANES-1:0]                    req_pop,
  input  logic                                out_room,

  input  logic                                wq_valid,
  input  logic                                wq_full,
  input  logic [4:0]                          wq_macro,
  input  logic [7:0]                          wq_addr,
  output logic                                wq_pop,

  output logic [ROW_BANKS-1:0]                bc_row_en,
  output logic [ROW_BANKS-1:0][2:0]           bc_row_slot,
  output logic [COL_BANKS-1:0]                bc_col_en,
  output logic [COL_BANKS-1:0][5:0]           bc_col_word,
  output logic                                bc_wr_en,
  output logic [4:0]                          bc_wr_macro,
  output logic [7:0]                          bc_wr_addr,

  input  logic [MACROS-1:0][127:0]            rd_data,
  output logic [LANES-1:0]                    tap_valid,
  // A gated clock per lane, which Verilator takes for multiple drivers
  // verilator lint_off MULTIDRIVEN
  output logic [LANES-1:0][3:0][11:0]         tap_q,
  // verilator lint_on MULTIDRIVEN

  output logic                                row_done,
  input  logic                                bist_active,
  output logic                                idle
);

  localparam int CHANNELS = 4;
  localparam int PIXELS = 8;

  // pixel and row channel of one lane's taps
  typedef struct packed {
    logic [3:0] x0;
    logic [3:0] x1;
    logic [1:0] channel0;
    logic [1:0] channel1;
  } tap_code_t;

  // Two lanes fit when the union of their places spans at most three places.
  // Each lane holds p0 and p1 = p0 or p0 + 1 (mod 48).
  function automatic logic places_fit(input logic [5:0] first,
                                      input logic       first_step,
                                      input logic [5:0] second,
                                      input logic       second_step);
    logic signed [7:0] distance;
    distance = $signed({2'b00, second}) - $signed({2'b00, first});
    if (distance > 8'sd23)
      distance = distance - 8'sd48;
    if (distance < -8'sd24)
      distance = distance + 8'sd48;
    return (distance >= -8'sd1 && distance <= 8'sd1)
        || (distance == 8'sd2 && !second_step)
        || (distance == -8'sd2 && !first_step);
  endfunction

  // and their words fit when the union spans at most two words
  function automatic logic words_fit(input logic [7:0] first,
                                     input logic       first_step,
                                     input logic [7:0] second,
                                     input logic       second_step);
    logic signed [8:0] distance;
    distance = $signed({1'b0, second}) - $signed({1'b0, first});
    return (distance == 9'sd0)
        || (distance == 9'sd1 && !second_step)
        || (distance == -9'sd1 && !first_step);
  endfunction

  // G1a: lanes owed in this group and this row
  logic [LANES-1:0] issued_q;
  logic [LANES-1:0] done_q;
  logic [LANES-1:0] taken_q;
  logic [LANES-1:0] finished_q;
  logic [LANES-1:0] issued;
  logic [LANES-1:0] finished;
  logic             bist_q;
  logic [LANES-1:0] issue_take_q;
  // verilator lint_off MULTIDRIVEN
  tap_req_t [LANES-1:0] issue_req_q;
  // verilator lint_on MULTIDRIVEN

  logic [LANES-1:0] view;
  logic [LANES-1:0] last;
  logic [LANES-1:0] row_step;
  logic [LANES-1:0] word_step;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] active;
  logic [LANES-1:0] stop;
  logic [LANES-1:0] take;
  logic             hold;
  logic             go;
  logic             group_end;
  logic             row_end;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      view[l] = req[l].view;
      last[l] = req[l].last;
      row_step[l] = req[l].p1 != req[l].p0;
      word_step[l] = req[l].x1[10:3] != req[l].x0[10:3];
    end
  end

  // The lanes taken in the last cycle are folded in here rather than behind
  // the choice, which keeps the group and row ends off the G1a path.
  assign issued = issued_q | taken_q;
  assign finished = done_q | finished_q;
  assign group_end = &(issued | finished);
  assign row_end = &finished;
  assign pending = row_end ? '1 : group_end ? ~finished : ~(issued | finished);
  assign active = pending & view;

  // A held G1b choice waits for a full write queue, and G1a waits with it.
  assign hold = |issue_take_q & wq_full;
  assign go = out_room & ~bist_q & ~hold;

  // lane k stops the group when it is not ready or misfits a lower lane
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      stop[k] = pending[k] & ~req_valid[k];
      for (int j = 0; j < k; j++) begin
        if (active[j] && active[k]) begin
          if (!places_fit(req[j].p0, row_step[j], req[k].p0, row_step[k]))
            stop[k] = 1'b1;
          if (!words_fit(req[j].x0[10:3], word_step[j], req[k].x0[10:3], word_step[k]))
            stop[k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic blocked;
    blocked = ~go;
    for (int l = 0; l < LANES; l++) begin
      blocked = blocked | stop[l];
      take[l] = pending[l] & ~blocked;
    end
  end

  assign req_pop = take;

  // group and row bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      done_q <= '0;
      taken_q <= '0;
      finished_q <= '0;
      row_done <= 1'b0;
      bist_q <= 1'b0;
    end else begin
      issued_q <= group_end ? '0 : issued;
      done_q <= row_end ? '0 : finished;
      taken_q <= take;
      finished_q <= take & last;
      row_done <= row_end;
      bist_q <= bist_active;
    end
  end

  // G1a choice register
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_take_q <= '0;
    else if (!hold)
      issue_take_q <= take;
  end

  // G1a requests, a gate per lane
  logic [LANES-1:0] request_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    sfa_clock_gate u_gate (
      .clk     (clk),
      .enable  (req_valid[l] & ~hold),
      .scan_en (scan_en),
      .gclk    (request_clk[l])
    );

    always_ff @(posedge request_clk[l]) begin
      issue_req_q[l] <= req[l];
    end
  end

  // G1b: rows and words of the chosen lanes
  logic [ROW_BANKS-1:0]      row_hit;
  logic [ROW_BANKS-1:0][2:0] row_slot;
  logic [COL_BANKS-1:0]      col_hit;
  logic [COL_BANKS-1:0][5:0] col_word;
  logic                      read_out;
  logic                      conflict;

  always_comb begin
    row_hit = '0;
    row_slot = '0;
    col_hit = '0;
    col_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_take_q[l] && issue_req_q[l].view) begin
        for (int b = 0; b < ROW_BANKS; b++) begin
          if (issue_req_q[l].p0[2:0] == 3'(b)) begin
            row_hit[b] = 1'b1;
            row_slot[b] = row_slot[b] | issue_req_q[l].p0[5:3];
          end
          if (issue_req_q[l].p1[2:0] == 3'(b)) begin
            row_hit[b] = 1'b1;
            row_slot[b] = row_slot[b] | issue_req_q[l].p1[5:3];
          end
        end
        for (int c = 0; c < COL_BANKS; c++) begin
          if (issue_req_q[l].x0[4:3] == 2'(c)) begin
            col_hit[c] = 1'b1;
            col_word[c] = col_word[c] | issue_req_q[l].x0[10:5];
          end
          if (issue_req_q[l].x1[4:3] == 2'(c)) begin
            col_hit[c] = 1'b1;
            col_word[c] = col_word[c] | issue_req_q[l].x1[10:5];
          end
        end
      end
    end
  end

  // The banks read every enabled row in every enabled column, so the write
  // is checked against that product and not against the lanes' own macros.
  assign conflict = row_hit[wq_macro[4:2]] & col_hit[wq_macro[1:0]];
  assign wq_pop = wq_valid & (wq_full | ~conflict);
  assign read_out = ~wq_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_row_en <= '0;
      bc_col_en <= '0;
      bc_wr_en <= 1'b0;
    end else begin
      bc_row_en <= read_out ? row_hit : '0;
      bc_col_en <= read_out ? col_hit : '0;
      bc_wr_en <= wq_pop;
    end
  end

  // G1b read and write registers
  logic read_clk;
  logic write_clk;

  sfa_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (~wq_full & |issue_take_q),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  sfa_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wq_valid),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge read_clk) begin
    bc_row_slot <= row_slot;
    bc_col_word <= col_word;
  end

  always_ff @(posedge write_clk) begin
    bc_wr_macro <= wq_macro;
    bc_wr_addr <= wq_addr;
  end

  // Delay line of the lane codes, loaded with the broadcast (bc_), G2 (g2_)
  // and the macro read (rd_). A row's channel is its place mod 4, so three
  // consecutive places sit on three different channels, and each channel
  // carries one of two row banks (k or k + 4) in a group.
  logic      [LANES-1:0] bc_lane_valid_q;
  logic      [LANES-1:0] g2_lane_valid_q;
  logic      [LANES-1:0] rd_lane_valid_q;
  tap_code_t [LANES-1:0] bc_lane_q;
  tap_code_t [LANES-1:0] g2_lane_q;
  tap_code_t [LANES-1:0] rd_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_lane_valid_q <= '0;
      g2_lane_valid_q <= '0;
      rd_lane_valid_q <= '0;
    end else begin
      bc_lane_valid_q <= read_out ? issue_take_q : '0;
      g2_lane_valid_q <= bc_lane_valid_q;
      rd_lane_valid_q <= g2_lane_valid_q;
    end
  end

  // Each stage of the delay line loads only when a lane enters it. A stage
  // without a valid lane keeps stale codes and banks, which reach only the
  // taps of lanes without tap_valid.
  logic [ROW_BANKS-1:0] g2_row_q;
  logic [ROW_BANKS-1:0] rd_row_q;
  logic [COL_BANKS-1:0] g2_col_q;
  logic [COL_BANKS-1:0] rd_col_q;
  logic                 g2_clk;
  logic                 rd_clk;

  always_ff @(posedge read_clk) begin
    for (int l = 0; l < LANES; l++) begin
      bc_lane_q[l].x0 <= issue_req_q[l].x0[3:0];
      bc_lane_q[l].x1 <= issue_req_q[l].x1[3:0];
      bc_lane_q[l].channel0 <= issue_req_q[l].p0[1:0];
      bc_lane_q[l].channel1 <= issue_req_q[l].p1[1:0];
    end
  end

  sfa_clock_gate u_g2_gate (
    .clk     (clk),
    .enable  (|bc_lane_valid_q),
    .scan_en (scan_en),
    .gclk    (g2_clk)
  );

  always_ff @(posedge g2_clk) begin
    g2_lane_q <= bc_lane_q;
    g2_row_q <= bc_row_en;
    g2_col_q <= bc_col_en;
  end

  sfa_clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (|g2_lane_valid_q),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_lane_q <= g2_lane_q;
    rd_row_q <= g2_row_q;
    rd_col_q <= g2_col_q;
  end

  // one-hot selects, loaded with G3
  logic [LANES-1:0]                          sel_valid_q;
  logic [CHANNELS-1:0][1:0][1:0][1:0]        macro_sel_q;
  logic [LANES-1:0][1:0][2*PIXELS-1:0]       pixel_sel_q;
  logic [LANES-1:0][1:0][CHANNELS-1:0]       channel_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sel_valid_q <= '0;
    else
      sel_valid_q <= rd_lane_valid_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int row_half = 0; row_half < 2; row_half++) begin
          for (int col_half = 0; col_half < 2; col_half++) begin
            macro_sel_q[k][parity][row_half][col_half] <= rd_row_q[k+4*row_half] & rd_col_q[parity+2*col_half];
          end
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 2*PIXELS; s++) begin
        pixel_sel_q[l][0][s] <= rd_lane_q[l].x0 == 4'(s);
        pixel_sel_q[l][1][s] <= rd_lane_q[l].x1 == 4'(s);
      end
      for (int k = 0; k < CHANNELS; k++) begin
        channel_sel_q[l][0][k] <= rd_lane_q[l].channel0 == 2'(k);
        channel_sel_q[l][1][k] <= rd_lane_q[l].channel1 == 2'(k);
      end
    end
  end

  // G4 is the slowest path of the block. The G3 data passes two, three and
  // two gate levels of one-hot AND-OR before the tap register.
  // G4 step 1: per row channel and word parity, one of four macros
  logic [CHANNELS-1:0][1:0][PIXELS-1:0][11:0] channel_pixels;

  always_comb begin
    channel_pixels = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int row_half = 0; row_half < 2; row_half++) begin
          for (int col_half = 0; col_half < 2; col_half++) begin
            for (int i = 0; i < PIXELS; i++) begin
              channel_pixels[k][parity][i] = channel_pixels[k][parity][i]
                | ({12{macro_sel_q[k][parity][row_half][col_half]}}
                   & rd_data[4*(k+4*row_half)+parity+2*col_half][16*i +: 12]);
            end
          end
        end
      end
    end
  end

  // G4 step 2: per lane column tap and channel, one of 16 pixels
  logic [LANES-1:0][1:0][CHANNELS-1:0][11:0] column_pixel;

  always_comb begin
    column_pixel = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 2; t++) begin
        for (int k = 0; k < CHANNELS; k++) begin
          for (int s = 0; s < 2*PIXELS; s++) begin
            column_pixel[l][t][k] = column_pixel[l][t][k]
              | ({12{pixel_sel_q[l][t][s]}} & channel_pixels[k][s/PIXELS][s%PIXELS]);
          end
        end
      end
    end
  end

  // G4 step 3: per tap, one of four channels
  logic [LANES-1:0][3:0][11:0] tap_d;

  always_comb begin
    tap_d = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int y = 0; y < 2; y++) begin
        for (int t = 0; t < 2; t++) begin
          for (int k = 0; k < CHANNELS; k++) begin
            tap_d[l][2*y+t] = tap_d[l][2*y+t]
              | ({12{channel_sel_q[l][y][k]}} & column_pixel[l][t][k]);
          end
        end
      end
    end
  end

  // tap registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      tap_valid <= '0;
    else
      tap_valid <= sel_valid_q;
  end

  // The G3 selects stay on the free-running clock, so the tap gates add no
  // insertion delay on the launch side of G4.
  logic [LANES-1:0] tap_clk;

  for (genvar l = 0; l < LANES; l++) begin : g_tap
    sfa_clock_gate u_gate (
      .clk     (clk),
      .enable  (sel_valid_q[l]),
      .scan_en (scan_en),
      .gclk    (tap_clk[l])
    );

    always_ff @(posedge tap_clk[l]) begin
      tap_q[l] <= tap_d[l];
    end
  end

  // nothing in flight and no row partly issued
  assign idle = ~(|issued_q | |done_q | |issue_take_q | |bc_lane_valid_q
                | |g2_lane_valid_q | |rd_lane_valid_q | |sel_valid_q | |tap_valid);

  // requests keep the tap geometry of the lanes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (req_valid[l] && req[l].view) begin
          assert (req[l].p0 < 6'(PLACES));
          assert (req[l].p1 == req[l].p0 || req[l].p1 == ((req[l].p0 == 6'(PLACES-1)) ? 6'd0 : req[l].p0 + 6'd1));
          assert (req[l].x0 < 11'(IMG_W));
          assert (req[l].x1 == req[l].x0 || req[l].x1 == req[l].x0 + 11'd1);
        end
      end
    end
  end

endmodule
