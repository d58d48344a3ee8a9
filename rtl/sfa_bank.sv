// One row buffer macro with its address (G2) and read data (G3) registers
module sfa_bank #(
  parameter int ROW_BANK = 0,
  parameter int COL_BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         row_en,
  input  logic [2:0]   row_slot,
  input  logic         col_en,
  input  logic [5:0]   col_word,
  input  logic         wr_en,
  input  logic [4:0]   wr_macro,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wd,

  input  logic         bist_active,
  input  logic [7:0]   bist_addr,
  input  logic         bist_ce,
  input  logic         bist_we,

  output logic [127:0] rd_data
);

  localparam logic [4:0] INDEX = 5'(4 * ROW_BANK + COL_BANK);

  // functional decode
  logic       read;
  logic       write;
  logic [4:0] slot_base;
  logic [7:0] read_addr;

  assign read = row_en & col_en;
  assign write = wr_en & (wr_macro == INDEX);
  assign slot_base = {2'b00, row_slot} + {row_slot, 2'b00};
  assign read_addr = {slot_base, 3'b000} + {2'b00, col_word};

  // G2 with the BIST mux in front
  logic       ce_q;
  logic       we_q;
  logic [7:0] addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else if (bist_active) begin
      ce_q <= bist_ce;
      we_q <= bist_we;
    end else begin
      ce_q <= read | write;
      we_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active) begin
      addr_q <= bist_addr;
    end else if (write) begin
      addr_q <= wr_addr;
    end else begin
      addr_q <= read_addr;
    end
  end

  // macro
  logic [127:0] macro_rd;

  sfa_sram_256x128 u_sram (
    .clk  (clk),
    .ce   (ce_q),
    .we   (we_q),
    .addr (addr_q),
    .wd   (wd),
    .rd   (macro_rd)
  );

  // G3 behind a gate that opens in the cycle the macro reads
  logic read_q;
  logic rd_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q & ~we_q;
    end
  end

  sfa_clock_gate u_rd_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= macro_rd;
  end

  // The gather never reads the macro that it writes in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_n && !bist_active) begin
      assert (!(read && write));
    end
  end

endmodule
