// Scan shift of the scan-inserted netlist against the chain listing
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1 << 16;

  // Both clocks come from the tester at 10 ns and in phase, as in shift mode.
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic pix_in_ready;
  logic gyro_ready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic pix_out_valid;
  logic [63:0] pix_out_data;
  logic pix_out_sol;
  logic pix_out_sof;
  logic pix_out_ref;
  logic vid_out_valid;
  logic [7:0] vid_out_tag;
  logic [255:0] vid_out_data;

  zunyite_sfa dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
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
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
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
    .vid_in_valid  (1'b0),
    .vid_in_tag    (8'd0),
    .vid_in_data   (256'd0),
    .vid_out_valid (vid_out_valid),
    .vid_out_tag   (vid_out_tag),
    .vid_out_data  (vid_out_data),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  bit out_inverted [CHAINS];
  int errors = 0;

  task automatic fail_check(input string what);
    errors++;
    if (errors <= 20) $display("scan shift: %s", what);
  endtask

  // Chain lengths and the polarity at scan_out, from the listing written at stitching. Each line
  // is "chain element instance clock inverted", with element "-" for a lockup latch. The latch
  // adds no shift cycle and holds the QN of the flop before it, so it has the next flop's polarity.
  task automatic read_listing(input string file_name);
    int file;
    string line;
    int chain;
    string element;
    string register_name;
    string clock;
    int inverted;
    int last_inverted [CHAINS];
    int lines = 0;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail_check($sformatf("cannot open the chain listing '%s'", file_name));
      return;
    end
    for (int i = 0; i < CHAINS; i++) begin
      length[i] = 0;
      last_inverted[i] = -1;
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      lines++;
      if ($sscanf(line, "%d %s %s %s %d", chain, element, register_name, clock, inverted) != 5
          || chain < 0 || chain >= CHAINS || inverted < 0 || inverted > 1) begin
        fail_check($sformatf("unreadable listing line '%s'", line));
        continue;
      end
      if (element == "-") begin
        if (inverted != length[chain] % 2) fail_check($sformatf("chain %0d: lockup latch has polarity %0d", chain, inverted));
        continue;
      end
      if (element.atoi() != length[chain]) begin
        fail_check($sformatf("chain %0d: element %s listed at position %0d", chain, element, length[chain]));
      end
      if (inverted != length[chain] % 2) begin
        fail_check($sformatf("chain %0d: element %s has polarity %0d", chain, element, inverted));
      end
      length[chain]++;
      last_inverted[chain] = inverted;
    end
    $fclose(file);
    if (lines == 0) fail_check("the chain listing is empty");
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0 || length[i] > MAX_LENGTH) fail_check($sformatf("chain %0d has %0d elements", i, length[i]));
      // scan_out is the QN of the last element
      out_inverted[i] = last_inverted[i] != 1;
    end
  endtask

  // Bit k of chain i enters before rising edge k and is seen at scan_out after edge k + length - 1.
  // These stay at module level: Verilator 5.046 lost updates to them as locals of the initial block.
  bit pattern [CHAINS][$];
  longint compared = 0;
  int source;
  bit expected;
  bit value;

  initial begin
    string listing;
    int seed;
    int cycles;
    int longest;

    if (!$value$plusargs("chains=%s", listing)) listing = "build/pnr/scan_chains.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_listing(listing);

    longest = 0;
    for (int i = 0; i < CHAINS; i++) longest = length[i] > longest ? length[i] : longest;
    // a flush of the longest chain, then two chain lengths of random bits behind it
    cycles = 3 * longest + 8;

    if (errors == 0) begin
      @(negedge clk);
      for (int k = 1; k <= cycles; k++) begin
        if (k > 1) begin
          for (int i = 0; i < CHAINS; i++) begin
            source = k - length[i];
            if (source >= 1) begin
              expected = pattern[i][source - 1] ^ out_inverted[i];
              if (scan_out[i] !== expected) begin
                fail_check($sformatf("chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d)", i, k - 1,
                                     scan_out[i], expected, source));
              end
              compared++;
            end
          end
        end
        for (int i = 0; i < CHAINS; i++) begin
          // first a fixed 1100 run, so a lost or added element shows even on a short chain
          value = k <= longest ? 1'((k / 2) % 2) : 1'($urandom_range(0, 1));
          pattern[i].push_back(value);
          scan_in[i] = value;
        end
        @(negedge clk);
      end
    end

    if (errors == 0 && compared == 0) fail_check("no scan_out bit was compared");
    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, longest %0d, %0d cycles, %0d scan_out bits compared",
               CHAINS, longest, cycles, compared);
    end else begin
      $display("FAIL scan shift: %0d mismatches or listing errors", errors);
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
