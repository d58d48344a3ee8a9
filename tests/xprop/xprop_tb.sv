// Control outputs of the RTL top after reset, from an unknown or a random start state
`timescale 1ps / 100fs

module xprop_tb;

  localparam real CORE_HALF = 354.6;
  localparam real BUS_HALF = 1428.5;
  // checks start this many core cycles after the later of the two releases
  localparam int SETTLE_CYCLES = 4;
  localparam int ROW_WORDS = 320;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(BUS_HALF / 3.0);
    forever #(BUS_HALF) hclk = ~hclk;
  end

  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [63:0] pix_in_data = '0;
  logic pix_in_sol = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_ref = 1'b0;
  logic [47:0] pix_in_time = '0;
  logic gyro_valid = 1'b0;
  logic gyro_ready;
  logic [95:0] gyro_data = '0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic pix_out_valid;
  logic pix_out_ready = 1'b1;
  logic [63:0] pix_out_data;
  logic pix_out_sol;
  logic pix_out_sof;
  logic pix_out_ref;
  logic vid_out_valid;
  logic [7:0] vid_out_tag;
  logic [255:0] vid_out_data;
  logic [15:0] scan_out;

  zunyite_sfa dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .pix_in_data   (pix_in_data),
    .pix_in_sol    (pix_in_sol),
    .pix_in_sof    (pix_in_sof),
    .pix_in_ref    (pix_in_ref),
    .pix_in_time   (pix_in_time),
    .gyro_valid    (gyro_valid),
    .gyro_ready    (gyro_ready),
    .gyro_data     (gyro_data),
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
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sol   (pix_out_sol),
    .pix_out_sof   (pix_out_sof),
    .pix_out_ref   (pix_out_ref),
    .vid_in_valid  (1'b0),
    .vid_in_tag    (8'd0),
    .vid_in_data   (256'd0),
    .vid_out_valid (vid_out_valid),
    .vid_out_tag   (vid_out_tag),
    .vid_out_data  (vid_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;

  function automatic void fail_check(input string what);
    errors++;
    if (errors <= 20) $display("xprop: %s", what);
  endfunction

  // the stimulus cannot go on
  function automatic void stall(input string what);
    $display("xprop: %s", what);
    $display("FAIL xprop: %0d errors, then %s", errors, what);
    $fatal(1, "xprop failed");
  endfunction

  // Stimulus comes from an LFSR of the bench, so that every run sees the same inputs.
  logic [31:0] lfsr = 32'h1D87_2B41;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  // Control outputs are checked on every falling edge once reset has acted. Each run writes its
  // trace, and a run given a reference trace must match it: a random start state that changes a
  // control output after reset is a reset fault, even where four states show no X.
  logic checking = 1'b0;
  longint core_cycle = 0;
  longint bus_cycle = 0;
  longint core_checked = 0;
  longint bus_checked = 0;
  int trace_out = 0;
  int trace_in = 0;
  int trace_lines = 0;
  bit flags_with_valid = 1'b0;
  // cycles with X or Z, by output
  string control_names [8] = '{"pix_in_ready", "gyro_ready", "pix_out_valid", "pix_out_sol", "pix_out_sof",
                               "pix_out_ref", "ahb_hreadyout", "ahb_hresp"};
  int unknown_cycles [8] = '{default: 0};

  function automatic void compare_trace(input string line);
    string reference;
    if (trace_out != 0) $fwrite(trace_out, "%s\n", line);
    if (trace_in == 0) return;
    if ($fgets(reference, trace_in) == 0) begin
      fail_check($sformatf("the reference trace ends before '%s'", line));
      $fclose(trace_in);
      trace_in = 0;
      return;
    end
    trace_lines++;
    if (!same_trace(line, reference)) begin
      fail_check($sformatf("differs from the reference trace: '%s' against '%s'", line,
                           reference.substr(0, reference.len() - 2)));
    end
  endfunction

  // An x of the reference, which its own run has reported, matches either value.
  function automatic bit same_trace(input string line, input string reference);
    if (reference.len() != line.len() + 1) return 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (reference[i] != line[i] && reference[i] != "x" && reference[i] != "z") return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    if (checking) begin
      logic [5:0] control;
      control = {pix_in_ready, gyro_ready, pix_out_valid, pix_out_sol, pix_out_sof, pix_out_ref};
      // +flags_with_valid holds sol, sof and ref only in cycles with pix_out_valid
      if (flags_with_valid && pix_out_valid === 1'b0) control[2:0] = 3'b000;
      for (int i = 0; i < 6; i++) if ($isunknown(control[5 - i])) unknown_cycles[i]++;
      if ($isunknown(control)) begin
        fail_check($sformatf("core cycle %0d: pix_in_ready %b gyro_ready %b pix_out_valid %b sol %b sof %b ref %b",
                             core_cycle, pix_in_ready, gyro_ready, pix_out_valid, pix_out_sol, pix_out_sof, pix_out_ref));
      end
      core_checked++;
      compare_trace($sformatf("core %0d %b", core_cycle, control));
    end
    // the output port stalls now and then
    pix_out_ready = next_random() % 4 != 0;
  end

  always @(negedge hclk) begin
    bus_cycle++;
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) unknown_cycles[6]++;
      if ($isunknown(ahb_hresp)) unknown_cycles[7]++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail_check($sformatf("bus cycle %0d: ahb_hreadyout %b ahb_hresp %b", bus_cycle, ahb_hreadyout, ahb_hresp));
      end
      bus_checked++;
    end
  end

  // AHB transfer with idle cycles around it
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

  // one pixel word, held until taken
  task automatic send_word(input logic sol, input logic sof, input logic ref_flag, input logic [47:0] stamp);
    int waited;
    @(negedge core_clk);
    pix_in_valid = 1'b1;
    pix_in_sol = sol;
    pix_in_sof = sof;
    pix_in_ref = ref_flag;
    pix_in_time = stamp;
    pix_in_data = {next_random() & 32'h0FFF_0FFF, next_random() & 32'h0FFF_0FFF};
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (pix_in_ready !== 1'b1 && waited < 2000);
    if (pix_in_ready !== 1'b1) stall("a pixel word was not taken in 2,000 cycles");
    #1;
    pix_in_valid = 1'b0;
  endtask

  task automatic send_gyro(input logic [47:0] stamp);
    int waited;
    @(negedge core_clk);
    gyro_valid = 1'b1;
    gyro_data = {stamp, 16'(next_random() % 512), 16'(next_random() % 512), 16'(next_random() % 512)};
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (gyro_ready !== 1'b1 && waited < 2000);
    if (gyro_ready !== 1'b1) stall("a gyroscope sample was not taken in 2,000 cycles");
    #1;
    gyro_valid = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    string file_name;
    int polls;

    flags_with_valid = $test$plusargs("flags_with_valid");
    if ($value$plusargs("trace_out=%s", file_name)) begin
      trace_out = $fopen(file_name, "w");
      if (trace_out == 0) fail_check($sformatf("cannot write %s", file_name));
    end
    if ($value$plusargs("trace_in=%s", file_name)) begin
      trace_in = $fopen(file_name, "r");
      if (trace_in == 0) fail_check($sformatf("cannot read %s", file_name));
    end

    // both resets for a while, then released apart
    repeat (12) @(posedge hclk);
    #(BUS_HALF / 5.0);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    // configuration
    ahb_access(1'b0, 12'h000, 32'h0, data);
    if (data !== 32'h5346_4131) fail_check($sformatf("ID reads %08x", data));
    ahb_access(1'b1, 12'h010, 32'h0000_44C0, data);
    ahb_access(1'b1, 12'h028, 32'h0000_0010, data);
    ahb_access(1'b1, 12'h008, 32'h1, data);
    polls = 0;
    do begin
      ahb_access(1'b0, 12'h004, 32'h0, data);
      polls++;
    end while (data[2:1] !== 2'b01 && polls < 200);
    if (data[2:1] !== 2'b01) stall($sformatf("STATUS %08x: the core did not take the set", data));

    // a reference subframe of three rows, closed by the next subframe start
    send_gyro(48'd1000);
    for (int row = 0; row < 3; row++) begin
      for (int word = 0; word < ROW_WORDS; word++) begin
        send_word(word == 0, row == 0 && word == 0, row == 0 && word == 0, 48'd2000 + 48'(64 * row));
      end
      send_gyro(48'd2100 + 48'(64 * row));
    end
    send_word(1'b1, 1'b1, 1'b0, 48'd3000);
    for (int word = 1; word < ROW_WORDS; word++) send_word(1'b0, 1'b0, 1'b0, 48'd0);

    // the output rows of the first subframe
    repeat (3000) @(posedge core_clk);

    if (trace_in != 0) begin
      string extra;
      if ($fgets(extra, trace_in) != 0) fail_check("the reference trace is longer than this run");
      $fclose(trace_in);
    end
    if (trace_out != 0) $fclose(trace_out);
    if (core_checked < 1000 || bus_checked < 100) fail_check("too few cycles checked");
    if (errors == 0) begin
      $display("PASS xprop: control outputs known in %0d core and %0d bus cycles after reset%s", core_checked,
               bus_checked, trace_lines ? $sformatf(", %0d cycles equal to the reference trace", trace_lines) : "");
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (unknown_cycles[i] != 0) $display("xprop: %s is X or Z in %0d cycles", control_names[i], unknown_cycles[i]);
      end
      $display("FAIL xprop: %0d errors", errors);
      $fatal(1, "xprop failed");
    end
    $finish;
  end

  initial begin
    #(2.0 * CORE_HALF * 20_000);
    $display("FAIL xprop: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
