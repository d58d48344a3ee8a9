// Unit testbench of the memory BIST controller
`timescale 1ps / 100fs

module tb;
  import sfa_pkg::*;

  localparam real CORE_HALF = 354.6;
  localparam int MAX_CYCLES = 5300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_start = 1'b0;
  logic core_idle = 1'b0;
  logic bist_start_ack;
  logic bist_start_accepted;
  logic bist_active;
  logic [7:0] bist_addr;
  logic bist_we;
  logic bist_ce;
  logic [127:0] bist_wd;
  logic [MACROS-1:0][127:0] rd_data;
  logic bist_running;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;

  always #(CORE_HALF) clk = ~clk;

  sfa_mbist dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .bist_start          (bist_start),
    .bist_start_ack      (bist_start_ack),
    .bist_start_accepted (bist_start_accepted),
    .core_idle           (core_idle),
    .bist_active         (bist_active),
    .bist_addr           (bist_addr),
    .bist_we             (bist_we),
    .bist_ce             (bist_ce),
    .bist_wd             (bist_wd),
    .rd_data             (rd_data),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail)
  );

  // injected fault
  logic fault_on = 1'b0;
  int fault_macro = 0;
  logic [7:0] fault_addr = '0;
  int fault_bit = 0;
  logic fault_value = 1'b0;

  // Behavioural bank slices: G2 register, macro with registered read, G3
  // register. The functional side of the G2 mux is held idle.
  for (genvar m = 0; m < MACROS; m++) begin : g_bank
    logic [7:0] g2_addr;
    logic g2_we;
    logic g2_ce;
    logic [127:0] g2_wd;
    logic [127:0] mem [256];
    logic [127:0] macro_rd;
    logic [127:0] stored;

    always_ff @(posedge clk) begin
      g2_addr <= bist_active ? bist_addr : 8'd0;
      g2_we <= bist_active & bist_we;
      g2_ce <= bist_active & bist_ce;
      g2_wd <= bist_wd;
    end

    always_comb begin
      stored = mem[g2_addr];
      if (fault_on && fault_macro == m && fault_addr == g2_addr) begin
        stored[fault_bit] = fault_value;
      end
    end

    always_ff @(posedge clk) begin
      if (g2_ce) begin
        if (g2_we) begin
          mem[g2_addr] <= g2_wd;
        end
        macro_rd <= stored;
      end
    end

    always_ff @(posedge clk) begin
      rd_data[m] <= macro_rd;
    end
  end

  // reference March C- sequence
  typedef struct packed {
    logic we;
    logic [7:0] addr;
    logic [127:0] data;
  } op_t;

  op_t expected_ops[$];

  function automatic logic [127:0] pattern(input logic checkerboard, input logic [7:0] addr, input logic value);
    logic [127:0] base;
    if (checkerboard) begin
      base = addr[0] ? {32{4'h5}} : {32{4'hA}};
    end else begin
      base = '0;
    end
    return base ^ {128{value}};
  endfunction

  task automatic build_sequence();
    // element: direction down, number of ops, op kinds and values
    int unsigned op_count [6] = '{1, 2, 2, 2, 2, 1};
    logic element_down [6] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0};
    logic first_write [6] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    logic first_value [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    expected_ops.delete();
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int step = 0; step < 256; step++) begin
          logic [7:0] addr;
          op_t op;
          addr = element_down[element] ? 8'(255 - step) : 8'(step);
          op.we = first_write[element];
          op.addr = addr;
          op.data = pattern(background[0], addr, first_value[element]);
          expected_ops.push_back(op);
          if (op_count[element] == 2) begin
            op.we = 1'b1;
            op.data = pattern(background[0], addr, ~first_value[element]);
            expected_ops.push_back(op);
          end
        end
      end
    end
  endtask

  int errors = 0;
  int op_index = 0;
  logic checking = 1'b0;

  task automatic fail_check(input string what);
    errors++;
    $error("%s", what);
  endtask

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // operation monitor against the reference sequence
  always @(posedge clk) begin
    #2;
    if (bist_ce && !bist_active) begin
      fail_check("bist_ce high while the controller does not own the macros");
    end
    if (checking && bist_ce) begin
      if (op_index >= expected_ops.size()) begin
        fail_check("more operations than March C- has");
      end else begin
        op_t want;
        want = expected_ops[op_index];
        if (bist_we !== want.we || bist_addr !== want.addr || (want.we && bist_wd !== want.data)) begin
          fail_check($sformatf("op %0d: got we=%b addr=%02x wd=%032x, expected we=%b addr=%02x wd=%032x",
                               op_index, bist_we, bist_addr, bist_wd, want.we, want.addr, want.data));
        end
        op_index++;
      end
    end
  end

  // Pulse bist_start for one cycle and return the answer and the edge count
  // from the accepting edge to the first edge that shows done.
  task automatic start_run(output logic accepted, output int cycles);
    bist_start = 1'b1;
    tick();
    bist_start = 1'b0;
    if (!bist_start_ack) begin
      fail_check("no bist_start_ack in the cycle after bist_start");
    end
    accepted = bist_start_accepted;
    cycles = 0;
    if (accepted) begin
      if (bist_done || bist_pass || bist_fail != '0) begin
        fail_check("results not cleared by an accepted start");
      end
      while (!bist_done && cycles < MAX_CYCLES + 100) begin
        tick();
        if (!bist_done && !bist_active) begin
          fail_check("bist_active low before done");
        end
        cycles++;
      end
    end else begin
      tick();
      if (bist_start_ack) begin
        fail_check("bist_start_ack longer than one cycle");
      end
    end
  endtask

  task automatic full_run(input string name, input logic [MACROS-1:0] want_fail);
    logic accepted;
    int cycles;
    build_sequence();
    op_index = 0;
    checking = 1'b1;
    start_run(accepted, cycles);
    if (!accepted) begin
      fail_check({name, ": start refused while idle"});
    end
    checking = 1'b0;
    if (op_index != 5120) begin
      fail_check($sformatf("%s: %0d operations, expected 5120", name, op_index));
    end
    if (cycles >= MAX_CYCLES) begin
      fail_check($sformatf("%s: %0d cycles from start to done", name, cycles));
    end
    if (bist_fail !== want_fail) begin
      fail_check($sformatf("%s: fail %08x, expected %08x", name, bist_fail, want_fail));
    end
    if (bist_pass !== (want_fail == '0)) begin
      fail_check($sformatf("%s: pass %b", name, bist_pass));
    end
    if (bist_active || bist_running) begin
      fail_check({name, ": still active after done"});
    end
    $display("%s: %0d cycles from accept to done, fail %08x, pass %b", name, cycles, bist_fail, bist_pass);
  endtask

  initial begin
    logic accepted;
    int cycles;

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    // refused while the aligner is busy
    core_idle = 1'b0;
    start_run(accepted, cycles);
    if (accepted || bist_active) begin
      fail_check("start accepted while core_idle is low");
    end

    // clean run
    core_idle = 1'b1;
    full_run("clean", '0);

    // results hold until the next start
    repeat (50) tick();
    if (!bist_done || !bist_pass) begin
      fail_check("results not held after the run");
    end

    // stuck-at-0 in macro 13
    fault_on = 1'b1;
    fault_macro = 13;
    fault_addr = 8'h5A;
    fault_bit = 77;
    fault_value = 1'b0;
    full_run("stuck-at-0", 32'h1 << 13);

    // stuck-at-1 in macro 30, lowest bit
    fault_macro = 30;
    fault_addr = 8'hC3;
    fault_bit = 0;
    fault_value = 1'b1;
    full_run("stuck-at-1", 32'h1 << 30);

    // stuck-at-1 in macro 0, top bit of address 255
    fault_macro = 0;
    fault_addr = 8'hFF;
    fault_bit = 127;
    fault_value = 1'b1;
    full_run("stuck-at-1 top", 32'h1);

    // start while running is refused and the run goes on
    fault_on = 1'b0;
    bist_start = 1'b1;
    tick();
    bist_start = 1'b0;
    repeat (100) tick();
    bist_start = 1'b1;
    tick();
    bist_start = 1'b0;
    if (!bist_start_ack || bist_start_accepted) begin
      fail_check("start during a run not refused");
    end
    if (!bist_active) begin
      fail_check("run stopped by a refused start");
    end

    // core reset in mid-run clears everything
    repeat (200) tick();
    rst_n = 1'b0;
    tick();
    tick();
    if (bist_active || bist_done || bist_pass || bist_fail != '0 || bist_ce) begin
      fail_check("reset did not clear the controller");
    end
    rst_n = 1'b1;
    tick();

    full_run("after reset", '0);

    if (errors == 0) begin
      $display("PASS sfa_mbist_tb");
    end else begin
      $display("FAIL sfa_mbist_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("timeout");
    $finish;
  end

endmodule
