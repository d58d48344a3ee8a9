// Mutant 25, queue side: the full flag rises only in the cycle after a push
module homography_full_check
  import sfa_pkg::*;
(
  input logic clk
);

  // Inputs change only at the clock edge, so the free values are registered.
  typedef struct packed {
    logic        rst_n;
    logic        sfq_push;
    sf_entry_t   sfq_entry;
    logic        rt_push;
    logic [47:0] rt_time;
    logic        rt_first;
    logic        hom_take;
  } inputs_t;

  (* anyseq *) inputs_t free_inputs;
  inputs_t in_q;

  always_ff @(posedge clk) begin
    in_q <= free_inputs;
  end

  logic     sfq_full;
  logic     sfq_empty;
  logic     rt_full;
  logic     hom_valid;
  row_hom_t hom;

  sfa_homography dut (
    .clk       (clk),
    .rst_n     (in_q.rst_n),
    .scan_en   (1'b0),
    .sfq_push  (in_q.sfq_push),
    .sfq_entry (in_q.sfq_entry),
    .sfq_full  (sfq_full),
    .sfq_empty (sfq_empty),
    .rt_push   (in_q.rt_push),
    .rt_time   (in_q.rt_time),
    .rt_first  (in_q.rt_first),
    .rt_full   (rt_full),
    .hom_valid (hom_valid),
    .hom       (hom),
    .hom_take  (in_q.hom_take)
  );

  logic started = 1'b0;
  logic last_push;
  logic last_full;
  logic last_reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_push <= in_q.sfq_push;
    last_full <= sfq_full;
    last_reset <= !in_q.rst_n;
  end

  always_comb begin
    if (!started) begin
      assume (!in_q.rst_n);
    end
    if (started) begin
      assert (!(last_reset && sfq_full));
      assert (!(sfq_full && !last_full && !last_push));
    end
  end

endmodule
