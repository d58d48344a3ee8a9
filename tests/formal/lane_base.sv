// Mutant 92: lane 0's place stage sees the same base with or without the mutant's loads
module lane_base_check
  import sfa_pkg::*;
(
  input logic clk
);

  // Inputs change only at the clock edge, so the free values are registered.
  typedef struct packed {
    logic             rst_n;
    logic             row_start;
    row_param_t       row_param;
    logic             req_pop;
    logic             tap_valid;
    logic [3:0][11:0] tap_q;
  } inputs_t;

  (* anyseq *) inputs_t free_inputs;
  inputs_t in_q;

  always_ff @(posedge clk) begin
    in_q <= free_inputs;
  end

  logic       ready;
  logic       req_valid;
  tap_req_t   req;
  logic       px_valid;
  logic [15:0] px_data;
  out_tag_t   px_tag;
  logic       idle;

  sfa_lane #(
    .LANES (4),
    .LANE  (0)
  ) dut (
    .clk       (clk),
    .rst_n     (in_q.rst_n),
    .scan_en   (1'b0),
    .row_start (in_q.row_start),
    .row_param (in_q.row_param),
    .ready     (ready),
    .req_valid (req_valid),
    .req       (req),
    .req_pop   (in_q.req_pop),
    .tap_valid (in_q.tap_valid),
    .tap_q     (in_q.tap_q),
    .px_valid  (px_valid),
    .px_data   (px_data),
    .px_tag    (px_tag),
    .idle      (idle)
  );

  logic       started = 1'b0;
  logic       last_reset;
  logic [5:0] last_base;
  logic       last_idle;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_reset <= !in_q.rst_n;
    last_base <= in_q.row_param.base;
    last_idle <= idle;
  end

  // The base as the RTL loads it (at the row start) and as the mutant does
  // (in every other cycle), each as it stood one cycle back.
  logic [5:0] start_base;
  logic [5:0] other_base;
  logic [5:0] start_base_before;
  logic [5:0] other_base_before;

  always_ff @(posedge clk) begin
    if (in_q.row_start) begin
      start_base <= in_q.row_param.base;
    end else begin
      other_base <= in_q.row_param.base;
    end
    start_base_before <= start_base;
    other_base_before <= other_base;
  end

  // inputs: the sequencer starts a row only on ready, not out of a reset,
  // in the window the buffer allows and with the base of the cycle before,
  // and moves the base only while the lanes are ready; the gather pops only
  // a valid request
  always_comb begin
    if (!started) begin
      assume (!in_q.rst_n);
    end
    assume (!(in_q.row_start && !ready));
    assume (!(in_q.row_start && ((in_q.row_param.yhi < in_q.row_param.ylo)
              || (in_q.row_param.yhi - in_q.row_param.ylo > 10'(ROWS_BEHIND + ROWS_AHEAD)))));
    assume (!(in_q.req_pop && !req_valid));
    if (started && last_reset) begin
      assume (!in_q.row_start);
    end
    if (started && !last_reset) begin
      assume (!(in_q.row_start && in_q.row_param.base != last_base));
      assume (!(in_q.row_param.base != last_base && !ready));
    end
  end

  always_comb begin
    if (started && in_q.rst_n && !last_reset) begin
      assert (!(dut.valid_q[7] && other_base_before != start_base_before));

      // induction: a ready lane has no pixel to issue or in the pipeline, and
      // the issue count covers the pipeline, the store and the head
      assert (!(ready && (dut.active_q || dut.valid_q != '0)));
      assert (!(!ready && other_base != start_base));
      assert (dut.count_q <= 4'd12 && (dut.full_q || dut.count_q <= 4'd11));
      assert (32'(dut.count_q) == $countones(dut.valid_q) + 32'(dut.store_fill_q) + 32'(dut.head_valid_q));

      // an idle lane has no request, in this cycle and the next
      assert (!(idle && req_valid));
      assert (!(last_idle && req_valid));
    end
  end

endmodule
