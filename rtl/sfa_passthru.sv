// Video pass-through, two register stages without reset
module sfa_passthru (
  input  logic         clk,
  input  logic         vid_in_valid,
  input  logic [7:0]   vid_in_tag,
  input  logic [255:0] vid_in_data,
  output logic         vid_out_valid,
  output logic [7:0]   vid_out_tag,
  output logic [255:0] vid_out_data
);

  logic [264:0] stage1_q;
  logic [264:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= {vid_in_valid, vid_in_tag, vid_in_data};
    stage2_q <= stage1_q;
  end

  assign {vid_out_valid, vid_out_tag, vid_out_data} = stage2_q;

endmodule
