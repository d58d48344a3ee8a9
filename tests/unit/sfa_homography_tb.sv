// Unit testbench of sfa_homography against a straight-line model of the row program
`timescale 1ps / 100fs

module tb;
  import sfa_pkg::*;

  localparam real CORE_HALF = 354.6;
  localparam int MAX_ERRORS = 20;
  localparam int LONG_SUBFRAME = 960;

  int subframes = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  // ports
  logic        sfq_push;
  sf_entry_t   sfq_entry;
  logic        sfq_full;
  logic        sfq_empty;
  logic        rt_push;
  logic [47:0] rt_time;
  logic        rt_first;
  logic        rt_full;
  logic        hom_valid;
  row_hom_t    hom;
  logic        hom_take;

  // Pushes wait for the full flags, as the integrator and the row buffer do.
  logic entry_want = 1'b0;
  logic row_want = 1'b0;
  logic take_now = 1'b0;

  assign sfq_push = entry_want && !sfq_full;
  assign rt_push = row_want && !rt_full;
  assign hom_take = hom_valid && take_now;

  sfa_homography dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .sfq_push  (sfq_push),
    .sfq_entry (sfq_entry),
    .sfq_full  (sfq_full),
    .sfq_empty (sfq_empty),
    .rt_push   (rt_push),
    .rt_time   (rt_time),
    .rt_first  (rt_first),
    .rt_full   (rt_full),
    .hom_valid (hom_valid),
    .hom       (hom),
    .hom_take  (hom_take)
  );

  // model of the program
  logic model_saturated;

  function automatic int sat32(longint value);
    if (value > 64'sd2147483647) begin
      model_saturated = 1'b1;
      return 32'sh7fffffff;
    end
    if (value < -64'sd2147483648) begin
      model_saturated = 1'b1;
      return 32'sh80000000;
    end
    return int'(value);
  endfunction

  function automatic int mul(int a, int b, int shift);
    return sat32((longint'(a) * longint'(b)) >>> shift);
  endfunction

  function automatic int add(int a, int b);
    return sat32(longint'(a) + longint'(b));
  endfunction

  function automatic int sub(int a, int b);
    return sat32(longint'(a) - longint'(b));
  endfunction

  function automatic row_hom_t model_row(sf_entry_t entry, logic [47:0] row_time, int v);
    longint diff;
    int T, TX, TY, TZ, WX, WY, WZ, FX, FY, CX, CY, IFX, IFY, V, ONE;
    int t1, t2, PX, PY, PZ, HXX, HYY, HZZ, HXY, HXZ, HYZ;
    int R00, R01, R02, R10, R11, R12, R20, R21, R22;
    int AX, AY, M02, M12, M22, H00, H01, H02, H10, H11, H12, H20, H21, XS, YS, WS;
    row_hom_t result;

    diff = longint'(row_time) + longint'(signed'(entry.cfg.offset)) - longint'(entry.time_sample);
    if (diff > 64'sd1048575) begin
      diff = 64'sd1048575;
    end else if (diff < -64'sd1048576) begin
      diff = -64'sd1048576;
    end
    T = int'(diff);
    TX = entry.theta_x;
    TY = entry.theta_y;
    TZ = entry.theta_z;
    WX = int'(signed'(entry.omega_x));
    WY = int'(signed'(entry.omega_y));
    WZ = int'(signed'(entry.omega_z));
    FX = int'(entry.cfg.fx);
    FY = int'(entry.cfg.fy);
    CX = int'(entry.cfg.cx);
    CY = int'(entry.cfg.cy);
    IFX = int'(entry.cfg.ifx);
    IFY = int'(entry.cfg.ify);
    V = v;
    ONE = 32'sh40000000;

    t1 = mul(WX, T, 6);
    PX = add(TX, t1);
    t1 = mul(WY, T, 6);
    PY = add(TY, t1);
    t1 = mul(WZ, T, 6);
    PZ = add(TZ, t1);
    HXX = mul(PX, PX, 31);
    HYY = mul(PY, PY, 31);
    HZZ = mul(PZ, PZ, 31);
    HXY = mul(PX, PY, 31);
    HXZ = mul(PX, PZ, 31);
    HYZ = mul(PY, PZ, 31);
    t1 = sub(ONE, HYY);
    R00 = sub(t1, HZZ);
    t1 = sub(ONE, HXX);
    R11 = sub(t1, HZZ);
    t1 = sub(ONE, HXX);
    R22 = sub(t1, HYY);
    R01 = sub(HXY, PZ);
    R10 = add(HXY, PZ);
    R02 = add(HXZ, PY);
    R20 = sub(HXZ, PY);
    R12 = sub(HYZ, PX);
    R21 = add(HYZ, PX);
    AX = mul(CX, IFX, 12);
    AY = mul(CY, IFY, 12);
    t1 = mul(AX, R00, 30);
    t2 = sub(R02, t1);
    t1 = mul(AY, R01, 30);
    M02 = sub(t2, t1);
    t1 = mul(AX, R10, 30);
    t2 = sub(R12, t1);
    t1 = mul(AY, R11, 30);
    M12 = sub(t2, t1);
    t1 = mul(AX, R20, 30);
    t2 = sub(R22, t1);
    t1 = mul(AY, R21, 30);
    M22 = sub(t2, t1);
    H20 = mul(R20, IFX, 38);
    H21 = mul(R21, IFY, 38);
    t1 = mul(FX, R00, 17);
    t2 = mul(CX, R20, 17);
    t1 = add(t1, t2);
    H00 = mul(t1, IFX, 27);
    t1 = mul(FX, R01, 17);
    t2 = mul(CX, R21, 17);
    t1 = add(t1, t2);
    H01 = mul(t1, IFY, 27);
    t1 = mul(FY, R10, 17);
    t2 = mul(CY, R20, 17);
    t1 = add(t1, t2);
    H10 = mul(t1, IFX, 27);
    t1 = mul(FY, R11, 17);
    t2 = mul(CY, R21, 17);
    t1 = add(t1, t2);
    H11 = mul(t1, IFY, 27);
    t1 = mul(FX, M02, 17);
    t2 = mul(CX, M22, 17);
    H02 = add(t1, t2);
    t1 = mul(FY, M12, 17);
    t2 = mul(CY, M22, 17);
    H12 = add(t1, t2);
    t1 = mul(V, H01, 11);
    XS = add(H02, t1);
    t1 = mul(V, H11, 11);
    YS = add(H12, t1);
    t1 = mul(V, H21, 0);
    WS = add(M22, t1);

    result.xs = XS;
    result.ys = YS;
    result.ws = WS;
    result.h00 = H00;
    result.h10 = H10;
    result.h20 = H20;
    result.row = 10'(v);
    result.first = v == 0;
    result.ref_frame = entry.ref_frame;
    return result;
  endfunction

  // test data
  // One subframe in eight has huge, unrelated values, so that every kind of
  // operation saturates somewhere.
  sf_entry_t   entries [$];
  logic [47:0] row_times [$];
  logic        row_firsts [$];
  int          row_subframes [$];
  int          row_numbers [$];

  function automatic sf_entry_t random_entry(bit huge, logic [47:0] first_time);
    sf_entry_t entry;
    int fx_px;
    int fy_px;
    if (huge) begin
      entry.theta_x = $urandom;
      entry.theta_y = $urandom;
      entry.theta_z = $urandom;
      entry.omega_x = 16'($urandom);
      entry.omega_y = 16'($urandom);
      entry.omega_z = 16'($urandom);
      entry.time_sample = {16'($urandom), 32'($urandom)};
      entry.cfg.fx = 16'($urandom);
      entry.cfg.fy = 16'($urandom);
      entry.cfg.cx = 16'($urandom);
      entry.cfg.cy = 16'($urandom);
      entry.cfg.ifx = 31'($urandom);
      entry.cfg.ify = 31'($urandom);
      entry.cfg.offset = $urandom;
    end else begin
      entry.theta_x = $signed($urandom_range(0, 644245094)) - 322122547;
      entry.theta_y = $signed($urandom_range(0, 644245094)) - 322122547;
      entry.theta_z = $signed($urandom_range(0, 644245094)) - 322122547;
      entry.omega_x = 16'($signed($urandom_range(0, 32768)) - 16384);
      entry.omega_y = 16'($signed($urandom_range(0, 32768)) - 16384);
      entry.omega_z = 16'($signed($urandom_range(0, 32768)) - 16384);
      entry.time_sample = first_time - 48'($urandom_range(0, 300000));
      fx_px = $urandom_range(500, 2000);
      fy_px = $urandom_range(500, 2000);
      entry.cfg.fx = 16'(fx_px * 16 + $urandom_range(0, 15));
      entry.cfg.fy = 16'(fy_px * 16 + $urandom_range(0, 15));
      entry.cfg.cx = 16'($urandom_range(540 * 16, 740 * 16));
      entry.cfg.cy = 16'($urandom_range(380 * 16, 580 * 16));
      entry.cfg.ifx = 31'(((64'd1 << 43) / 64'(entry.cfg.fx) + 64'd1) >> 1);
      entry.cfg.ify = 31'(((64'd1 << 43) / 64'(entry.cfg.fy) + 64'd1) >> 1);
      entry.cfg.offset = 32'($signed($urandom_range(0, 400000)) - 200000);
    end
    entry.ref_frame = $urandom_range(0, 3) == 0;
    return entry;
  endfunction

  task automatic make_data();
    logic [47:0] time_now;
    time_now = {16'($urandom), 32'($urandom)};
    for (int k = 0; k < subframes; k++) begin
      int rows;
      int period;
      bit huge;
      huge = $urandom_range(0, 7) == 0;
      if (k == subframes / 2) begin
        rows = LONG_SUBFRAME;
      end else if ($urandom_range(0, 4) == 0) begin
        rows = $urandom_range(60, 200);
      end else begin
        rows = $urandom_range(1, 40);
      end
      period = $urandom_range(400, 1200);
      entries.push_back(random_entry(huge, time_now));
      for (int v = 0; v < rows; v++) begin
        if (huge && $urandom_range(0, 1) == 0) begin
          row_times.push_back({16'($urandom), 32'($urandom)});
        end else begin
          row_times.push_back(time_now);
        end
        row_firsts.push_back(v == 0);
        row_subframes.push_back(k);
        row_numbers.push_back(v);
        time_now = time_now + 48'(period);
      end
      time_now = time_now + 48'($urandom_range(0, 20000));
    end
  endtask

  // checks and counters
  int errors = 0;
  int rows_passed = 0;
  int rows_taken = 0;
  int rows_pushed = 0;
  int entries_pushed = 0;
  int rows_saturated = 0;
  int queue_count = 0;
  int ring_count = 0;
  int ring_full_cycles = 0;
  int queue_full_cycles = 0;
  int most_held = 0;
  int first_rows_pushed = 0;
  int ring_empty_cycles = 0;
  int entry_wait_cycles = 0;
  logic slow_rows = 1'b1;
  logic late_entries = 1'b1;
  int stall_cycles = 0;
  int take_wait = 0;
  row_hom_t held_hom;
  logic held_valid = 1'b0;
  longint cycle_count = 0;
  longint fetch_cycle [$];
  logic finished_before = 1'b0;
  int build_least = 1 << 30;
  int build_most = 0;
  longint last_offer = -1;
  int offer_gap_least = 1 << 30;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $error("%s", message);
    end
  endtask

  // next take: mostly at once, sometimes after a while, now and then after a
  // stall long enough to fill the ring; always soon while row times are slow
  function automatic int take_delay();
    int pick;
    pick = slow_rows ? 99 : $urandom_range(0, 99);
    if (pick < 2) begin
      return $urandom_range(3000, 6000);
    end
    if (pick < 25) begin
      return $urandom_range(20, 400);
    end
    return $urandom_range(0, 3);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycle_count++;

      // flags against the fill of both queues
      if (sfq_full !== (queue_count == 2) || sfq_empty !== (queue_count == 0)) begin
        fail($sformatf("queue flags full %b empty %b with %0d entries", sfq_full, sfq_empty, queue_count));
      end
      if (rt_full !== (ring_count == RING_DEPTH)) begin
        fail($sformatf("ring full flag %b with %0d entries", rt_full, ring_count));
      end
      queue_count <= queue_count + int'(sfq_push) - int'(dut.sfq_pop);
      ring_count <= ring_count + int'(rt_push) - int'(dut.ring_pop);
      if (rt_full) begin
        ring_full_cycles++;
      end
      if (sfq_full) begin
        queue_full_cycles++;
      end
      if (rows_pushed - rows_taken > most_held) begin
        most_held = rows_pushed - rows_taken;
      end

      // build time, from the fetch of a ring entry to the finished row
      if (dut.ring_pop) begin
        fetch_cycle.push_back(cycle_count);
      end
      finished_before <= dut.result_valid;
      if (dut.result_valid && !finished_before) begin
        int build;
        build = int'(cycle_count - fetch_cycle.pop_front());
        if (build < build_least) begin
          build_least = build;
        end
        if (build > build_most) begin
          build_most = build;
        end
      end

      // the builder waiting for work
      if (!dut.build_busy && dut.ring_empty_q) begin
        ring_empty_cycles++;
      end
      if (!dut.build_busy && !dut.ring_empty_q && dut.head_first && dut.sfq_empty_q) begin
        entry_wait_cycles++;
      end

      // offered rows
      if (held_valid && !hom_valid) begin
        fail("hom_valid fell without a take");
      end
      if (held_valid && hom !== held_hom) begin
        fail("hom changed while offered");
      end
      if (hom_valid && !held_valid) begin
        if (last_offer >= 0 && cycle_count - last_offer < longint'(offer_gap_least)) begin
          offer_gap_least = int'(cycle_count - last_offer);
        end
        last_offer = cycle_count;
      end
      held_valid <= hom_valid && !hom_take;
      held_hom <= hom;

      if (hom_take) begin
        if (rows_taken >= row_times.size()) begin
          fail("a row offered beyond the rows pushed");
        end else begin
          row_hom_t want;
          model_saturated = 1'b0;
          want = model_row(entries[row_subframes[rows_taken]], row_times[rows_taken], row_numbers[rows_taken]);
          if (model_saturated) begin
            rows_saturated++;
          end
          if (hom !== want) begin
            fail($sformatf("row %0d (subframe %0d, v %0d): got %h, expected %h", rows_taken,
                           row_subframes[rows_taken], row_numbers[rows_taken], hom, want));
          end else begin
            rows_passed++;
          end
        end
        rows_taken++;
        take_wait = take_delay();
        if (take_wait > 1000) begin
          stall_cycles += take_wait;
        end
        take_now <= take_wait == 0;
      end else if (take_wait > 0) begin
        take_wait--;
        take_now <= take_wait == 0;
      end else begin
        take_now <= 1'b1;
      end

      // Subframe entries. In late phases an entry follows the first row of
      // its subframe, as it does behind the integrator.
      if (sfq_push) begin
        entries_pushed++;
      end
      if (!entry_want || sfq_push) begin
        if (entries_pushed < entries.size() && $urandom_range(0, late_entries ? 15 : 3) == 0
            && (!late_entries || first_rows_pushed > entries_pushed)) begin
          entry_want <= 1'b1;
          sfq_entry <= entries[entries_pushed];
        end else begin
          entry_want <= 1'b0;
        end
      end

      // row times, in bursts and with gaps
      if (rt_push) begin
        rows_pushed++;
        if (rt_first) begin
          first_rows_pushed++;
        end
      end
      if (!row_want || rt_push) begin
        if (rows_pushed < row_times.size() && $urandom_range(0, slow_rows ? 100 : 2) == 1) begin
          row_want <= 1'b1;
          rt_time <= row_times[rows_pushed];
          rt_first <= row_firsts[rows_pushed];
        end else begin
          row_want <= 1'b0;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("subframes=%d", subframes));
    make_data();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (rows_taken < row_times.size()) begin
      repeat (20000) @(negedge clk);
      slow_rows = $urandom_range(0, 2) == 0;
      late_entries = $urandom_range(0, 1) == 0;
    end
    repeat (100) @(negedge clk);

    if (hom_valid) begin
      fail("a row offered after the last one");
    end
    if (!sfq_empty || ring_count != 0) begin
      fail("entries left in the queues");
    end
    if (ring_full_cycles == 0 || queue_full_cycles == 0) begin
      fail("the ring or the subframe queue was never full");
    end
    if (most_held != RING_DEPTH + 2) begin
      fail($sformatf("at most %0d rows held, expected the ring, one built row and one offered row", most_held));
    end
    if (rows_saturated == 0) begin
      fail("no row saturated");
    end
    if (ring_empty_cycles == 0 || entry_wait_cycles == 0) begin
      fail("the builder never waited for a row time or for a subframe entry");
    end
    $display("subframes %0d, rows %0d, rows with a saturation %0d", entries.size(), row_times.size(), rows_saturated);
    $display("cycles %0d, ring full cycles %0d, queue full cycles %0d, most rows held %0d, long stall cycles %0d",
             cycle_count, ring_full_cycles, queue_full_cycles, most_held, stall_cycles);
    $display("builder idle on an empty ring %0d cycles, waiting for a subframe entry %0d cycles",
             ring_empty_cycles, entry_wait_cycles);
    $display("cycles per row: fetch to finished row %0d to %0d, least gap between offers %0d",
             build_least, build_most, offer_gap_least);
    $display("sfa_homography_tb: %0d passed, %0d failed", rows_passed, errors);
    if (errors != 0) begin
      $fatal(1, "sfa_homography_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
