// Row buffer macro with a free read port, any value at any time
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  (* anyseq *) logic [127:0] free_data;

  assign rd_out = free_data;

endmodule
