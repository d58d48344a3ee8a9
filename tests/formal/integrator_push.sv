// Mutant 25: the integrator never pushes into a full subframe queue
module integrator_push_check
  import sfa_pkg::*;
(
  input logic clk
);

  // Inputs change only at the clock edge, as outputs of registers and
  // ports do, so the free values are registered here.
  (* anyseq *) logic        rst_n_any;
  (* anyseq *) logic        gyro_valid_any;
  (* anyseq *) logic [95:0] gyro_data_any;
  (* anyseq *) logic        sof_valid_any;
  (* anyseq *) logic [47:0] sof_time_any;
  (* anyseq *) logic        sof_ref_any;
  (* anyseq *) cfg_t        cfg_rx_any;
  (* anyseq *) logic        sfq_full_any;

  logic        rst_n;
  logic        gyro_valid;
  logic [95:0] gyro_data;
  logic        sof_valid;
  logic [47:0] sof_time;
  logic        sof_ref;
  cfg_t        cfg_rx;
  logic        sfq_full;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_any;
    gyro_valid <= gyro_valid_any;
    gyro_data <= gyro_data_any;
    sof_valid <= sof_valid_any;
    sof_time <= sof_time_any;
    sof_ref <= sof_ref_any;
    cfg_rx <= cfg_rx_any;
    sfq_full <= sfq_full_any;
  end

  logic      gyro_ready;
  logic      sof_ready;
  logic      sfq_push;
  sf_entry_t sfq_entry;

  sfa_integrator dut (.*);

  // the integrator's state codes
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] PUSH = 2'd2;

  logic started = 1'b0;
  logic last_push;
  logic last_full;
  logic last_reset;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_push <= sfq_push;
    last_full <= sfq_full;
    last_reset <= !rst_n;
  end

  // inputs: the row buffer's start qualification and the queue's full flag
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!sof_valid || sof_ready);
    if (started && last_reset) begin
      assume (!sfq_full);
    end
    if (started && sfq_full && !last_full) begin
      assume (last_push);
    end
  end

  // The port check is empty on the RTL, where the push already holds off a
  // full queue, and it is exactly the invariant on the mutated copy.
  always_comb begin
    if (started && rst_n) begin
      assert (!(sfq_push && sfq_full));
      assert (!(dut.state_q == PUSH && sfq_full));

      // induction: a start waits with the queue not full until its push
      assert (!(dut.sof_pend_q && sfq_full));
      assert (!(dut.state_q == PUSH && !dut.sof_pend_q));
      assert (!(dut.job_sof_q && dut.state_q != IDLE && !dut.sof_pend_q));
      assert (!(sof_ready && (dut.state_q != IDLE || dut.sof_pend_q || sfq_full)));
    end
  end

endmodule
