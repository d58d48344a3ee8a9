// Serial engine of the homography builder.
// A step counter walks a microcode table that issues one operation of the row
// program a cycle, either to the shared multiplier or to the adder, and both
// write back into a twelve-entry register file. The table holds the program's
// 68 operations in an order that keeps the multiplier pipeline full, so a row
// takes 70 steps. At the last step the six results wait for the output buffer.
module sfa_hom_engine
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start,
  input  logic signed [31:0] theta_x,
  input  logic signed [31:0] theta_y,
  input  logic signed [31:0] theta_z,
  input  logic signed [15:0] omega_x,
  input  logic signed [15:0] omega_y,
  input  logic signed [15:0] omega_z,
  input  logic [15:0]        fx,
  input  logic [15:0]        fy,
  input  logic [15:0]        cx,
  input  logic [15:0]        cy,
  input  logic [30:0]        ifx,
  input  logic [30:0]        ify,
  input  logic signed [20:0] row_dt,
  input  logic [9:0]         row,
  output logic               busy,

  output logic               result_valid,
  input  logic               result_ready,
  output logic [31:0]        xs,
  output logic [31:0]        ys,
  output logic [31:0]        ws,
  output logic [31:0]        h00,
  output logic [31:0]        h10,
  output logic [31:0]        h20
);

  localparam int REGS = 12;
  localparam logic [6:0] LAST_STEP = 7'd69;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_MUL,
    OP_ADD,
    OP_SUB
  } op_t;

  // operand and destination codes
  localparam logic [4:0] R0 = 5'd0;
  localparam logic [4:0] R1 = 5'd1;
  localparam logic [4:0] R2 = 5'd2;
  localparam logic [4:0] R3 = 5'd3;
  localparam logic [4:0] R4 = 5'd4;
  localparam logic [4:0] R5 = 5'd5;
  localparam logic [4:0] R6 = 5'd6;
  localparam logic [4:0] R7 = 5'd7;
  localparam logic [4:0] R8 = 5'd8;
  localparam logic [4:0] R9 = 5'd9;
  localparam logic [4:0] R10 = 5'd10;
  localparam logic [4:0] R11 = 5'd11;
  localparam logic [4:0] SRC_ONE = 5'd12;
  localparam logic [4:0] SRC_TX = 5'd13;
  localparam logic [4:0] SRC_TY = 5'd14;
  localparam logic [4:0] SRC_TZ = 5'd15;
  localparam logic [4:0] SRC_WX = 5'd16;
  localparam logic [4:0] SRC_WY = 5'd17;
  localparam logic [4:0] SRC_WZ = 5'd18;
  localparam logic [4:0] SRC_IFX = 5'd19;
  localparam logic [4:0] SRC_IFY = 5'd20;
  localparam logic [4:0] SRC_T = 5'd21;
  localparam logic [4:0] SRC_FX = 5'd22;
  localparam logic [4:0] SRC_FY = 5'd23;
  localparam logic [4:0] SRC_CX = 5'd24;
  localparam logic [4:0] SRC_CY = 5'd25;
  localparam logic [4:0] SRC_V = 5'd26;

  typedef struct packed {
    op_t        op;
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] d;
    logic [5:0] shift;
  } uop_t;

  // step counter
  logic       busy_q;
  logic [6:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      busy_q <= 1'b1;
      step_q <= '0;
    end else if (busy_q && step_q != LAST_STEP) begin
      step_q <= step_q + 7'd1;
    end else if (busy_q && result_ready) begin
      busy_q <= 1'b0;
    end
  end

  assign busy = busy_q;
  assign result_valid = busy_q && step_q == LAST_STEP;

  // microcode
  // Port a takes the registers, ONE, theta, omega and the inverse focal
  // lengths, port b the registers, T, the focal lengths, the principal point
  // and V. A destination is written one cycle (ADD, SUB) or three cycles (MUL)
  // after its step, and a register is given to a new value as soon as the
  // last reader of the old one has issued, so the order of writes is not
  // the order of the steps.
  uop_t uop;

  always_comb begin
    case (step_q)
      7'd0:  uop = '{OP_MUL, SRC_WX,  SRC_T,   R0,  6'd6};   //  1  MUL t1,WX,T,6
      7'd1:  uop = '{OP_MUL, SRC_WY,  SRC_T,   R0,  6'd6};   //  2  MUL t1,WY,T,6
      7'd2:  uop = '{OP_MUL, SRC_WZ,  SRC_T,   R0,  6'd6};   //  3  MUL t1,WZ,T,6
      7'd3:  uop = '{OP_MUL, SRC_IFX, SRC_CX,  R2,  6'd12};  // 12  MUL AX,CX,IFX,12
      7'd4:  uop = '{OP_ADD, SRC_TX,  R0,      R1,  6'd0};   //  1  ADD PX,TX,t1
      7'd5:  uop = '{OP_ADD, SRC_TY,  R0,      R0,  6'd0};   //  2  ADD PY,TY,t1
      7'd6:  uop = '{OP_ADD, SRC_TZ,  R0,      R3,  6'd0};   //  3  ADD PZ,TZ,t1
      7'd7:  uop = '{OP_MUL, R1,      R1,      R4,  6'd31};  //  4  MUL HXX,PX,PX,31
      7'd8:  uop = '{OP_MUL, R0,      R0,      R5,  6'd31};  //  4  MUL HYY,PY,PY,31
      7'd9:  uop = '{OP_MUL, R3,      R3,      R6,  6'd31};  //  4  MUL HZZ,PZ,PZ,31
      7'd10: uop = '{OP_MUL, R1,      R0,      R7,  6'd31};  //  5  MUL HXY,PX,PY,31
      7'd11: uop = '{OP_MUL, R1,      R3,      R9,  6'd31};  //  5  MUL HXZ,PX,PZ,31
      7'd12: uop = '{OP_MUL, R0,      R3,      R10, 6'd31};  //  5  MUL HYZ,PY,PZ,31
      7'd13: uop = '{OP_SUB, SRC_ONE, R5,      R8,  6'd0};   //  6  SUB t1,ONE,HYY
      7'd14: uop = '{OP_SUB, SRC_ONE, R4,      R8,  6'd0};   //  7  SUB t1,ONE,HXX
      7'd15: uop = '{OP_SUB, R8,      R6,      R6,  6'd0};   //  6  SUB R00,t1,HZZ
      7'd16: uop = '{OP_SUB, R8,      R6,      R4,  6'd0};   //  7  SUB R11,t1,HZZ
      7'd17: uop = '{OP_SUB, SRC_ONE, R4,      R8,  6'd0};   //  8  SUB t1,ONE,HXX
      7'd18: uop = '{OP_SUB, R7,      R3,      R5,  6'd0};   //  9  SUB R01,HXY,PZ
      7'd19: uop = '{OP_SUB, R8,      R5,      R3,  6'd0};   //  8  SUB R22,t1,HYY
      7'd20: uop = '{OP_ADD, R7,      R3,      R7,  6'd0};   //  9  ADD R10,HXY,PZ
      7'd21: uop = '{OP_ADD, R9,      R0,      R0,  6'd0};   // 10  ADD R02,HXZ,PY
      7'd22: uop = '{OP_SUB, R9,      R0,      R8,  6'd0};   // 10  SUB R20,HXZ,PY
      7'd23: uop = '{OP_SUB, R10,     R1,      R1,  6'd0};   // 11  SUB R12,HYZ,PX
      7'd24: uop = '{OP_ADD, R10,     R1,      R9,  6'd0};   // 11  ADD R21,HYZ,PX
      7'd25: uop = '{OP_MUL, SRC_IFY, SRC_CY,  R2,  6'd12};  // 12  MUL AY,CY,IFY,12
      7'd26: uop = '{OP_MUL, R2,      R6,      R10, 6'd30};  // 13  MUL t1,AX,R00,30
      7'd27: uop = '{OP_MUL, R2,      R7,      R0,  6'd30};  // 14  MUL t1,AX,R10,30
      7'd28: uop = '{OP_MUL, R2,      R8,      R1,  6'd30};  // 15  MUL t1,AX,R20,30
      7'd29: uop = '{OP_MUL, R2,      R5,      R10, 6'd30};  // 13  MUL t1,AY,R01,30
      7'd30: uop = '{OP_SUB, R0,      R10,     R0,  6'd0};   // 13  SUB t2,R02,t1
      7'd31: uop = '{OP_SUB, R1,      R0,      R11, 6'd0};   // 14  SUB t2,R12,t1
      7'd32: uop = '{OP_MUL, R2,      R4,      R1,  6'd30};  // 14  MUL t1,AY,R11,30
      7'd33: uop = '{OP_SUB, R0,      R10,     R0,  6'd0};   // 13  SUB M02,t2,t1
      7'd34: uop = '{OP_SUB, R3,      R1,      R2,  6'd0};   // 15  SUB t2,R22,t1
      7'd35: uop = '{OP_MUL, R2,      R9,      R3,  6'd30};  // 15  MUL t1,AY,R21,30
      7'd36: uop = '{OP_SUB, R11,     R1,      R1,  6'd0};   // 14  SUB M12,t2,t1
      7'd37: uop = '{OP_MUL, SRC_IFX, R8,      R3,  6'd38};  // 16  MUL H20,R20,IFX,38
      7'd38: uop = '{OP_MUL, SRC_IFY, R9,      R6,  6'd38};  // 16  MUL H21,R21,IFY,38
      7'd39: uop = '{OP_SUB, R2,      R3,      R2,  6'd0};   // 15  SUB M22,t2,t1
      7'd40: uop = '{OP_MUL, R6,      SRC_FX,  R5,  6'd17};  // 17  MUL t1,FX,R00,17
      7'd41: uop = '{OP_MUL, R8,      SRC_CX,  R7,  6'd17};  // 17  MUL t2,CX,R20,17
      7'd42: uop = '{OP_MUL, R5,      SRC_FX,  R5,  6'd17};  // 18  MUL t1,FX,R01,17
      7'd43: uop = '{OP_MUL, R9,      SRC_CX,  R8,  6'd17};  // 18  MUL t2,CX,R21,17
      7'd44: uop = '{OP_MUL, R7,      SRC_FY,  R7,  6'd17};  // 19  MUL t1,FY,R10,17
      7'd45: uop = '{OP_ADD, R5,      R7,      R7,  6'd0};   // 17  ADD t1,t1,t2
      7'd46: uop = '{OP_MUL, R8,      SRC_CY,  R5,  6'd17};  // 19  MUL t2,CY,R20,17
      7'd47: uop = '{OP_MUL, SRC_IFX, R7,      R4,  6'd27};  // 17  MUL H00,t1,IFX,27
      7'd48: uop = '{OP_ADD, R5,      R8,      R4,  6'd0};   // 18  ADD t1,t1,t2
      7'd49: uop = '{OP_MUL, R4,      SRC_FY,  R7,  6'd17};  // 20  MUL t1,FY,R11,17
      7'd50: uop = '{OP_MUL, SRC_IFY, R4,      R5,  6'd27};  // 18  MUL H01,t1,IFY,27
      7'd51: uop = '{OP_ADD, R7,      R5,      R5,  6'd0};   // 19  ADD t1,t1,t2
      7'd52: uop = '{OP_MUL, R9,      SRC_CY,  R0,  6'd17};  // 20  MUL t2,CY,R21,17
      7'd53: uop = '{OP_MUL, SRC_IFX, R5,      R0,  6'd27};  // 19  MUL H10,t1,IFX,27
      7'd54: uop = '{OP_MUL, R0,      SRC_FX,  R7,  6'd17};  // 21  MUL t1,FX,M02,17
      7'd55: uop = '{OP_MUL, R2,      SRC_CX,  R1,  6'd17};  // 21  MUL t2,CX,M22,17
      7'd56: uop = '{OP_ADD, R7,      R0,      R1,  6'd0};   // 20  ADD t1,t1,t2
      7'd57: uop = '{OP_MUL, R1,      SRC_FY,  R1,  6'd17};  // 22  MUL t1,FY,M12,17
      7'd58: uop = '{OP_MUL, SRC_IFY, R1,      R5,  6'd27};  // 20  MUL H11,t1,IFY,27
      7'd59: uop = '{OP_ADD, R7,      R1,      R7,  6'd0};   // 21  ADD H02,t1,t2
      7'd60: uop = '{OP_MUL, R2,      SRC_CY,  R5,  6'd17};  // 22  MUL t2,CY,M22,17
      7'd61: uop = '{OP_MUL, R5,      SRC_V,   R1,  6'd11};  // 23  MUL t1,V,H01,11
      7'd62: uop = '{OP_MUL, R5,      SRC_V,   R5,  6'd11};  // 24  MUL t1,V,H11,11
      7'd63: uop = '{OP_MUL, R6,      SRC_V,   R1,  6'd0};   // 25  MUL t1,V,H21,0
      7'd64: uop = '{OP_ADD, R1,      R5,      R1,  6'd0};   // 22  ADD H12,t1,t2
      7'd65: uop = '{OP_ADD, R7,      R1,      R5,  6'd0};   // 23  ADD XS,H02,t1
      7'd66: uop = '{OP_ADD, R1,      R5,      R1,  6'd0};   // 24  ADD YS,H12,t1
      7'd67: uop = '{OP_ADD, R2,      R1,      R2,  6'd0};   // 25  ADD WS,M22,t1
      default: uop = '{OP_NONE, R0, R0, R0, 6'd0};
    endcase
  end

  // register file and operand read
  logic signed [31:0] regs_q [REGS];
  logic signed [31:0] read_a;
  logic signed [31:0] read_b;

  always_comb begin
    case (uop.a)
      SRC_ONE: read_a = 32'sh40000000;
      SRC_TX: read_a = theta_x;
      SRC_TY: read_a = theta_y;
      SRC_TZ: read_a = theta_z;
      SRC_WX: read_a = 32'(omega_x);
      SRC_WY: read_a = 32'(omega_y);
      SRC_WZ: read_a = 32'(omega_z);
      SRC_IFX: read_a = 32'(ifx);
      SRC_IFY: read_a = 32'(ify);
      default: read_a = (uop.a < 5'(REGS)) ? regs_q[uop.a[3:0]] : 32'sd0;
    endcase
  end

  always_comb begin
    case (uop.b)
      SRC_T: read_b = 32'(row_dt);
      SRC_FX: read_b = 32'(fx);
      SRC_FY: read_b = 32'(fy);
      SRC_CX: read_b = 32'(cx);
      SRC_CY: read_b = 32'(cy);
      SRC_V: read_b = 32'(row);
      default: read_b = (uop.b < 5'(REGS)) ? regs_q[uop.b[3:0]] : 32'sd0;
    endcase
  end

  // issue
  // The operands are held twice so that each bit drives one 16x16 product
  // (and the adder) rather than two, which keeps the product stage in time.
  logic signed [31:0] opa_q;
  logic signed [31:0] opb_q;
  logic signed [31:0] opa_copy_q;
  logic signed [31:0] opb_copy_q;
  logic               add_valid_q;
  logic               add_sub_q;
  logic               mul_valid_q [3];
  logic [3:0]         dst_q [3];
  logic [5:0]         shift_q [3];

  always_ff @(posedge clk) begin
    opa_q <= read_a;
    opb_q <= read_b;
    opa_copy_q <= read_a;
    opb_copy_q <= read_b;
    add_sub_q <= uop.op == OP_SUB;
    dst_q[0] <= uop.d[3:0];
    shift_q[0] <= uop.shift;
    for (int stage = 1; stage < 3; stage++) begin
      dst_q[stage] <= dst_q[stage - 1];
      shift_q[stage] <= shift_q[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid_q <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        mul_valid_q[stage] <= 1'b0;
      end
    end else begin
      add_valid_q <= busy_q && (uop.op == OP_ADD || uop.op == OP_SUB);
      mul_valid_q[0] <= busy_q && uop.op == OP_MUL;
      for (int stage = 1; stage < 3; stage++) begin
        mul_valid_q[stage] <= mul_valid_q[stage - 1];
      end
    end
  end

  // adder, one stage
  logic signed [32:0] add_sum;
  logic signed [31:0] add_result;

  always_comb begin
    if (add_sub_q) begin
      add_sum = 33'(opa_q) - 33'(opb_q);
    end else begin
      add_sum = 33'(opa_q) + 33'(opb_q);
    end
    if (add_sum[32] != add_sum[31]) begin
      add_result = add_sum[32] ? 32'sh80000000 : 32'sh7fffffff;
    end else begin
      add_result = add_sum[31:0];
    end
  end

  // multiplier: 16x16 partial products
  logic signed [31:0] pp_hh_q;
  logic signed [31:0] pp_hl_q;
  logic signed [31:0] pp_lh_q;
  logic [31:0]        pp_ll_q;

  always_ff @(posedge clk) begin
    pp_hh_q <= $signed(opa_q[31:16]) * $signed(opb_q[31:16]);
    pp_hl_q <= $signed(opa_copy_q[31:16]) * $signed({1'b0, opb_copy_q[15:0]});
    pp_lh_q <= $signed({1'b0, opa_copy_q[15:0]}) * $signed(opb_copy_q[31:16]);
    pp_ll_q <= opa_q[15:0] * opb_q[15:0];
  end

  // multiplier: sum
  logic signed [63:0] product_q;
  logic signed [47:0] product_high;

  assign product_high = (48'(pp_hh_q) <<< 16) + 48'(pp_hl_q) + 48'(pp_lh_q) + 48'(pp_ll_q[31:16]);

  always_ff @(posedge clk) begin
    product_q <= {product_high, pp_ll_q[15:0]};
  end

  // multiplier: shift and saturate
  logic signed [63:0] product_shifted;
  logic signed [31:0] mul_result;

  assign product_shifted = product_q >>> shift_q[2];

  always_comb begin
    if (product_shifted[63:31] != {33{product_shifted[63]}}) begin
      mul_result = product_shifted[63] ? 32'sh80000000 : 32'sh7fffffff;
    end else begin
      mul_result = product_shifted[31:0];
    end
  end

  // write back
  always_ff @(posedge clk) begin
    for (int index = 0; index < REGS; index++) begin
      if (mul_valid_q[2] && dst_q[2] == 4'(index)) begin
        regs_q[index] <= mul_result;
      end else if (add_valid_q && dst_q[0] == 4'(index)) begin
        regs_q[index] <= add_result;
      end
    end
  end

  // results as left by the last step
  assign h00 = regs_q[4];
  assign h10 = regs_q[0];
  assign h20 = regs_q[3];
  assign xs = regs_q[5];
  assign ys = regs_q[1];
  assign ws = regs_q[2];

  // one write a register a cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(mul_valid_q[2] && add_valid_q && dst_q[2] == dst_q[0]));
    end
  end

endmodule
