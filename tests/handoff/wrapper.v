// zunyite_sfa from its hand-off views, with a register before pix_in_data[0] and after pix_out_data[0]
module handoff_wrapper (
  input  clk,
  input  d,
  output q
);

  wire launch_qn;
  wire block_out;
  wire [62:0] block_out_high;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_qn));

  zunyite_sfa block (
    .core_clk(clk),
    .pix_in_data({63'b0, launch_qn}),
    .pix_out_data({block_out_high, block_out})
  );

  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_out), .QN(capture_qn));

  assign q = capture_qn;

endmodule
