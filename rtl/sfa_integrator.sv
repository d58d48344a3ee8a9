// Gyroscope integrator and source of the subframe entries.
// Samples and subframe starts are handled one at a time by a short sequence
// that shares one rate x dt multiplier over the three axes. A start that
// arrives with a sample waits in the pending register, and a reference start
// reloads the active set and the zero pose before its entry is pushed.
module sfa_integrator
  import sfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        gyro_valid,
  output logic        gyro_ready,
  input  logic [95:0] gyro_data,

  input  logic        sof_valid,
  input  logic [47:0] sof_time,
  input  logic        sof_ref,
  output logic        sof_ready,

  input  cfg_t        cfg_rx,

  output logic        sfq_push,
  output sf_entry_t   sfq_entry,
  input  logic        sfq_full
);

  typedef enum logic [1:0] {
    S_IDLE,
    S_RUN,
    S_PUSH
  } state_t;

  // steps of a run
  localparam logic [2:0] STEP_CLAMP = 3'd1;
  localparam logic [2:0] STEP_FIRST_ANGLE = 3'd3;
  localparam logic [2:0] STEP_LAST = 3'd5;

  state_t state_q;
  state_t state_next;
  logic [2:0] step_q;

  logic job_sof_q;
  logic job_sof_next;
  logic gyro_ready_q;
  logic sof_ready_q;
  logic sof_pend_q;
  logic sof_ref_q;
  logic [47:0] sof_time_q;
  logic [47:0] sample_time_q;

  logic signed [31:0] theta_q [3];
  logic signed [15:0] omega_q [3];
  logic [47:0] ts_q;
  cfg_t active_q;

  logic gyro_take;

  assign gyro_take = gyro_valid && gyro_ready_q;
  assign gyro_ready = gyro_ready_q;
  assign sof_ready = sof_ready_q;

  // sequence
  always_comb begin
    state_next = state_q;
    job_sof_next = job_sof_q;
    case (state_q)
      S_IDLE: begin
        if (gyro_take) begin
          state_next = S_RUN;
          job_sof_next = 1'b0;
        end else if (sof_pend_q) begin
          state_next = sof_ref_q ? S_RUN : S_PUSH;
          job_sof_next = 1'b1;
        end
      end
      S_RUN: begin
        if (step_q == STEP_LAST) begin
          state_next = job_sof_q ? S_PUSH : S_IDLE;
        end
      end
      S_PUSH: begin
        if (!sfq_full) begin
          state_next = S_IDLE;
        end
      end
      default: state_next = S_IDLE;
    endcase
  end

  assign sfq_push = (state_q == S_PUSH) && !sfq_full;

  // sfq_full lags our own push by a cycle. The pending flag is still set in
  // the push cycle, so sof_ready stays low until the flag has caught up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      step_q <= '0;
      job_sof_q <= 1'b0;
      sof_pend_q <= 1'b0;
      gyro_ready_q <= 1'b0;
      sof_ready_q <= 1'b0;
    end else begin
      state_q <= state_next;
      step_q <= (state_q == S_RUN) ? step_q + 3'd1 : 3'd0;
      job_sof_q <= job_sof_next;
      if (sof_valid) begin
        sof_pend_q <= 1'b1;
      end else if (sfq_push) begin
        sof_pend_q <= 1'b0;
      end
      gyro_ready_q <= (state_next == S_IDLE) && !sof_pend_q && !sof_valid;
      sof_ready_q <= (state_next == S_IDLE) && !sof_pend_q && !sof_valid && !sfq_full;
    end
  end

  // captured events
  always_ff @(posedge clk) begin
    if (sof_valid) begin
      sof_time_q <= sof_time;
      sof_ref_q <= sof_ref;
    end
    if (gyro_take) begin
      sample_time_q <= gyro_data[95:48];
    end
  end

  // dt: difference at step 0, offset and clamp at step 1
  logic signed [48:0] diff_q;
  logic signed [49:0] diff_offset;
  logic signed [20:0] dt_q;

  always_ff @(posedge clk) begin
    diff_q <= 49'(job_sof_q ? sof_time_q : sample_time_q) - 49'(ts_q);
  end

  assign diff_offset = 50'(diff_q) + (job_sof_q ? 50'(signed'(active_q.offset)) : 50'sd0);

  always_ff @(posedge clk) begin
    if (step_q == STEP_CLAMP) begin
      if (diff_offset > 50'sd1048575) begin
        dt_q <= 21'sd1048575;
      end else if (diff_offset < -50'sd1048576) begin
        dt_q <= -21'sd1048576;
      end else begin
        dt_q <= diff_offset[20:0];
      end
    end
  end

  // rate x dt: rate select, product
  logic signed [15:0] rate_q;
  logic signed [36:0] prod_q;

  always_ff @(posedge clk) begin
    case (step_q)
      3'd2: rate_q <= omega_q[1];
      3'd3: rate_q <= omega_q[2];
      default: rate_q <= omega_q[0];
    endcase
    prod_q <= rate_q * dt_q;
  end

  // angle update, x at step 3, y at 4, z at 5
  logic [1:0] acc_axis;
  logic acc_valid;
  logic signed [31:0] acc_theta;
  logic signed [30:0] step_angle;
  logic signed [32:0] acc_sum;
  logic signed [31:0] acc_result;

  assign acc_valid = (state_q == S_RUN) && (step_q >= STEP_FIRST_ANGLE);
  assign acc_axis = 2'(step_q - STEP_FIRST_ANGLE);
  assign step_angle = 31'(prod_q >>> 6);

  always_comb begin
    case (acc_axis)
      2'd1: acc_theta = theta_q[1];
      2'd2: acc_theta = theta_q[2];
      default: acc_theta = theta_q[0];
    endcase
  end

  // The zero pose needs no saturation: |rate x dt| >> 6 is below 2^30.
  always_comb begin
    if (job_sof_q) begin
      acc_sum = -33'(step_angle);
    end else begin
      acc_sum = 33'(acc_theta) + 33'(step_angle);
    end
    if (acc_sum > 33'sd2147483647) begin
      acc_result = 32'sh7fffffff;
    end else if (acc_sum < -33'sd2147483648) begin
      acc_result = 32'sh80000000;
    end else begin
      acc_result = acc_sum[31:0];
    end
  end

  // pose state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int axis = 0; axis < 3; axis++) begin
        theta_q[axis] <= '0;
        omega_q[axis] <= '0;
      end
      ts_q <= '0;
      active_q <= '0;
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        if (acc_valid && acc_axis == 2'(axis)) begin
          theta_q[axis] <= acc_result;
        end
      end
      if (gyro_take) begin
        omega_q[0] <= gyro_data[15:0];
        omega_q[1] <= gyro_data[31:16];
        omega_q[2] <= gyro_data[47:32];
      end
      if (step_q == STEP_CLAMP && !job_sof_q) begin
        ts_q <= sample_time_q;
      end
      if (sof_valid && sof_ref) begin
        active_q <= cfg_rx;
      end
    end
  end

  // subframe entry
  assign sfq_entry.theta_x = theta_q[0];
  assign sfq_entry.theta_y = theta_q[1];
  assign sfq_entry.theta_z = theta_q[2];
  assign sfq_entry.omega_x = omega_q[0];
  assign sfq_entry.omega_y = omega_q[1];
  assign sfq_entry.omega_z = omega_q[2];
  assign sfq_entry.time_sample = ts_q;
  assign sfq_entry.ref_frame = sof_ref_q;
  assign sfq_entry.cfg = active_q;

  // handshake rules
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!sof_valid || sof_ready_q);
    end
  end

endmodule
