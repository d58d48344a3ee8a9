// Row buffer bank with a free read register, for proofs of the sequencer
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

  (* anyseq *) logic [127:0] free_data;

  assign rd_data = free_data;

endmodule
