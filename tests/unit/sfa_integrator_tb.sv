// Unit testbench of sfa_integrator against a behavioural model of the rotation rules
`timescale 1ps / 100fs

module tb;
  import sfa_pkg::*;

  localparam real CORE_HALF = 354.6;
  localparam int MAX_ERRORS = 20;

  int cycles = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  // ports
  logic        gyro_valid = 1'b0;
  logic        gyro_ready;
  logic [95:0] gyro_data = '0;
  logic        sof_valid;
  logic [47:0] sof_time = '0;
  logic        sof_ref = 1'b0;
  logic        sof_ready;
  cfg_t        cfg_rx = '0;
  logic        sfq_push;
  sf_entry_t   sfq_entry;
  logic        sfq_full = 1'b0;

  // The row buffer raises sof_valid only in a cycle with sof_ready high.
  logic sof_want = 1'b0;

  assign sof_valid = sof_want && sof_ready;

  sfa_integrator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .gyro_valid (gyro_valid),
    .gyro_ready (gyro_ready),
    .gyro_data  (gyro_data),
    .sof_valid  (sof_valid),
    .sof_time   (sof_time),
    .sof_ref    (sof_ref),
    .sof_ready  (sof_ready),
    .cfg_rx     (cfg_rx),
    .sfq_push   (sfq_push),
    .sfq_entry  (sfq_entry),
    .sfq_full   (sfq_full)
  );

  // model
  int          m_theta [3];
  int          m_omega [3];
  longint      m_ts;
  cfg_t        m_active;
  sf_entry_t   expected [$];

  function automatic longint clamp_dt(longint value);
    if (value > 64'sd1048575) begin
      return 64'sd1048575;
    end
    if (value < -64'sd1048576) begin
      return -64'sd1048576;
    end
    return value;
  endfunction

  function automatic int sat32(longint value);
    if (value > 64'sd2147483647) begin
      return 32'sh7fffffff;
    end
    if (value < -64'sd2147483648) begin
      return 32'sh80000000;
    end
    return int'(value);
  endfunction

  task automatic model_reset();
    for (int axis = 0; axis < 3; axis++) begin
      m_theta[axis] = 0;
      m_omega[axis] = 0;
    end
    m_ts = 0;
    m_active = '0;
    expected.delete();
  endtask

  task automatic model_sample(logic [95:0] data);
    longint t;
    longint dt;
    int rate [3];
    t = longint'(data[95:48]);
    rate[0] = int'(signed'(data[15:0]));
    rate[1] = int'(signed'(data[31:16]));
    rate[2] = int'(signed'(data[47:32]));
    dt = clamp_dt(t - m_ts);
    for (int axis = 0; axis < 3; axis++) begin
      m_theta[axis] = sat32(longint'(m_theta[axis]) + ((longint'(rate[axis]) * dt) >>> 6));
      m_omega[axis] = rate[axis];
    end
    m_ts = t;
  endtask

  task automatic model_start(logic [47:0] t0, logic is_ref, cfg_t cfg);
    longint dt;
    sf_entry_t entry;
    if (is_ref) begin
      m_active = cfg;
      dt = clamp_dt(longint'(t0) + longint'(signed'(m_active.offset)) - m_ts);
      for (int axis = 0; axis < 3; axis++) begin
        m_theta[axis] = int'(-((longint'(m_omega[axis]) * dt) >>> 6));
      end
    end
    entry.theta_x = m_theta[0];
    entry.theta_y = m_theta[1];
    entry.theta_z = m_theta[2];
    entry.omega_x = 16'(m_omega[0]);
    entry.omega_y = 16'(m_omega[1]);
    entry.omega_z = 16'(m_omega[2]);
    entry.time_sample = 48'(m_ts);
    entry.ref_frame = is_ref;
    entry.cfg = m_active;
    expected.push_back(entry);
  endtask

  // stimulus
  int          errors = 0;
  int          entries_checked = 0;
  int          entries_passed = 0;
  int          samples = 0;
  int          starts = 0;
  int          starts_with_sample = 0;
  int          saturated = 0;
  int          clamped = 0;
  int          full_cycles = 0;
  int          queue_count = 0;
  int          resets = 0;
  logic [47:0] time_now = 48'h0000_1000_0000;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("%s", message);
    end
  endtask

  // In stress phases samples come with extreme rates and long gaps, and
  // reference starts are rare, so that the angles saturate.
  logic stress = 1'b0;
  logic quiet = 1'b0;

  function automatic logic [15:0] random_rate();
    int pick;
    pick = $urandom_range(0, stress ? 2 : 9);
    if (pick == 0) begin
      return 16'($urandom);
    end
    if (pick == 1) begin
      return ($urandom_range(0, 1) == 1) ? 16'sh7fff : 16'sh8000;
    end
    return 16'($signed($urandom_range(0, 32768)) - 16384);
  endfunction

  function automatic logic [47:0] random_step();
    int pick;
    pick = $urandom_range(0, 19);
    if (pick == 0 || (stress && pick < 10)) begin
      return 48'($urandom_range(1048576, 1 << 30));
    end
    if (pick == 1) begin
      return -48'($urandom_range(1, 1 << 22));
    end
    if (pick == 2) begin
      return 48'd0;
    end
    return 48'($urandom_range(1, 40000));
  endfunction

  function automatic cfg_t random_cfg();
    cfg_t cfg;
    cfg.fx = 16'($urandom);
    cfg.fy = 16'($urandom);
    cfg.cx = 16'($urandom);
    cfg.cy = 16'($urandom);
    cfg.ifx = 31'($urandom);
    cfg.ify = 31'($urandom);
    if ($urandom_range(0, 3) == 0) begin
      cfg.offset = $urandom;
    end else begin
      cfg.offset = 32'($signed($urandom_range(0, 200000)) - 100000);
    end
    return cfg;
  endfunction

  // The readies are registers, so they are checked from the second edge of a reset on.
  logic in_reset = 1'b0;

  always @(posedge clk) begin
    in_reset <= !rst_n;
    if (!rst_n) begin
      if (in_reset && (gyro_ready !== 1'b0 || sof_ready !== 1'b0)) begin
        fail("a ready is high in reset");
      end
      model_reset();
      queue_count <= 0;
      sfq_full <= 1'b0;
      gyro_valid <= 1'b0;
      sof_want <= 1'b0;
    end else begin
      // accepted events, sample first
      if (gyro_valid && gyro_ready) begin
        if (clamp_dt(longint'(gyro_data[95:48]) - m_ts) != longint'(gyro_data[95:48]) - m_ts) begin
          clamped++;
        end
        model_sample(gyro_data);
        samples++;
      end
      if (sof_valid) begin
        if (gyro_valid && gyro_ready) begin
          starts_with_sample++;
        end
        model_start(sof_time, sof_ref, cfg_rx);
        starts++;
      end
      for (int axis = 0; axis < 3; axis++) begin
        if (m_theta[axis] == 32'sh7fffffff || m_theta[axis] == 32'sh80000000) begin
          saturated++;
        end
      end

      // pushed entries
      if (sfq_push) begin
        if (sfq_full) begin
          fail("push into a full queue");
        end
        if (expected.size() == 0) begin
          fail("push without a subframe start");
        end else begin
          sf_entry_t want;
          want = expected.pop_front();
          if (sfq_entry !== want) begin
            fail($sformatf("entry %0d: got %h, expected %h", entries_checked, sfq_entry, want));
          end else begin
            entries_passed++;
          end
          entries_checked++;
        end
      end

      // subframe queue, drained by a stand-in builder
      begin
        int next_count;
        next_count = queue_count;
        if (sfq_push) begin
          next_count++;
        end
        if (queue_count > 0 && $urandom_range(0, 5) == 0) begin
          next_count--;
        end
        if (next_count > 2) begin
          fail("queue overflow");
          next_count = 2;
        end
        queue_count <= next_count;
        sfq_full <= next_count == 2;
        if (sfq_full) begin
          full_cycles++;
        end
      end

      // new sample
      if (!gyro_valid || gyro_ready) begin
        if (!quiet && $urandom_range(0, 3) == 0) begin
          logic [47:0] step;
          step = random_step();
          time_now = time_now + step;
          gyro_valid <= 1'b1;
          gyro_data <= {time_now, random_rate(), random_rate(), random_rate()};
        end else begin
          gyro_valid <= 1'b0;
        end
      end

      // new subframe start
      if (!sof_want || sof_valid) begin
        if (!quiet && $urandom_range(0, stress ? 40 : 5) == 0) begin
          sof_want <= 1'b1;
          sof_ref <= $urandom_range(0, stress ? 8 : 2) == 0;
          sof_time <= time_now + 48'($signed($urandom_range(0, 100000)) - 50000);
        end else begin
          sof_want <= 1'b0;
        end
      end

      // configuration from the register file
      if ($urandom_range(0, 30) == 0) begin
        cfg_rx <= random_cfg();
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    cfg_rx = random_cfg();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cycle % 2000 == 0) begin
        stress = $urandom_range(0, 2) == 0;
      end
      // a core reset now and then, with work in flight
      if ($urandom_range(0, 9999) == 0) begin
        rst_n = 1'b0;
        repeat ($urandom_range(1, 4)) @(negedge clk);
        rst_n = 1'b1;
        resets++;
      end
    end
    quiet = 1'b1;
    repeat (200) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries never pushed", expected.size()));
    end
    if (starts_with_sample == 0) begin
      fail("no subframe start came with a sample");
    end
    if (full_cycles == 0) begin
      fail("the queue was never full");
    end
    if (saturated == 0 || clamped == 0) begin
      fail("no angle saturated or no dt was clamped");
    end
    $display("samples %0d, subframe starts %0d, of them with a sample %0d, resets %0d", samples, starts, starts_with_sample, resets);
    $display("clamped dt %0d, saturated angle cycles %0d, queue full cycles %0d", clamped, saturated, full_cycles);
    $display("sfa_integrator_tb: %0d passed, %0d failed", entries_passed, errors);
    if (errors != 0) begin
      $fatal(1, "sfa_integrator_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
