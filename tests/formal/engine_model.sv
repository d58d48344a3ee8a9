// Homography engine with free outputs, any timing and any values
module sfa_hom_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] theta_x,
  input  logic [31:0] theta_y,
  input  logic [31:0] theta_z,
  input  logic [15:0] omega_x,
  input  logic [15:0] omega_y,
  input  logic [15:0] omega_z,
  input  logic [15:0] fx,
  input  logic [15:0] fy,
  input  logic [15:0] cx,
  input  logic [15:0] cy,
  input  logic [30:0] ifx,
  input  logic [30:0] ify,
  input  logic [20:0] row_dt,
  input  logic [9:0]  row,
  output logic        busy,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [31:0] xs,
  output logic [31:0] ys,
  output logic [31:0] ws,
  output logic [31:0] h00,
  output logic [31:0] h10,
  output logic [31:0] h20
);

  (* anyseq *) logic [193:0] free_outputs;

  assign {busy, result_valid, xs, ys, ws, h00, h10, h20} = free_outputs;

endmodule
