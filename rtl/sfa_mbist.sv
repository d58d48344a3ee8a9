// March C- BIST of the 32 row buffer macros
// The controller walks the six March C- elements over all 256 addresses, first
// with a solid and then with a checkerboard background, issuing one operation a
// cycle to every macro at once. A read leaves our registers at edge n, is taken
// by the bank's G2 register at n+1 and by the macro at n+2, and sits in G3 after
// n+3, so its check flags ride three stages behind and the mismatch enters
// fail_q at n+4.
module sfa_mbist
  import sfa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     bist_start,
  output logic                     bist_start_ack,
  output logic                     bist_start_accepted,
  input  logic                     core_idle,
  output logic                     bist_active,
  output logic [7:0]               bist_addr,
  output logic                     bist_we,
  output logic                     bist_ce,
  output logic [127:0]             bist_wd,
  input  logic [MACROS-1:0][127:0] rd_data,
  output logic                     bist_running,
  output logic                     bist_done,
  output logic                     bist_pass,
  output logic [MACROS-1:0]        bist_fail
);

  logic start_accept;
  logic gated_clk;

  logic running_q;
  logic issuing_q;
  logic checker_q;
  logic [5:0] element_q;
  logic [7:0] address_q;
  logic second_q;
  logic paired_q;

  logic [7:0] addr_q;
  logic we_q;
  logic ce_q;
  logic data_even_q;
  logic data_odd_q;

  logic read1_q;
  logic even1_q;
  logic odd1_q;
  logic read2_q;
  logic even2_q;
  logic odd2_q;
  logic check_q;
  logic expect_even_q;
  logic expect_odd_q;
  logic [4:0] drain_q;

  logic [MACROS-1:0] fail_q;
  logic [MACROS-1:0] mismatch;
  logic done_q;
  logic pass_q;
  logic ack_q;
  logic accepted_q;

  logic down;
  logic op_write;
  logic op_value;
  logic [7:0] op_address;
  logic last_op;

  // start handshake
  assign start_accept = bist_start & core_idle & ~running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      ack_q <= bist_start;
      accepted_q <= start_accept;
    end
  end

  // The gate stays open in reset so that the synchronous reset reaches the
  // results.
  sfa_clock_gate u_gate (
    .clk     (clk),
    .enable  (running_q | bist_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Operation decode. The element is one-hot to keep the next write data
  // short: w0, r0 w1, r1 w0, r0 w1 down, r1 w0 down, r0.
  assign down = element_q[3] | element_q[4];
  assign op_write = element_q[0] | (paired_q & second_q);
  assign op_value = ((element_q[1] | element_q[3]) & second_q) | ((element_q[2] | element_q[4]) & ~second_q);
  assign op_address = down ? ~address_q : address_q;
  assign last_op = checker_q & element_q[5] & (address_q == 8'hFF);

  // run control
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      issuing_q <= 1'b0;
      ce_q <= 1'b0;
      drain_q <= '0;
    end else begin
      ce_q <= issuing_q;
      drain_q <= {drain_q[3:0], issuing_q & last_op};
      if (start_accept) begin
        running_q <= 1'b1;
        issuing_q <= 1'b1;
      end else begin
        if (issuing_q & last_op) begin
          issuing_q <= 1'b0;
        end
        if (drain_q[4]) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // March position. Every counter wraps back to its start at the end of a
  // run, so a start needs no load and only reset sets them. paired_q marks
  // the two-operation elements 1 to 4 ahead of time for the address step.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      checker_q <= 1'b0;
      element_q <= 6'b000001;
      address_q <= 8'd0;
      second_q <= 1'b0;
      paired_q <= 1'b0;
    end else if (issuing_q) begin
      if (paired_q & ~second_q) begin
        second_q <= 1'b1;
      end else begin
        second_q <= 1'b0;
        address_q <= address_q + 8'd1;
        if (address_q == 8'hFF) begin
          element_q <= {element_q[4:0], element_q[5]};
          paired_q <= |element_q[3:0];
          if (element_q[5]) begin
            checker_q <= ~checker_q;
          end
        end
      end
    end
  end

  // Background bits of the word, even and odd bit positions. The checkerboard
  // holds 0xAA.. at even addresses and 0x55.. at odd ones for a value of 0.
  always_ff @(posedge gated_clk) begin
    if (issuing_q) begin
      addr_q <= op_address;
      we_q <= op_write;
      data_even_q <= op_value ^ (checker_q & op_address[0]);
      data_odd_q <= op_value ^ (checker_q & ~op_address[0]);
    end
  end

  assign bist_addr = addr_q;
  assign bist_we = we_q;
  assign bist_ce = ce_q;
  assign bist_wd = {64{data_odd_q, data_even_q}};

  // check flags follow the read through G2, the macro and G3
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      read1_q <= ce_q & ~we_q;
      read2_q <= read1_q;
      check_q <= read2_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    even1_q <= data_even_q;
    odd1_q <= data_odd_q;
    even2_q <= even1_q;
    odd2_q <= odd1_q;
    expect_even_q <= even2_q;
    expect_odd_q <= odd2_q;
  end

  // comparators on the G3 registers
  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    logic [63:0] even_bits;
    logic [63:0] odd_bits;
    logic even_bad;
    logic odd_bad;

    for (genvar i = 0; i < 64; i++) begin : g_split
      assign even_bits[i] = rd_data[m][2*i];
      assign odd_bits[i] = rd_data[m][2*i+1];
    end

    assign even_bad = expect_even_q ? ~&even_bits : |even_bits;
    assign odd_bad = expect_odd_q ? ~&odd_bits : |odd_bits;
    assign mismatch[m] = even_bad | odd_bad;
  end

  // results
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      fail_q <= '0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else if (start_accept) begin
      fail_q <= '0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
    end else begin
      if (check_q) begin
        fail_q <= fail_q | mismatch;
      end
      if (drain_q[4]) begin
        done_q <= 1'b1;
        pass_q <= ~|fail_q;
      end
    end
  end

  assign bist_start_ack = ack_q;
  assign bist_start_accepted = accepted_q;
  assign bist_active = running_q;
  assign bist_running = running_q;
  assign bist_done = done_q;
  assign bist_pass = pass_q;
  assign bist_fail = fail_q;

endmodule
