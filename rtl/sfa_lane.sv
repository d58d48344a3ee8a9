// One lane: homography map, reciprocal, divide, tap address and bilinear
// interpolation for the output columns u = LANES * k + LANE of a row.
//
// The front end steps the W accumulator once per issued pixel and runs a
// seven-stage pipeline (seed, Newton-Raphson, divide, view check and place)
// into a request queue whose head is a register. The X and Y accumulators step
// as a pixel enters the divide, so the sources never travel down the pipeline.
// Issue stops on a registered count of queued and in-flight pixels, so the
// pipeline itself never stalls. Popped requests leave their weights in a
// second FIFO, and each tap return pops it into a five-stage interpolator.
// Every product is cut into slices of at most four multiplier bits, which are
// registered and added in the following stage.
module sfa_lane
  import sfa_pkg::*;
#(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             row_start,
  input  row_param_t       row_param,
  output logic             ready,
  output logic             req_valid,
  output tap_req_t         req,
  input  logic             req_pop,
  input  logic             tap_valid,
  input  logic [3:0][11:0] tap_q,
  output logic             px_valid,
  output logic [15:0]      px_data,
  output out_tag_t         px_tag,
  output logic             idle
);

  localparam int PIXELS = (IMG_W - LANE + LANES - 1) / LANES;
  localparam int PIXEL_W = $clog2(PIXELS);
  localparam int QUEUE_DEPTH = 12;
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;
  localparam int STORE_W = $clog2(STORE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int WEIGHT_DEPTH = 16;
  localparam int WEIGHT_W = $clog2(WEIGHT_DEPTH);
  localparam logic [20:0] X_LIMIT = 21'((IMG_W - 1) * 256);

  // reciprocal seeds
  typedef logic [127:0][16:0] seed_table_t;

  function automatic seed_table_t seed_table();
    seed_table_t entries;
    for (int n = 0; n < 128; n++) begin
      entries[n] = 17'((2 ** 26 / (257 + 2 * n) + 1) / 2);
    end
    return entries;
  endfunction

  localparam seed_table_t SEED = seed_table();

  function automatic logic [5:0] wrap_place(input logic [6:0] value);
    return (value >= 7'(PLACES)) ? 6'(value - 7'(PLACES)) : value[5:0];
  endfunction

  // Reduce a value below 1024 modulo 48 as 16 * (value div 16 mod 3) plus the
  // low nibble, with the mod 3 taken from the alternating weights of the bits.
  function automatic logic [5:0] mod_places(input logic [9:0] value);
    logic [3:0] digits;
    logic [1:0] residue;
    digits = 4'(value[4]) + 4'(value[6]) + 4'(value[8])
           + 4'({value[5], 1'b0}) + 4'({value[7], 1'b0}) + 4'({value[9], 1'b0});
    residue = 2'(digits % 4'd3);
    return {residue, value[3:0]};
  endfunction

  typedef struct packed {
    logic        view;
    logic [10:0] x0;
    logic [5:0]  p0;
    logic        next_row;
    logic        last;
    logic [7:0]  ax;
    logic [7:0]  ay;
    out_tag_t    tag;
  } queue_entry_t;

  typedef struct packed {
    tap_req_t   req;
    logic [7:0] ax;
    logic [7:0] ay;
    out_tag_t   tag;
  } head_entry_t;

  typedef struct packed {
    logic       view;
    logic [7:0] ax;
    logic [7:0] ay;
    out_tag_t   tag;
  } weight_entry_t;

  function automatic head_entry_t expand(input queue_entry_t entry);
    head_entry_t head;
    head.req.view = entry.view;
    head.req.x0 = entry.x0;
    head.req.x1 = (entry.x0 == 11'(IMG_W - 1)) ? entry.x0 : entry.x0 + 11'd1;
    head.req.p0 = entry.p0;
    head.req.p1 = entry.next_row ? wrap_place(7'(entry.p0) + 7'd1) : entry.p0;
    head.req.last = entry.last;
    head.ax = entry.ax;
    head.ay = entry.ay;
    head.tag = entry.tag;
    return head;
  endfunction

  // row registers
  logic                      ready_q;
  logic                      active_q;
  logic [PIXEL_W-1:0]        pixel_q;
  logic                      first_q;
  logic                      ref_frame_q;
  logic [9:0]                ylo_q;
  logic [5:0]                base_q;
  logic [5:0]                span_q;
  logic [5:0]                place_q;
  logic signed [34:0]        step_x_q;
  logic signed [34:0]        step_y_q;
  logic signed [34:0]        step_w_q;
  logic signed [44:0]        x_q;
  logic signed [44:0]        y_q;
  logic signed [41:0]        w_q;

  logic                      row_clk;
  logic                      w_clk;
  logic                      xy_clk;

  logic signed [44:0]        x_origin;
  logic signed [44:0]        y_origin;
  logic signed [41:0]        w_origin;
  logic signed [34:0]        h00_wide;
  logic signed [34:0]        h10_wide;
  logic signed [34:0]        h20_wide;

  // issue control
  logic                      issue;
  logic                      issue_last;
  logic [COUNT_W-1:0]        count_q;
  logic                      full_q;

  // front-end pipeline, stages 1 to 7
  logic [7:1]                valid_q;
  logic [7:1]                last_q;
  logic [7:1]                sol_q;
  logic [7:1]                view_q;
  logic [6:1]                shift_q;
  logic [17:0]               s1_m_q;
  logic [16:0]               s1_r0_q;
  logic [16:0]               s2_r0_q;
  logic [16:0]               s3_r0_q;
  logic [16:0]               s4_r0_q;
  logic [20:0]               s2_part0_q;
  logic [20:0]               s2_part1_q;
  logic [19:0]               s2_part2_q;
  logic [15:0]               s2_part3_q;
  logic [11:0]               s2_part4_q;
  logic signed [10:0]        s3_deviation_q;
  logic [20:0]               s4_part0_q;
  logic [20:0]               s4_part1_q;
  logic signed [19:0]        s4_part2_q;
  logic [15:0]               s5_r1_q;
  logic [3:0][27:0]          s6_x_part_q;
  logic [3:0][27:0]          s6_y_part_q;
  logic [23:0]               s6_x_top_q;
  logic signed [24:0]        s6_y_top_q;
  logic [20:0]               s7_x_q;
  logic signed [21:0]        s7_dy_q;
  logic                      s1_clk;
  logic                      s2_clk;
  logic                      s3_clk;
  logic                      s4_clk;
  logic                      s5_clk;
  logic                      s6_clk;
  logic                      s7_clk;

  logic                      w_inview;
  logic [17:0]               mantissa;
  logic [27:0]               seed_product;
  logic signed [35:0]        refined;
  logic                      source_inrange;
  logic [12:0]               ylo_scaled;
  logic [40:0]               x_sum;
  logic signed [41:0]        y_sum;
  logic                      x_inview;
  logic                      y_inview;
  logic [10:0]               x0;
  logic [5:0]                row_offset;
  logic [5:0]                p0;
  logic [5:0]                p0_next;
  queue_entry_t              push_entry;
  head_entry_t               push_head;

  // request queue
  // Each entry of the store and the weight FIFO loads on a gated clock of its
  // own, which Verilator takes for multiple drivers.
  // verilator lint_off MULTIDRIVEN
  queue_entry_t [STORE_DEPTH-1:0] store_q;
  // verilator lint_on MULTIDRIVEN
  logic [STORE_W-1:0]        store_wr_q;
  logic [STORE_W-1:0]        store_rd_q;
  logic [COUNT_W-1:0]        store_fill_q;
  head_entry_t               head_q;
  logic                      head_valid_q;
  logic                      head_free;
  logic                      store_empty;
  logic                      store_push;
  logic [STORE_DEPTH-1:0]    store_clk;
  logic                      head_clk;

  // weight FIFO
  // verilator lint_off MULTIDRIVEN
  weight_entry_t [WEIGHT_DEPTH-1:0] weight_q;
  // verilator lint_on MULTIDRIVEN
  logic [WEIGHT_W-1:0]       weight_wr_q;
  logic [WEIGHT_W-1:0]       weight_rd_q;
  logic [WEIGHT_W:0]         weight_fill_q;
  weight_entry_t             weight_head;
  logic [WEIGHT_DEPTH-1:0]   weight_clk;

  // interpolator, stages 1 to 5
  logic [5:1]                tap_stage_q;
  logic [4:1]                i_view_q;
  logic [4:1]                i_sat_q;
  out_tag_t [4:1]            i_tag_q;
  logic [7:0]                i1_ax_q;
  logic [7:0]                i1_ay_q;
  logic [11:0]               i1_q00_q;
  logic signed [12:0]        i1_dx_q;
  logic signed [12:0]        i1_dy_q;
  logic signed [13:0]        i1_cross_q;
  logic [7:0]                i2_ay_q;
  logic [11:0]               i2_q00_q;
  logic signed [12:0]        i2_dy_q;
  logic signed [16:0]        i2_dx_low_q;
  logic signed [16:0]        i2_dx_high_q;
  logic signed [17:0]        i2_cross_low_q;
  logic signed [17:0]        i2_cross_high_q;
  logic [7:0]                i3_ay_q;
  logic [19:0]               i3_h0_q;
  logic signed [20:0]        i3_dh_q;
  logic [19:0]               i4_h0_q;
  logic signed [24:0]        i4_low_q;
  logic signed [24:0]        i4_high_q;
  logic [15:0]               px_data_q;
  out_tag_t                  px_tag_q;
  logic                      i1_clk;
  logic                      i2_clk;
  logic                      i3_clk;
  logic                      i4_clk;
  logic                      i5_clk;

  logic                      tap_sat;
  logic signed [21:0]        h0_sum;
  logic signed [21:0]        dh_sum;
  logic signed [29:0]        s_sum;

  // row start
  assign x_origin = 45'(signed'({row_param.hom.xs, 11'd0})) + 45'(signed'(row_param.hom.h00)) * LANE;
  assign y_origin = 45'(signed'({row_param.hom.ys, 11'd0})) + 45'(signed'(row_param.hom.h10)) * LANE;
  assign w_origin = 42'(signed'(row_param.hom.ws)) + 42'(signed'(row_param.hom.h20)) * LANE;
  assign h00_wide = 35'(signed'(row_param.hom.h00));
  assign h10_wide = 35'(signed'(row_param.hom.h10));
  assign h20_wide = 35'(signed'(row_param.hom.h20));

  sfa_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (row_start),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    first_q <= row_param.hom.first;
    ref_frame_q <= row_param.hom.ref_frame;
    ylo_q <= row_param.ylo;
    base_q <= row_param.base;
    span_q <= 6'(row_param.yhi - row_param.ylo);
    step_x_q <= h00_wide * LANES;
    step_y_q <= h10_wide * LANES;
    step_w_q <= h20_wide * LANES;
  end

  // accumulators
  sfa_clock_gate u_w_gate (
    .clk     (clk),
    .enable  (row_start || issue),
    .scan_en (scan_en),
    .gclk    (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (row_start) begin
      w_q <= w_origin;
    end else begin
      w_q <= w_q + 42'(step_w_q);
    end
  end

  sfa_clock_gate u_xy_gate (
    .clk     (clk),
    .enable  (row_start || valid_q[5]),
    .scan_en (scan_en),
    .gclk    (xy_clk)
  );

  always_ff @(posedge xy_clk) begin
    if (row_start) begin
      x_q <= x_origin;
      y_q <= y_origin;
    end else begin
      x_q <= x_q + 45'(step_x_q);
      y_q <= y_q + 45'(step_y_q);
    end
  end

  // issue
  assign issue = active_q && !full_q;
  assign issue_last = (pixel_q == PIXEL_W'(PIXELS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pixel_q <= '0;
    end else if (row_start) begin
      active_q <= 1'b1;
      pixel_q <= '0;
    end else if (issue) begin
      active_q <= !issue_last;
      pixel_q <= pixel_q + 1'b1;
    end
  end

  // The full flag ignores this cycle's pop, which keeps req_pop off its path
  // and costs at most one issue slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      full_q <= 1'b0;
    end else begin
      count_q <= count_q + COUNT_W'(issue) - COUNT_W'(req_pop);
      full_q <= (count_q + COUNT_W'(issue)) >= COUNT_W'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else if (row_start) begin
      ready_q <= 1'b0;
    end else if (valid_q[7] && last_q[7]) begin
      ready_q <= 1'b1;
    end
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[6:1], issue};
    end
  end

  // S1: W view, normalisation, seed
  assign w_inview = (w_q[41:31] == '0) && (w_q[30:29] != 2'b00);
  assign mantissa = w_q[30] ? w_q[30:13] : w_q[29:12];

  sfa_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    last_q[1] <= issue_last;
    sol_q[1] <= (pixel_q == '0);
    shift_q[1] <= !w_q[30];
    view_q[1] <= w_inview;
    s1_m_q <= mantissa;
    s1_r0_q <= SEED[mantissa[16:10]];
  end

  // S2: m * r0 in five slices, each cut to the bits that reach p[10:0]
  sfa_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (valid_q[1]),
    .scan_en (scan_en),
    .gclk    (s2_clk)
  );

  // The place of row ylo loads with every pixel. Base and ylo hold from the
  // row start until the row's last pixel has left S7.
  always_ff @(posedge s2_clk) begin
    last_q[2] <= last_q[1];
    sol_q[2] <= sol_q[1];
    shift_q[2] <= shift_q[1];
    view_q[2] <= view_q[1];
    place_q <= mod_places(10'(base_q) + ylo_q);
    s2_r0_q <= s1_r0_q;
    s2_part0_q <= s1_m_q[3:0] * s1_r0_q;
    s2_part1_q <= s1_m_q[7:4] * s1_r0_q;
    s2_part2_q <= 20'(s1_m_q[11:8] * s1_r0_q);
    s2_part3_q <= 16'(s1_m_q[15:12] * s1_r0_q);
    s2_part4_q <= 12'(s1_m_q[17:16] * s1_r0_q);
  end

  // S3: p = m * r0 >> 17 lies within 2^17 +- 510, so its low 11 bits, read as
  // signed, are p - 2^17 and the Newton-Raphson factor is t = 2^17 - that.
  assign seed_product = 28'(s2_part0_q) + 28'({s2_part1_q, 4'd0}) + 28'({s2_part2_q, 8'd0})
                      + 28'({s2_part3_q, 12'd0}) + {s2_part4_q, 16'd0};

  sfa_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (valid_q[2]),
    .scan_en (scan_en),
    .gclk    (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    last_q[3] <= last_q[2];
    sol_q[3] <= sol_q[2];
    shift_q[3] <= shift_q[2];
    view_q[3] <= view_q[2];
    s3_r0_q <= s2_r0_q;
    s3_deviation_q <= signed'(seed_product[27:17]);
  end

  // S4: r0 * (p - 2^17) in three slices
  sfa_clock_gate u_s4_gate (
    .clk     (clk),
    .enable  (valid_q[3]),
    .scan_en (scan_en),
    .gclk    (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    last_q[4] <= last_q[3];
    sol_q[4] <= sol_q[3];
    shift_q[4] <= shift_q[3];
    view_q[4] <= view_q[3];
    s4_r0_q <= s3_r0_q;
    s4_part0_q <= s3_r0_q * s3_deviation_q[3:0];
    s4_part1_q <= s3_r0_q * s3_deviation_q[7:4];
    s4_part2_q <= signed'({1'b0, s3_r0_q}) * signed'(s3_deviation_q[10:8]);
  end

  // S5: r1 = r0 * t >> 17, of which bit 16 is always set and not kept
  assign refined = signed'({2'b0, s4_r0_q, 17'd0}) - 36'(s4_part0_q) - 36'({s4_part1_q, 4'd0})
                 - 36'(signed'({s4_part2_q, 8'd0}));

  sfa_clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (valid_q[4]),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    last_q[5] <= last_q[4];
    sol_q[5] <= sol_q[4];
    shift_q[5] <= shift_q[4];
    view_q[5] <= view_q[4];
    s5_r1_q <= refined[32:17];
  end

  // S6: (X >>> 16) * r1 and (Y >>> 16) * r1 in five slices each. r1 lies in
  // [2^16, 2^17) for every mantissa, so its top slice is the source itself,
  // and ylo * 256 shifted up by 21 - e is taken off the top slice of Y. A
  // source outside [0, 2^24) lands outside [0, 2^19) and so out of view, which
  // lets the products take 24 bits.
  assign source_inrange = (x_q[44:40] == '0) && (y_q[44:40] == '0);
  assign ylo_scaled = shift_q[5] ? 13'({ylo_q, 2'd0}) : {ylo_q, 3'd0};

  sfa_clock_gate u_s6_gate (
    .clk     (clk),
    .enable  (valid_q[5]),
    .scan_en (scan_en),
    .gclk    (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    last_q[6] <= last_q[5];
    sol_q[6] <= sol_q[5];
    shift_q[6] <= shift_q[5];
    view_q[6] <= view_q[5] && source_inrange;
    for (int n = 0; n < 4; n++) begin
      s6_x_part_q[n] <= x_q[39:16] * s5_r1_q[4*n +: 4];
      s6_y_part_q[n] <= y_q[39:16] * s5_r1_q[4*n +: 4];
    end
    s6_x_top_q <= x_q[39:16];
    s6_y_top_q <= signed'(25'(y_q[39:16])) - signed'(25'({ylo_scaled, 10'd0}));
  end

  // S7: x and y - ylo * 256
  assign x_sum = 41'(s6_x_part_q[0]) + 41'({s6_x_part_q[1], 4'd0}) + 41'({s6_x_part_q[2], 8'd0})
               + 41'({s6_x_part_q[3], 12'd0}) + 41'({s6_x_top_q, 16'd0});
  assign y_sum = 42'(s6_y_part_q[0]) + 42'({s6_y_part_q[1], 4'd0}) + 42'({s6_y_part_q[2], 8'd0})
               + 42'({s6_y_part_q[3], 12'd0}) + 42'(signed'({s6_y_top_q, 16'd0}));

  sfa_clock_gate u_s7_gate (
    .clk     (clk),
    .enable  (valid_q[6]),
    .scan_en (scan_en),
    .gclk    (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    last_q[7] <= last_q[6];
    sol_q[7] <= sol_q[6];
    view_q[7] <= view_q[6];
    s7_x_q <= shift_q[6] ? x_sum[40:20] : 21'(x_sum[40:21]);
    s7_dy_q <= shift_q[6] ? y_sum[41:20] : {y_sum[41], y_sum[41:21]};
  end

  // S8: view check, tap column and place, into the queue
  assign x_inview = (s7_x_q <= X_LIMIT);
  assign y_inview = !s7_dy_q[21] && (s7_dy_q[20:0] <= 21'({span_q, 8'd0}));
  assign x0 = s7_x_q[18:8];
  assign row_offset = s7_dy_q[13:8];
  assign p0 = wrap_place(7'(place_q) + 7'(row_offset));
  assign p0_next = wrap_place(7'(place_q) + 7'(row_offset) + 7'd1);

  always_comb begin
    push_entry.view = view_q[7] && x_inview && y_inview;
    push_entry.x0 = x0;
    push_entry.p0 = p0;
    push_entry.next_row = (row_offset != span_q);
    push_entry.last = last_q[7];
    push_entry.ax = s7_x_q[7:0];
    push_entry.ay = s7_dy_q[7:0];
    push_entry.tag.sol = sol_q[7];
    push_entry.tag.sof = sol_q[7] && first_q;
    push_entry.tag.ref_frame = sol_q[7] && first_q && ref_frame_q;
  end

  // the same pixel as the head would hold it, for the bypass of an empty store
  always_comb begin
    push_head.req.view = push_entry.view;
    push_head.req.x0 = x0;
    push_head.req.x1 = (x0 == 11'(IMG_W - 1)) ? x0 : x0 + 11'd1;
    push_head.req.p0 = p0;
    push_head.req.p1 = push_entry.next_row ? p0_next : p0;
    push_head.req.last = push_entry.last;
    push_head.ax = push_entry.ax;
    push_head.ay = push_entry.ay;
    push_head.tag = push_entry.tag;
  end

  // request queue
  assign head_free = !head_valid_q || req_pop;
  assign store_empty = (store_fill_q == '0);
  assign store_push = valid_q[7] && !(head_free && store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      store_wr_q <= '0;
      store_rd_q <= '0;
      store_fill_q <= '0;
    end else begin
      if (head_free) begin
        head_valid_q <= !store_empty || valid_q[7];
      end
      if (store_push) begin
        store_wr_q <= (store_wr_q == STORE_W'(STORE_DEPTH - 1)) ? '0 : store_wr_q + 1'b1;
      end
      if (head_free && !store_empty) begin
        store_rd_q <= (store_rd_q == STORE_W'(STORE_DEPTH - 1)) ? '0 : store_rd_q + 1'b1;
      end
      store_fill_q <= store_fill_q + COUNT_W'(store_push) - COUNT_W'(head_free && !store_empty);
    end
  end

  // Every new pixel is written at the write pointer, which only moves when the
  // head did not take it, so req_pop steers no data enable. The store keeps
  // x0, p0 and one bit for p1, and x1 and p1 are rebuilt as the head loads.
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_store
    sfa_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid_q[7] && (store_wr_q == STORE_W'(i))),
      .scan_en (scan_en),
      .gclk    (store_clk[i])
    );

    always_ff @(posedge store_clk[i]) begin
      store_q[i] <= push_entry;
    end
  end

  // The head gate stays open while a pop or a new pixel can come. req_pop
  // arrives late, so head_free keeps its multiplexer behind the gate.
  sfa_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_valid_q || valid_q[7] || !store_empty),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_free) begin
      head_q <= store_empty ? push_head : expand(store_q[store_rd_q]);
    end
  end

  assign req_valid = head_valid_q;
  assign req = head_q.req;
  assign ready = ready_q;

  // weight FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_wr_q <= '0;
      weight_rd_q <= '0;
      weight_fill_q <= '0;
    end else begin
      if (req_pop) begin
        weight_wr_q <= weight_wr_q + 1'b1;
      end
      if (tap_valid) begin
        weight_rd_q <= weight_rd_q + 1'b1;
      end
      weight_fill_q <= weight_fill_q + (WEIGHT_W + 1)'(req_pop) - (WEIGHT_W + 1)'(tap_valid);
    end
  end

  // A valid head is copied to the free slot in every cycle and kept by moving
  // the pointer on a pop. A full FIFO takes the copy only into the slot that a
  // tap frees in the same cycle.
  for (genvar i = 0; i < WEIGHT_DEPTH; i++) begin : g_weight
    sfa_clock_gate u_gate (
      .clk     (clk),
      .enable  (head_valid_q && (weight_wr_q == WEIGHT_W'(i)) && ((weight_fill_q != (WEIGHT_W + 1)'(WEIGHT_DEPTH)) || tap_valid)),
      .scan_en (scan_en),
      .gclk    (weight_clk[i])
    );

    always_ff @(posedge weight_clk[i]) begin
      weight_q[i] <= '{view: head_q.req.view, ax: head_q.ax, ay: head_q.ay, tag: head_q.tag};
    end
  end

  assign weight_head = weight_q[weight_rd_q];

  // interpolator flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_stage_q <= '0;
    end else begin
      tap_stage_q <= {tap_stage_q[4:1], tap_valid};
    end
  end

  // I1: tap differences and saturation
  assign tap_sat = (tap_q[0] == 12'hFFF)
                || ((weight_head.ax != 8'd0) && (tap_q[1] == 12'hFFF))
                || ((weight_head.ay != 8'd0) && (tap_q[2] == 12'hFFF))
                || ((weight_head.ax != 8'd0) && (weight_head.ay != 8'd0) && (tap_q[3] == 12'hFFF));

  sfa_clock_gate u_i1_gate (
    .clk     (clk),
    .enable  (tap_valid),
    .scan_en (scan_en),
    .gclk    (i1_clk)
  );

  always_ff @(posedge i1_clk) begin
    i_view_q[1] <= weight_head.view;
    i_sat_q[1] <= tap_sat;
    i_tag_q[1] <= weight_head.tag;
    i1_ax_q <= weight_head.ax;
    i1_ay_q <= weight_head.ay;
    i1_q00_q <= tap_q[0];
    i1_dx_q <= 13'(tap_q[1]) - 13'(tap_q[0]);
    i1_dy_q <= 13'(tap_q[2]) - 13'(tap_q[0]);
    i1_cross_q <= 14'(tap_q[3]) - 14'(tap_q[2]) - 14'(tap_q[1]) + 14'(tap_q[0]);
  end

  // I2: (q01 - q00) * ax and the cross term * ax in two slices each
  sfa_clock_gate u_i2_gate (
    .clk     (clk),
    .enable  (tap_stage_q[1]),
    .scan_en (scan_en),
    .gclk    (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i_view_q[2] <= i_view_q[1];
    i_sat_q[2] <= i_sat_q[1];
    i_tag_q[2] <= i_tag_q[1];
    i2_ay_q <= i1_ay_q;
    i2_q00_q <= i1_q00_q;
    i2_dy_q <= i1_dy_q;
    i2_dx_low_q <= i1_dx_q * signed'({1'b0, i1_ax_q[3:0]});
    i2_dx_high_q <= i1_dx_q * signed'({1'b0, i1_ax_q[7:4]});
    i2_cross_low_q <= i1_cross_q * signed'({1'b0, i1_ax_q[3:0]});
    i2_cross_high_q <= i1_cross_q * signed'({1'b0, i1_ax_q[7:4]});
  end

  // I3: h0 and h1 - h0
  assign h0_sum = signed'(22'({i2_q00_q, 8'd0})) + 22'(i2_dx_low_q) + 22'(signed'({i2_dx_high_q, 4'd0}));
  assign dh_sum = 22'(signed'({i2_dy_q, 8'd0})) + 22'(i2_cross_low_q) + 22'(signed'({i2_cross_high_q, 4'd0}));

  sfa_clock_gate u_i3_gate (
    .clk     (clk),
    .enable  (tap_stage_q[2]),
    .scan_en (scan_en),
    .gclk    (i3_clk)
  );

  always_ff @(posedge i3_clk) begin
    i_view_q[3] <= i_view_q[2];
    i_sat_q[3] <= i_sat_q[2];
    i_tag_q[3] <= i_tag_q[2];
    i3_ay_q <= i2_ay_q;
    i3_h0_q <= h0_sum[19:0];
    i3_dh_q <= dh_sum[20:0];
  end

  // I4: (h1 - h0) * ay in two slices
  sfa_clock_gate u_i4_gate (
    .clk     (clk),
    .enable  (tap_stage_q[3]),
    .scan_en (scan_en),
    .gclk    (i4_clk)
  );

  always_ff @(posedge i4_clk) begin
    i_view_q[4] <= i_view_q[3];
    i_sat_q[4] <= i_sat_q[3];
    i_tag_q[4] <= i_tag_q[3];
    i4_h0_q <= i3_h0_q;
    i4_low_q <= i3_dh_q * signed'({1'b0, i3_ay_q[3:0]});
    i4_high_q <= i3_dh_q * signed'({1'b0, i3_ay_q[7:4]});
  end

  // I5: S + 8192, rounded value and flags
  assign s_sum = signed'(30'({i4_h0_q, 8'd0})) + 30'(i4_low_q) + 30'(signed'({i4_high_q, 4'd0})) + 30'sd8192;

  sfa_clock_gate u_i5_gate (
    .clk     (clk),
    .enable  (tap_stage_q[4]),
    .scan_en (scan_en),
    .gclk    (i5_clk)
  );

  always_ff @(posedge i5_clk) begin
    px_tag_q <= i_tag_q[4];
    px_data_q <= i_view_q[4] ? {1'b0, i_sat_q[4], s_sum[27:14]} : 16'h8000;
  end

  assign px_valid = tap_stage_q[5];
  assign px_data = px_data_q;
  assign px_tag = px_tag_q;

  assign idle = ready_q && (count_q == '0) && (weight_fill_q == '0) && (tap_stage_q == '0);

  // protocol checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(row_start && !ready_q))
        else $error("row_start while the lane is busy");
      assert (!(row_start && ((row_param.yhi < row_param.ylo) || (row_param.yhi - row_param.ylo > 10'(ROWS_BEHIND + ROWS_AHEAD)))))
        else $error("row window wider than the buffer allows");
      assert (!(req_pop && !head_valid_q))
        else $error("req_pop without a request");
      assert (!(tap_valid && (weight_fill_q == '0)))
        else $error("tap_valid without an issued request");
      assert (!(req_pop && !tap_valid && (weight_fill_q == (WEIGHT_W + 1)'(WEIGHT_DEPTH))))
        else $error("more than %0d requests outstanding", WEIGHT_DEPTH);
      assert (!(store_push && !(head_free && !store_empty) && (store_fill_q == COUNT_W'(STORE_DEPTH))))
        else $error("request queue overflow");
    end
  end

endmodule
