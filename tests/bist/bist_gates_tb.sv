// Memory BIST over AHB and the video pass-through, on the scan-inserted netlist in functional mode
`timescale 1ps / 100fs

module bist_gates_tb;

  localparam real CORE_HALF = 354.6;
  localparam real BUS_HALF = 1428.5;
  localparam int BIST_LIMIT_CYCLES = 20_000;

  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;
  localparam logic [11:0] ADDR_BIST_DIAG = 12'h04C;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  // hclk runs apart from core_clk, as in the chip
  initial begin
    #(BUS_HALF / 3.0);
    forever #(BUS_HALF) hclk = ~hclk;
  end

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic vid_in_valid = 1'b0;
  logic [7:0] vid_in_tag = '0;
  logic [255:0] vid_in_data = '0;
  logic vid_out_valid;
  logic [7:0] vid_out_tag;
  logic [255:0] vid_out_data;

  logic pix_in_ready;
  logic gyro_ready;
  logic pix_out_valid;
  logic [63:0] pix_out_data;
  logic pix_out_sol;
  logic pix_out_sof;
  logic pix_out_ref;
  logic [15:0] scan_out;

  zunyite_sfa dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_in_valid  (1'b0),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (64'd0),
    .pix_in_sol    (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_ref    (1'b0),
    .pix_in_time   (48'd0),
    .gyro_valid    (1'b0),
    .gyro_ready    (gyro_ready),
    .gyro_data     (96'd0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (1'b1),
    .pix_out_data  (pix_out_data),
    .pix_out_sol   (pix_out_sol),
    .pix_out_sof   (pix_out_sof),
    .pix_out_ref   (pix_out_ref),
    .vid_in_valid  (vid_in_valid),
    .vid_in_tag    (vid_in_tag),
    .vid_in_data   (vid_in_data),
    .vid_out_valid (vid_out_valid),
    .vid_out_tag   (vid_out_tag),
    .vid_out_data  (vid_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 20) $display("bist gates: %s", what);
  endtask

  // core cycles, counted on every rising edge
  longint core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // Video: a new random word after every rising edge, and vid_out compared with the word driven
  // two edges before, in every cycle, reset included.
  logic [264:0] video_sent [$];
  longint video_checked = 0;

  always @(negedge core_clk) begin
    if (video_sent.size() >= 2) begin
      if ({vid_out_valid, vid_out_tag, vid_out_data} !== video_sent[video_sent.size() - 2]) begin
        fail_check($sformatf("cycle %0d: vid_out is not vid_in of two cycles before", core_cycles));
      end
      video_checked++;
    end
    if (video_sent.size() > 4) void'(video_sent.pop_front());
    vid_in_valid = 1'($urandom);
    vid_in_tag = 8'($urandom);
    for (int i = 0; i < 8; i++) vid_in_data[32*i +: 32] = $urandom;
    video_sent.push_back({vid_in_valid, vid_in_tag, vid_in_data});
  end

  // one transfer with idle cycles around it
  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(negedge hclk);
    rdata = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] expect_fail;
    logic [31:0] expect_diag;
    bit check_diag;
    string diag_text;
    longint started;
    longint cycles;
    int seed;

    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    check_diag = $value$plusargs("expect_diag=%h", expect_diag);
    void'($urandom(seed));

    // both resets, then released apart
    repeat (8) @(posedge hclk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (30) @(posedge hclk);
    ahb_access(1'b0, ADDR_STATUS, 32'h0, data);
    if (data !== 32'h2) fail_check($sformatf("STATUS %08x after reset, expected 00000002", data));

    // start, then poll until busy falls
    ahb_access(1'b1, ADDR_BIST_CTRL, 32'h1, data);
    started = core_cycles;
    do begin
      ahb_access(1'b0, ADDR_BIST_STATUS, 32'h0, data);
      cycles = core_cycles - started;
    end while (data[0] === 1'b1 && cycles < BIST_LIMIT_CYCLES);
    $display("bist gates: BIST_STATUS %08x read %0d core cycles after the start", data, cycles);
    if (cycles >= BIST_LIMIT_CYCLES) fail_check($sformatf("no done within %0d core cycles", BIST_LIMIT_CYCLES));
    if (data !== (expect_fail == '0 ? 32'h6 : 32'h2)) begin
      fail_check($sformatf("BIST_STATUS %08x, expected %08x", data, expect_fail == '0 ? 32'h6 : 32'h2));
    end
    ahb_access(1'b0, ADDR_BIST_FAIL, 32'h0, data);
    $display("bist gates: BIST_FAIL %08x, expected %08x", data, expect_fail);
    if (data !== expect_fail) fail_check($sformatf("BIST_FAIL %08x, expected %08x", data, expect_fail));

    // first failure, where the netlist has BIST_DIAG
    diag_text = "";
    if (check_diag) begin
      ahb_access(1'b0, ADDR_BIST_DIAG, 32'h0, data);
      $display("bist gates: BIST_DIAG %08x, expected %08x", data, expect_diag);
      if (data !== expect_diag) fail_check($sformatf("BIST_DIAG %08x differs from the expected %08x", data, expect_diag));
      diag_text = $sformatf(" and BIST_DIAG %08x", expect_diag);
    end

    if (video_checked < 100) fail_check($sformatf("only %0d video cycles checked", video_checked));
    if (errors == 0) begin
      $display("PASS bist gates: BIST_FAIL %08x%s as expected after %0d core cycles, vid_out two cycles behind vid_in in %0d cycles",
               expect_fail, diag_text, cycles, video_checked);
    end else begin
      $display("FAIL bist gates: %0d errors", errors);
      $fatal(1, "bist gates failed");
    end
    $finish;
  end

  initial begin
    #(4.0 * BIST_LIMIT_CYCLES * CORE_HALF + 1.0e8);
    $display("FAIL bist gates: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
