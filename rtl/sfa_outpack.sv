// Output packer: one FIFO per lane, gathering pixels 4k to 4k+3 of a row into
// output word k behind a skid buffer.
//
// Pixel u of a row comes from lane u mod LANES, so pixel i of a word is read
// from the lane in lane_q[i] at slot i div LANES of its FIFO, and the lane of
// each position moves on by four per word. The word flags are the tags of
// lane 0, which alone holds pixel 0 of a row. The port is driven from the
// output register and pix_out_ready only steers the output and skid
// registers, so the FIFOs pop on registered state alone.
module sfa_outpack
  import sfa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       px_valid,
  input  logic [LANES-1:0][15:0] px_data,
  input  out_tag_t [LANES-1:0]   px_tag,
  output logic                   pix_out_valid,
  input  logic                   pix_out_ready,
  output logic [63:0]            pix_out_data,
  output logic                   pix_out_sol,
  output logic                   pix_out_sof,
  output logic                   pix_out_ref,
  output logic                   out_room,
  output logic                   idle
);

  // A pixel issued by the gather reaches px_valid within 12 cycles, so once
  // out_room is seen high up to 13 more pixels per lane can still arrive. More
  // than four lanes outrun the port, and their FIFOs are deepened so that the
  // issue loop keeps the port busy.
  localparam int DEPTH = (LANES > 4) ? 32 : 16;
  localparam int DEPTH_W = $clog2(DEPTH);
  localparam int IN_FLIGHT = 13;
  localparam int ROOM_LIMIT = DEPTH - IN_FLIGHT;
  localparam int SLOTS = (4 + LANES - 1) / LANES;
  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int WORDS = IMG_W / 4;
  localparam bit FIXED_LANES = (4 % LANES) == 0;
  localparam bit ROW_RESTART = (IMG_W % LANES) != 0;

  // four lanes on, for two to six lanes
  function automatic logic [LANE_W-1:0] next_lane(input logic [LANE_W-1:0] lane);
    logic [3:0] value;
    value = 4'(lane) + 4'd4;
    if (value >= 4'(2 * LANES)) begin
      value -= 4'(2 * LANES);
    end else if (value >= 4'(LANES)) begin
      value -= 4'(LANES);
    end
    return LANE_W'(value);
  endfunction

  // lane FIFOs
  logic [15:0]            data_q [LANES][DEPTH];
  out_tag_t               tag_q [DEPTH];
  logic [DEPTH_W-1:0]     wr_q [LANES];
  logic [DEPTH_W-1:0]     rd_q [LANES];
  logic [DEPTH_W:0]       fill_q [LANES];
  logic [15:0]            peek [LANES][SLOTS];
  logic [SLOTS-1:0]       available [LANES];
  logic [2:0]             pop_count [LANES];
  logic [LANES-1:0]       room;
  logic                   room_q;

  // word assembly
  logic [LANE_W-1:0]      lane_of [4];
  logic                   word_ready;
  logic                   take;
  logic [63:0]            word_data;
  out_tag_t               word_tag;

  // output and skid registers
  logic                   out_valid_q;
  logic [63:0]            out_data_q;
  out_tag_t               out_tag_q;
  logic                   skid_valid_q;
  logic [63:0]            skid_data_q;
  out_tag_t               skid_tag_q;

  for (genvar l = 0; l < LANES; l++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (px_valid[l]) begin
        data_q[l][wr_q[l]] <= px_data[l];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_q[l] <= '0;
        rd_q[l] <= '0;
        fill_q[l] <= '0;
      end else begin
        wr_q[l] <= wr_q[l] + DEPTH_W'(px_valid[l]);
        rd_q[l] <= rd_q[l] + DEPTH_W'(pop_count[l]);
        fill_q[l] <= fill_q[l] + (DEPTH_W + 1)'(px_valid[l]) - (DEPTH_W + 1)'(pop_count[l]);
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign peek[l][s] = data_q[l][rd_q[l] + DEPTH_W'(s)];
      assign available[l][s] = (fill_q[l] > (DEPTH_W + 1)'(s));
    end

    // This cycle's pops are left out, which only makes the flag cautious.
    assign room[l] = (fill_q[l] + (DEPTH_W + 1)'(px_valid[l])) <= (DEPTH_W + 1)'(ROOM_LIMIT);
  end

  always_ff @(posedge clk) begin
    if (px_valid[0]) begin
      tag_q[wr_q[0]] <= px_tag[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_q <= 1'b0;
    end else begin
      room_q <= &room;
    end
  end

  assign out_room = room_q;

  // lane of each word position
  if (FIXED_LANES) begin : g_fixed_lanes
    for (genvar i = 0; i < 4; i++) begin : g_position
      assign lane_of[i] = LANE_W'(i % LANES);
    end
  end else begin : g_moving_lanes
    logic [LANE_W-1:0] lane_q [4];
    logic              row_end;

    if (ROW_RESTART) begin : g_row_count
      logic [$clog2(WORDS)-1:0] word_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          word_q <= '0;
        end else if (take) begin
          word_q <= row_end ? '0 : word_q + 1'b1;
        end
      end

      assign row_end = (word_q == $clog2(WORDS)'(WORDS - 1));
    end else begin : g_no_row_count
      assign row_end = 1'b0;
    end

    for (genvar i = 0; i < 4; i++) begin : g_position
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_q[i] <= LANE_W'(i % LANES);
        end else if (take) begin
          lane_q[i] <= row_end ? LANE_W'(i % LANES) : next_lane(lane_q[i]);
        end
      end

      assign lane_of[i] = lane_q[i];
    end
  end

  // word assembly
  always_comb begin
    word_ready = 1'b1;
    for (int i = 0; i < 4; i++) begin
      word_ready &= available[lane_of[i]][i / LANES];
      word_data[16*i +: 16] = peek[lane_of[i]][i / LANES];
    end
    word_tag = (lane_of[0] == '0) ? tag_q[rd_q[0]] : '0;
  end

  assign take = word_ready && !skid_valid_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop_count[l] = '0;
      for (int i = 0; i < 4; i++) begin
        pop_count[l] += 3'(take && (lane_of[i] == LANE_W'(l)));
      end
    end
  end

  // output and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!out_valid_q || pix_out_ready) begin
      out_valid_q <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  // The flags are control outputs, so they are reset and read zero while no
  // word is offered; the data needs neither.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_tag_q <= '0;
    end else if (!out_valid_q || pix_out_ready) begin
      out_tag_q <= skid_valid_q ? skid_tag_q : (take ? word_tag : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid_q || pix_out_ready) begin
      out_data_q <= skid_valid_q ? skid_data_q : word_data;
    end
    if (take && out_valid_q && !pix_out_ready) begin
      skid_data_q <= word_data;
      skid_tag_q <= word_tag;
    end
  end

  assign pix_out_valid = out_valid_q;
  assign pix_out_data = out_data_q;
  assign pix_out_sol = out_tag_q.sol;
  assign pix_out_sof = out_tag_q.sof;
  assign pix_out_ref = out_tag_q.ref_frame;

  always_comb begin
    idle = !out_valid_q && !skid_valid_q;
    for (int l = 0; l < LANES; l++) begin
      idle &= (fill_q[l] == '0);
    end
  end

  // overflow check
  for (genvar l = 0; l < LANES; l++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(px_valid[l] && (fill_q[l] == (DEPTH_W + 1)'(DEPTH)) && (pop_count[l] == '0)))
          else $error("lane %0d output FIFO overflow", l);
      end
    end
  end

endmodule
