// Release 1.1, the lost reset of a macro's local check copy (local_check_q).
// Beside the unit, this module keeps the registers that such a change would
// alter: a check copy that follows read2_q at every edge out of reset and
// takes any value at an edge in reset (so that a copy which follows read2_q
// there, or holds, is one case of it), the first-bit registers that it
// enables, and the failing bit read from them.
// Every other register of the unit is the same with or without the reset.
// The proof shows that this failing bit always equals the unit's own
// (diag_bit_q), so the change can never reach BIST_DIAG.
module mbist_diag_check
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
  logic [24:0]       bist_diag;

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
    .bist_fail           (bist_fail),
    .bist_diag           (bist_diag)
  );

  // the registers as they would be without the check copy's reset
  logic                   no_reset_check;
  logic [MACROS-1:0][6:0] no_reset_first_bit;
  logic [6:0]             no_reset_diag_bit;
  logic [MACROS-1:0][6:0] unit_first_bit;
  logic [MACROS-1:0]      unit_check;

  (* anyseq *) logic in_reset_value;

  always_ff @(posedge clk) begin
    no_reset_check <= in_q.rst_n ? dut.read2_q : in_reset_value;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign unit_first_bit[m] = dut.first_bit_q[m];
    assign unit_check[m] = dut.g_compare[m].local_check_q;

    always_ff @(posedge clk) begin
      if (no_reset_check & ~dut.fail_q[m]) begin
        no_reset_first_bit[m] <= dut.g_compare[m].pair_index[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!in_q.rst_n) begin
      no_reset_diag_bit <= '0;
    end else begin
      no_reset_diag_bit <= dut.diag_valid_q ? no_reset_first_bit[dut.diag_macro_q] : '0;
    end
  end

  logic [2:0] started = '0;
  logic       last_reset;

  always_ff @(posedge clk) begin
    started <= {started[1:0], 1'b1};
    last_reset <= !in_q.rst_n;
  end

  always_comb begin
    if (!started[0]) begin
      assume (!in_q.rst_n);
    end
    if (started[2]) begin
      // the claim: the failing bit in BIST_DIAG is the same without the reset
      assert (no_reset_diag_bit == dut.diag_bit_q);

      // induction: the copies agree except in the cycle after a reset edge, a
      // macro that has failed holds the same first bit in both, and the
      // captured macro has failed until the clear that follows a start; no
      // check is under way once a run has ended
      if (!dut.running_q) begin
        assert (!dut.issuing_q && dut.drain_q == '0);
        assert (!dut.ce_q && !dut.read1_q && !dut.read2_q && !dut.check_q);
      end
      if (dut.drain_q != '0) begin
        assert (!dut.issuing_q);
      end
      if (dut.drain_q[4:1] != '0) begin
        assert (!dut.ce_q);
      end
      if (dut.drain_q[4:2] != '0) begin
        assert (!dut.read1_q);
      end
      if (dut.drain_q[4:3] != '0) begin
        assert (!dut.read2_q);
      end
      if (dut.drain_q[4]) begin
        assert (!dut.check_q);
      end
      for (int m = 0; m < MACROS; m++) begin
        if (!last_reset) begin
          assert (unit_check[m] == no_reset_check);
        end
        if (dut.fail_q[m]) begin
          assert (no_reset_first_bit[m] == unit_first_bit[m]);
        end
      end
      if (dut.diag_valid_q) begin
        assert (dut.fail_q[dut.diag_macro_q] || dut.accepted_q);
        assert (no_reset_first_bit[dut.diag_macro_q] == unit_first_bit[dut.diag_macro_q]);
      end
    end
  end

endmodule
