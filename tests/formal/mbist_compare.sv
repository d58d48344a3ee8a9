// Mutant 3, BIST side: the compare takes G3 only three cycles after a BIST read
module mbist_compare_check
  import sfa_pkg::*;
(
  input logic clk
);

  // Inputs change only at the clock edge, so the free values are registered.
  typedef struct packed {
    logic                     rst_n;
    logic                     bist_start;
    logic                     core_idle;
    logic [MACROS-1:0][127:0] rd_data;
  } inputs_t;

  (* anyseq *) inputs_t free_inputs;
  inputs_t in_q;

  always_ff @(posedge clk) begin
    in_q <= free_inputs;
  end

  logic              bist_start_ack;
  logic              bist_start_accepted;
  logic              bist_active;
  logic [7:0]        bist_addr;
  logic              bist_we;
  logic              bist_ce;
  logic [127:0]      bist_wd;
  logic              bist_running;
  logic              bist_done;
  logic              bist_pass;
  logic [MACROS-1:0] bist_fail;

  sfa_mbist dut (
    .clk                 (clk),
    .rst_n               (in_q.rst_n),
    .scan_en             (1'b0),
    .bist_start          (in_q.bist_start),
    .bist_start_ack      (bist_start_ack),
    .bist_start_accepted (bist_start_accepted),
    .core_idle           (in_q.core_idle),
    .bist_active         (bist_active),
    .bist_addr           (bist_addr),
    .bist_we             (bist_we),
    .bist_ce             (bist_ce),
    .bist_wd             (bist_wd),
    .rd_data             (in_q.rd_data),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail)
  );

  // the banks' read under BIST, as the ports give it
  logic [2:0] read_history;
  logic [2:0] reset_history;
  logic [2:0] started = '0;
  logic       compare;
  logic       last_active;
  logic       last_core_idle;

  always_ff @(posedge clk) begin
    started <= {started[1:0], 1'b1};
    last_active <= bist_active;
    last_core_idle <= in_q.core_idle;
    read_history <= {read_history[1:0], bist_active && bist_ce && !bist_we};
    reset_history <= {reset_history[1:0], !in_q.rst_n};
  end

  // the results register takes the compare at the edge that ends this cycle
  assign compare = dut.check_q && (dut.running_q || in_q.bist_start) && in_q.rst_n && !dut.start_accept;

  always_comb begin
    if (!started[0]) begin
      assume (!in_q.rst_n);
    end
    if (started[2] && reset_history == '0) begin
      assert (!(compare && !read_history[2]));

      // a run starts only after a cycle with the core idle
      assert (!(bist_active && !last_active && !last_core_idle));

      // induction: the check flags follow the reads, and a finished run has
      // drained them
      assert (dut.read1_q == read_history[0]);
      assert (dut.read2_q == read_history[1]);
      assert (dut.check_q == read_history[2]);
      assert (!(!dut.running_q && (dut.issuing_q || dut.ce_q || dut.drain_q != '0)));
      assert (!(dut.issuing_q && dut.drain_q != '0));
    end
  end

endmodule
