// Unit testbench of the register file and its crossings
`timescale 1ps / 100fs

module tb;
  import sfa_pkg::*;

  localparam real CORE_HALF = 354.6;
  localparam real BUS_HALF = 1428.5;
  localparam int RUN_CYCLES = 600;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_APPLY = 12'h008;
  localparam logic [11:0] ADDR_FX = 12'h010;
  localparam logic [11:0] ADDR_FY = 12'h014;
  localparam logic [11:0] ADDR_CX = 12'h018;
  localparam logic [11:0] ADDR_CY = 12'h01C;
  localparam logic [11:0] ADDR_IFX = 12'h020;
  localparam logic [11:0] ADDR_IFY = 12'h024;
  localparam logic [11:0] ADDR_OFFSET = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;

  localparam cfg_t CFG_DEFAULT = '{
    fx:     16'h44C0,
    fy:     16'h44C0,
    cx:     16'h2800,
    cy:     16'h1E00,
    ifx:    31'h0EE5_00EE,
    ify:    31'h0EE5_00EE,
    offset: 32'h0000_0000
  };

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  cfg_t cfg_rx;
  logic cfg_rx_valid;
  logic bist_start;
  logic bist_start_ack;
  logic bist_start_accepted;
  logic bist_running;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;

  always #(CORE_HALF) clk = ~clk;

  initial begin
    #(BUS_HALF / 3.0);
    forever #(BUS_HALF) hclk = ~hclk;
  end

  sfa_regs dut (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .cfg_rx              (cfg_rx),
    .cfg_rx_valid        (cfg_rx_valid),
    .bist_start          (bist_start),
    .bist_start_ack      (bist_start_ack),
    .bist_start_accepted (bist_start_accepted),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail)
  );

  int errors = 0;

  task automatic fail_check(input string what);
    errors++;
    $error("%s", what);
  endtask

  // BIST controller stand-in: answers a start in the next cycle, runs for
  // RUN_CYCLES and then shows done with the programmed fail bits.
  logic model_idle = 1'b1;
  logic [MACROS-1:0] model_fail = '0;
  logic model_ack_q;
  logic model_accepted_q;
  logic model_running_q;
  logic model_done_q;
  logic model_pass_q;
  logic [MACROS-1:0] model_fail_q;
  int model_count_q;
  int runs_started = 0;
  int runs_completed = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_ack_q <= 1'b0;
      model_accepted_q <= 1'b0;
      model_running_q <= 1'b0;
      model_done_q <= 1'b0;
      model_pass_q <= 1'b0;
      model_fail_q <= '0;
      model_count_q <= 0;
    end else begin
      model_ack_q <= bist_start;
      model_accepted_q <= bist_start & model_idle & ~model_running_q;
      if (bist_start & model_idle & ~model_running_q) begin
        model_running_q <= 1'b1;
        model_count_q <= RUN_CYCLES;
        model_done_q <= 1'b0;
        model_pass_q <= 1'b0;
        model_fail_q <= '0;
        runs_started <= runs_started + 1;
      end else if (model_running_q) begin
        if (model_count_q == 0) begin
          model_running_q <= 1'b0;
          model_done_q <= 1'b1;
          model_pass_q <= (model_fail == '0);
          model_fail_q <= model_fail;
          runs_completed <= runs_completed + 1;
        end else begin
          model_count_q <= model_count_q - 1;
        end
      end
    end
  end

  assign bist_start_ack = model_ack_q;
  assign bist_start_accepted = model_accepted_q;
  assign bist_running = model_running_q;
  assign bist_done = model_done_q;
  assign bist_pass = model_pass_q;
  assign bist_fail = model_fail_q;

  // bist_start is a single pulse and never comes while a start is unanswered
  logic start_seen_q = 1'b0;
  logic start_open_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (bist_start && start_seen_q) begin
        fail_check("bist_start longer than one cycle");
      end
      if (bist_start && start_open_q) begin
        fail_check("bist_start while the previous one is unanswered");
      end
    end
    start_seen_q <= bist_start;
    if (!rst_n || bist_start_ack) begin
      start_open_q <= 1'b0;
    end else if (bist_start) begin
      start_open_q <= 1'b1;
    end
  end

  // Sets that the core may legally hold: the defaults and every applied set.
  // The set on its way must not change while the core may sample it.
  cfg_t legal_sets[$];
  cfg_t sent_set;
  int cfg_changes = 0;
  cfg_t last_rx;
  logic last_valid = 1'b0;

  logic req_before = 1'b0;
  logic ack_before = 1'b0;

  int cut_transfers = 0;

  always @(posedge hclk) begin
    #1;
    if (dut.cfg_req_q && !req_before) begin
      sent_set = dut.transmit_q;
    end
    if (!dut.cfg_req_q && req_before && !hresetn) begin
      cut_transfers++;
    end
    req_before = dut.cfg_req_q;
  end

  always @(posedge clk) begin
    #1;
    if (dut.cfg_ack_q && !ack_before && cfg_rx !== sent_set) begin
      fail_check("the core took a set other than the one sent");
    end
    ack_before = dut.cfg_ack_q;
    if (cfg_rx_valid && (!last_valid || cfg_rx !== last_rx)) begin
      logic found;
      found = 1'b0;
      foreach (legal_sets[i]) begin
        if (legal_sets[i] === cfg_rx) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail_check($sformatf("core holds a set that was never applied: %h", cfg_rx));
      end
      cfg_changes++;
    end
    last_rx = cfg_rx;
    last_valid = cfg_rx_valid;
  end

  // register model of the bus side
  cfg_t config_model;
  cfg_t applied_model;

  function automatic logic [31:0] config_word(input cfg_t c, input logic [11:0] addr);
    unique case (addr[11:2])
      10'h004: return {16'd0, c.fx};
      10'h005: return {16'd0, c.fy};
      10'h006: return {16'd0, c.cx};
      10'h007: return {16'd0, c.cy};
      10'h008: return {1'b0, c.ifx};
      10'h009: return {1'b0, c.ify};
      10'h00A: return c.offset;
      default: return 32'd0;
    endcase
  endfunction

  function automatic cfg_t config_write(input cfg_t c, input logic [11:0] addr, input logic [31:0] data);
    cfg_t n;
    n = c;
    unique case (addr[11:2])
      10'h004: n.fx = data[15:0];
      10'h005: n.fy = data[15:0];
      10'h006: n.cx = data[15:0];
      10'h007: n.cy = data[15:0];
      10'h008: n.ifx = data[30:0];
      10'h009: n.ify = data[30:0];
      10'h00A: n.offset = data;
      default: n = c;
    endcase
    return n;
  endfunction

  // Pipelined AHB master. Address and write data are driven at the falling
  // edge of hclk, read data is taken at the falling edge inside the data
  // phase.
  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0] size;
  } transfer_t;

  task automatic ahb_run(ref transfer_t transfers[$]);
    int count;
    count = transfers.size();
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      if (i > 0 && !transfers[i-1].write) begin
        transfers[i-1].data = ahb_hrdata;
      end
      if (i > 0 && transfers[i-1].write) begin
        ahb_hwdata = transfers[i-1].data;
      end else begin
        ahb_hwdata = 32'hDEAD_BEEF;
      end
      if (i < count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = transfers[i].write;
        ahb_haddr = transfers[i].addr;
        ahb_hsize = transfers[i].size;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'hFFC;
        ahb_hsize = 3'd2;
      end
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail_check("hreadyout or hresp not at their fixed values");
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    transfer_t t[$];
    t.push_back('{write: 1'b1, addr: addr, data: data, size: 3'd2});
    ahb_run(t);
    if (addr[11:2] >= 10'h004 && addr[11:2] <= 10'h00A) begin
      config_model = config_write(config_model, addr, data);
    end
    if (addr[11:2] == 10'h002 && data[0]) begin
      applied_model = config_model;
      legal_sets.push_back(applied_model);
    end
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    transfer_t t[$];
    t.push_back('{write: 1'b0, addr: addr, data: 32'd0, size: 3'd2});
    ahb_run(t);
    data = t[0].data;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    ahb_read(addr, got);
    if (got !== want) begin
      fail_check($sformatf("%s: read %03x gave %08x, expected %08x", what, addr, got, want));
    end
  endtask

  task automatic check_config_reads(input string what);
    automatic logic [11:0] addrs [7] = '{ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_IFX, ADDR_IFY, ADDR_OFFSET};
    foreach (addrs[i]) begin
      expect_read(addrs[i], config_word(config_model, addrs[i]), what);
    end
  endtask

  // wait until STATUS shows no transfer pending
  task automatic wait_transfer(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] && polls < 200);
    if (status[2]) begin
      fail_check({what, ": transfer never ended"});
    end
  endtask

  task automatic wait_bist_idle(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      ahb_read(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 2000);
    if (status[0]) begin
      fail_check("BIST busy never ended");
    end
  endtask

  task automatic bus_reset(input int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
    config_model = CFG_DEFAULT;
    applied_model = CFG_DEFAULT;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic random_config(output cfg_t c);
    c.fx = 16'($urandom);
    c.fy = 16'($urandom);
    c.cx = 16'($urandom);
    c.cy = 16'($urandom);
    c.ifx = 31'($urandom);
    c.ify = 31'($urandom);
    c.offset = $urandom;
  endtask

  task automatic write_config(input cfg_t c);
    ahb_write(ADDR_FX, {16'hFFFF, c.fx});
    ahb_write(ADDR_FY, {16'h0000, c.fy});
    ahb_write(ADDR_CX, {16'h1234, c.cx});
    ahb_write(ADDR_CY, {16'h0000, c.cy});
    ahb_write(ADDR_IFX, {1'b1, c.ifx});
    ahb_write(ADDR_IFY, {1'b0, c.ify});
    ahb_write(ADDR_OFFSET, c.offset);
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    cfg_t set_a;
    cfg_t set_b;
    cfg_t held;
    transfer_t burst[$];
    int changes_before;

    config_model = CFG_DEFAULT;
    applied_model = CFG_DEFAULT;
    legal_sets.push_back(CFG_DEFAULT);

    // both resets, core released first
    repeat (6) @(posedge hclk);
    core_reset(2);
    repeat (3) @(negedge hclk);

    // first access in the first cycle after hresetn rises
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_OFFSET;
    @(negedge hclk);
    ahb_hwdata = 32'hCAFE_0001;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    config_model.offset = 32'hCAFE_0001;
    if (data !== 32'hCAFE_0001) begin
      fail_check($sformatf("access in the first cycle after hresetn: read %08x", data));
    end

    // the defaults reach the core once both are out of reset
    wait_transfer("power-on");
    repeat (20) @(posedge hclk);
    if (!cfg_rx_valid || cfg_rx !== CFG_DEFAULT) begin
      fail_check("defaults not sent after both resets");
    end
    expect_read(ADDR_STATUS, 32'h2, "STATUS after reset");

    // reset values and read-only words
    expect_read(ADDR_ID, 32'h5346_4131, "ID");
    expect_read(ADDR_APPLY, 32'h0, "APPLY reads 0");
    expect_read(ADDR_BIST_CTRL, 32'h0, "BIST_CTRL reads 0");
    expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS reset");
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL reset");
    ahb_write(ADDR_OFFSET, 32'h0);
    check_config_reads("reset values");
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, 32'h5346_4131, "ID after write");
    expect_read(ADDR_STATUS, 32'h2, "STATUS after write");
    expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after write");
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after write");

    // unmapped words read 0 and ignore writes
    begin
      automatic logic [11:0] holes [8] = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h04C, 12'h100, 12'h800, 12'hFFC};
      foreach (holes[i]) begin
        ahb_write(holes[i], 32'hFFFF_FFFF);
        expect_read(holes[i], 32'h0, "unmapped");
      end
      check_config_reads("after unmapped writes");
    end

    // transfers that are not for us or not ready are ignored
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_FX;
    @(negedge hclk);
    ahb_hwdata = 32'h1111;
    ahb_hsel = 1'b1;
    ahb_hready = 1'b0;
    @(negedge hclk);
    ahb_hwdata = 32'h2222;
    ahb_hsel = 1'b1;
    ahb_hready = 1'b1;
    ahb_htrans = 2'b01;
    @(negedge hclk);
    ahb_hwdata = 32'h3333;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    check_config_reads("ignored transfers");

    // every register, back to back, with reads right behind writes
    for (int round = 0; round < 20; round++) begin
      cfg_t model_set;
      model_set = config_model;
      burst.delete();
      for (int i = 0; i < 24; i++) begin
        transfer_t t;
        logic [11:0] addr;
        addr = {10'($urandom_range(0, 19)), 2'($urandom)};
        t.write = 1'($urandom_range(0, 1));
        t.addr = addr;
        t.data = $urandom;
        t.size = 3'($urandom_range(0, 2));
        if (addr[11:2] == 10'h002 || addr[11:2] == 10'h010) begin
          t.data[0] = 1'b0;
        end
        burst.push_back(t);
      end
      ahb_run(burst);
      foreach (burst[i]) begin
        logic [31:0] want;
        if (burst[i].write) begin
          if (burst[i].addr[11:2] >= 10'h004 && burst[i].addr[11:2] <= 10'h00A) begin
            model_set = config_write(model_set, burst[i].addr, burst[i].data);
          end
        end else begin
          unique case (burst[i].addr[11:2])
            10'h000: want = 32'h5346_4131;
            10'h001: want = 32'h2;
            10'h011: want = 32'h0;
            default: want = config_word(model_set, burst[i].addr);
          endcase
          if (burst[i].data !== want) begin
            fail_check($sformatf("burst read %03x gave %08x, expected %08x", burst[i].addr, burst[i].data, want));
          end
        end
      end
      config_model = model_set;
    end
    check_config_reads("after bursts");
    if (cfg_rx !== CFG_DEFAULT) begin
      fail_check("configuration writes reached the core without APPLY");
    end

    // APPLY, with STATUS read right behind it
    random_config(set_a);
    write_config(set_a);
    config_model = set_a;
    burst.delete();
    burst.push_back('{write: 1'b1, addr: ADDR_APPLY, data: 32'h1, size: 3'd2});
    burst.push_back('{write: 1'b0, addr: ADDR_STATUS, data: 32'd0, size: 3'd2});
    ahb_run(burst);
    applied_model = config_model;
    legal_sets.push_back(applied_model);
    if (burst[1].data[2] !== 1'b1) begin
      fail_check("STATUS[2] low in the transfer after APPLY");
    end
    wait_transfer("APPLY");
    if (cfg_rx !== set_a || !cfg_rx_valid) begin
      fail_check("applied set not at the core");
    end

    // APPLY during a transfer is sent when it ends
    random_config(set_b);
    write_config(set_b);
    config_model = set_b;
    changes_before = cfg_changes;
    burst.delete();
    burst.push_back('{write: 1'b1, addr: ADDR_APPLY, data: 32'h1, size: 3'd2});
    burst.push_back('{write: 1'b1, addr: ADDR_FX, data: 32'h0000_1357, size: 3'd2});
    burst.push_back('{write: 1'b1, addr: ADDR_APPLY, data: 32'h1, size: 3'd2});
    ahb_run(burst);
    legal_sets.push_back(set_b);
    config_model.fx = 16'h1357;
    applied_model = config_model;
    legal_sets.push_back(applied_model);
    wait_transfer("APPLY during a transfer");
    if (cfg_rx !== applied_model) begin
      fail_check("second APPLY not delivered");
    end
    $display("APPLY twice: the core took %0d sets", cfg_changes - changes_before);

    // hresetn alone in the middle of a transfer, swept over the transfer
    for (int delay = 0; delay < 24; delay++) begin
      cfg_t before_set;
      before_set = cfg_rx;
      random_config(set_a);
      write_config(set_a);
      ahb_write(ADDR_APPLY, 32'h1);
      repeat (delay / 3) @(posedge clk);
      #((delay % 3) * 236.4);
      hresetn = 1'b0;
      #(BUS_HALF * 2.0 * (1 + delay % 2));
      @(negedge hclk);
      hresetn = 1'b1;
      config_model = CFG_DEFAULT;
      applied_model = CFG_DEFAULT;
      held = cfg_rx;
      repeat (30) @(posedge hclk);
      if (!cfg_rx_valid) begin
        fail_check($sformatf("hresetn at %0d: core lost its set", delay));
      end
      if (cfg_rx !== held) begin
        fail_check($sformatf("hresetn at %0d: set changed after the reset", delay));
      end
      if (cfg_rx !== before_set && cfg_rx !== set_a) begin
        fail_check($sformatf("hresetn at %0d: set is neither the old nor the new one", delay));
      end
      expect_read(ADDR_STATUS, 32'h2, "STATUS after hresetn");
      check_config_reads("after hresetn");
    end

    $display("hresetn dropped %0d requests in flight", cut_transfers);
    if (cut_transfers == 0) begin
      fail_check("no hresetn hit a request in flight");
    end

    // core reset alone brings back the last applied set
    random_config(set_a);
    write_config(set_a);
    ahb_write(ADDR_APPLY, 32'h1);
    wait_transfer("before core reset");
    random_config(set_b);
    write_config(set_b);
    fork
      core_reset(40);
      begin
        repeat (3) @(posedge hclk);
        expect_read(ADDR_STATUS, 32'h1, "STATUS in core reset");
        if (cfg_rx_valid) begin
          fail_check("cfg_rx_valid high in core reset");
        end
      end
    join
    repeat (40) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'h2, "STATUS after core reset");
    if (cfg_rx !== set_a || !cfg_rx_valid) begin
      fail_check("core reset did not bring back the applied set");
    end

    // a one-cycle core reset is still reported
    core_reset(1);
    repeat (40) @(posedge hclk);
    if (cfg_rx !== set_a || !cfg_rx_valid) begin
      fail_check("short core reset did not bring back the applied set");
    end

    // core reset in the middle of a transfer
    for (int delay = 0; delay < 12; delay++) begin
      random_config(set_b);
      write_config(set_b);
      ahb_write(ADDR_APPLY, 32'h1);
      repeat (delay) @(posedge clk);
      core_reset(1 + delay % 3);
      wait_transfer("core reset in a transfer");
      repeat (20) @(posedge hclk);
      if (cfg_rx !== set_b || !cfg_rx_valid) begin
        fail_check($sformatf("core reset at %0d in a transfer: set %h", delay, cfg_rx));
      end
    end

    // BIST run with failures
    model_idle = 1'b1;
    model_fail = 32'h0010_0400;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    if (status !== 32'h2) begin
      fail_check($sformatf("BIST_STATUS after a failing run: %08x", status));
    end
    expect_read(ADDR_BIST_FAIL, 32'h0010_0400, "BIST_FAIL after a failing run");

    // a start read back in the next transfer, then a start while busy
    model_fail = 32'h0;
    burst.delete();
    burst.push_back('{write: 1'b1, addr: ADDR_BIST_CTRL, data: 32'h1, size: 3'd2});
    burst.push_back('{write: 1'b0, addr: ADDR_BIST_STATUS, data: 32'd0, size: 3'd2});
    burst.push_back('{write: 1'b0, addr: ADDR_BIST_FAIL, data: 32'd0, size: 3'd2});
    burst.push_back('{write: 1'b1, addr: ADDR_BIST_CTRL, data: 32'h1, size: 3'd2});
    burst.push_back('{write: 1'b0, addr: ADDR_BIST_STATUS, data: 32'd0, size: 3'd2});
    ahb_run(burst);
    if (burst[1].data !== 32'h1) begin
      fail_check($sformatf("BIST_STATUS right after the start: %08x", burst[1].data));
    end
    if (burst[2].data !== 32'h0) begin
      fail_check($sformatf("BIST_FAIL right after the start: %08x", burst[2].data));
    end
    if (burst[4].data !== 32'h9) begin
      fail_check($sformatf("BIST_STATUS after a start while busy: %08x", burst[4].data));
    end
    wait_bist_idle(status);
    if (status !== 32'hE) begin
      fail_check($sformatf("BIST_STATUS after a passing run: %08x", status));
    end
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a passing run");

    // the core refuses while the aligner is busy
    model_idle = 1'b0;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    if (status !== 32'h8) begin
      fail_check($sformatf("BIST_STATUS after a refusal by the core: %08x", status));
    end
    model_idle = 1'b1;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    if (status !== 32'h6) begin
      fail_check($sformatf("BIST_STATUS after a passing run: %08x", status));
    end

    // a start in core reset is refused at once
    fork
      core_reset(60);
      begin
        repeat (4) @(posedge hclk);
        burst.delete();
        burst.push_back('{write: 1'b1, addr: ADDR_BIST_CTRL, data: 32'h1, size: 3'd2});
        burst.push_back('{write: 1'b0, addr: ADDR_BIST_STATUS, data: 32'd0, size: 3'd2});
        ahb_run(burst);
        if (burst[1].data !== 32'h8) begin
          fail_check($sformatf("BIST_STATUS after a start in core reset: %08x", burst[1].data));
        end
      end
    join
    repeat (20) @(posedge hclk);

    // core reset in the middle of a run ends it and clears the results
    model_fail = 32'h8000_0001;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    expect_read(ADDR_BIST_FAIL, 32'h8000_0001, "BIST_FAIL before core reset");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    repeat (40) @(posedge hclk);
    core_reset(1);
    wait_bist_idle(status);
    if (status !== 32'h0) begin
      fail_check($sformatf("BIST_STATUS after a core reset in a run: %08x", status));
    end
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a core reset in a run");

    // a core reset clears the results of a finished run
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    if (status !== 32'h2) begin
      fail_check($sformatf("BIST_STATUS before a core reset: %08x", status));
    end
    core_reset(1);
    repeat (20) @(posedge hclk);
    expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a short core reset");
    expect_read(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after a short core reset");

    // hresetn in the middle of a run: the run goes on, a new start is refused
    model_fail = 32'h0;
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    repeat (30) @(posedge hclk);
    bus_reset(2);
    expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after hresetn");
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    if (status !== 32'h8) begin
      fail_check($sformatf("BIST_STATUS for a start during the old run: %08x", status));
    end
    repeat (RUN_CYCLES / 3) @(posedge hclk);
    ahb_write(ADDR_BIST_CTRL, 32'h1);
    wait_bist_idle(status);
    if (status !== 32'h6) begin
      fail_check($sformatf("BIST_STATUS after the old run: %08x", status));
    end

    // both resets: the defaults are sent once both are out
    fork
      bus_reset(8);
      core_reset(10);
    join
    repeat (40) @(posedge hclk);
    if (cfg_rx !== CFG_DEFAULT || !cfg_rx_valid) begin
      fail_check("defaults not sent after both resets");
    end
    expect_read(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after both resets");

    $display("BIST runs started %0d, completed %0d; the core took %0d sets", runs_started, runs_completed, cfg_changes);
    if (errors == 0) begin
      $display("PASS sfa_regs_tb");
    end else begin
      $display("FAIL sfa_regs_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("timeout");
    $finish;
  end

endmodule
