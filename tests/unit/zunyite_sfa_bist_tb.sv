// Memory BIST through the register port of the whole block
`timescale 1ps / 100fs

module tb;
  import sfa_pkg::*;

  localparam real CORE_HALF = 354.6;
  localparam real BUS_HALF = 1428.5;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic pix_in_ready;
  logic gyro_ready;
  logic pix_out_valid;
  logic [63:0] pix_out_data;
  logic pix_out_sol;
  logic pix_out_sof;
  logic pix_out_ref;
  logic vid_in_valid = 1'b0;
  logic [7:0] vid_in_tag = '0;
  logic [255:0] vid_in_data = '0;
  logic vid_out_valid;
  logic [7:0] vid_out_tag;
  logic [255:0] vid_out_data;
  logic [15:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(BUS_HALF / 2.0);
    forever #(BUS_HALF) hclk = ~hclk;
  end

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
    $error("%s", what);
  endtask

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

  // start, wait for done and count core cycles from bist_start to done
  task automatic bist_run(input string name, input logic [31:0] want_fail);
    logic [31:0] data;
    int polls;
    ahb_access(1'b1, 12'h040, 32'h1, data);
    polls = 0;
    do begin
      ahb_access(1'b0, 12'h044, 32'h0, data);
      polls++;
    end while (data[0] && polls < 3000);
    if (data !== (want_fail == '0 ? 32'h6 : 32'h2)) begin
      fail_check($sformatf("%s: BIST_STATUS %08x", name, data));
    end
    ahb_access(1'b0, 12'h048, 32'h0, data);
    if (data !== want_fail) begin
      fail_check($sformatf("%s: BIST_FAIL %08x, expected %08x", name, data, want_fail));
    end
  endtask

  // core cycles of the controller's run
  int run_cycles = 0;
  logic counting = 1'b0;

  always @(posedge core_clk) begin
    #1;
    if (dut.u_mbist.bist_start_ack && dut.u_mbist.bist_start_accepted) begin
      counting = 1'b1;
      run_cycles = 0;
    end else if (counting) begin
      run_cycles++;
      if (dut.u_mbist.bist_done) begin
        counting = 1'b0;
        $display("BIST run: %0d core cycles from the accepting edge to done", run_cycles);
      end
    end
    if (dut.u_mbist.bist_active && pix_in_ready) begin
      fail_check("pix_in_ready high during BIST");
    end
  end

  initial begin
    logic [31:0] data;

    repeat (4) @(posedge hclk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (30) @(posedge hclk);
    ahb_access(1'b0, 12'h004, 32'h0, data);
    if (data !== 32'h2) begin
      fail_check($sformatf("STATUS %08x before BIST", data));
    end

    bist_run("clean", 32'h0);

    // read data bit 40 of the macro of row bank 5, column bank 2 stuck at 1
    force dut.u_rowbuf.g_row[5].g_col[2].u_bank.u_sram.u_macro.rd_out[40] = 1'b1;
    bist_run("stuck read bit", 32'h1 << 22);
    release dut.u_rowbuf.g_row[5].g_col[2].u_bank.u_sram.u_macro.rd_out[40];

    bist_run("clean again", 32'h0);

    if (errors == 0) begin
      $display("PASS zunyite_sfa_bist_tb");
    end else begin
      $display("FAIL zunyite_sfa_bist_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200us;
    $error("timeout");
    $finish;
  end

endmodule
