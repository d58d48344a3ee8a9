// Unit testbench of sfa_lane against a wide-integer model of the lane steps
module sfa_lane_tb;
  import sfa_pkg::*;

  localparam int ROWS = 64;
  localparam int LANE_SLOTS = 9;
  localparam int TIMEOUT = 200000;

  typedef struct {
    bit          view;
    int          x0;
    int          x1;
    int          p0;
    int          p1;
    bit          last;
    bit          fast;
    bit          on_grid;
    bit          small_w;
    int          k;
    logic [15:0] px;
    logic [2:0]  tag;
  } expect_t;

  typedef struct {
    longint           due;
    logic [3:0][11:0] q;
  } tap_t;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  longint     cycle = 0;
  int         errors = 0;
  int         checked_req = 0;
  int         checked_px = 0;
  int         fast_rows = 0;
  int         seen_view = 0;
  int         seen_sat = 0;
  int         seen_x_clamp = 0;
  int         seen_y_clamp = 0;
  int         seen_on_grid = 0;
  int         seen_small_w = 0;

  logic       row_start = 1'b0;
  row_param_t row_param = '0;
  bit         row_fast = 1'b0;
  logic [LANE_SLOTS-1:0] ready_all;
  logic [LANE_SLOTS-1:0] idle_all;
  logic [LANE_SLOTS-1:0] drained_all;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // model
  function automatic longint wrap(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  function automatic void reciprocal(longint w, output longint r1, output int e);
    longint m;
    longint r0;
    longint p;
    longint t;
    if (w >= (longint'(1) <<< 30)) begin
      m = (w >>> 13) & 'h3FFFF;
      e = 0;
    end else begin
      m = (w >>> 12) & 'h3FFFF;
      e = 1;
    end
    r0 = ((longint'(1) <<< 26) / (257 + 2 * ((m >>> 10) & 127)) + 1) / 2;
    p = (m * r0) >>> 17;
    t = (longint'(1) <<< 18) - p;
    r1 = (r0 * t) >>> 17;
  endfunction

  function automatic logic [11:0] image(int place, int x);
    int h;
    if ((x % 37) == 5 || (place % 11) == 3 || ((place * 13 + x * 7) % 29) == 0) begin
      return 12'hFFF;
    end
    h = place * 1103 + x * 2371 + (place * x) % 977;
    return 12'(h ^ (h >>> 5));
  endfunction

  function automatic expect_t model(row_param_t rp, int lanes, int lane, int k, int pixels, bit fast);
    expect_t want;
    longint u;
    longint xw;
    longint yw;
    longint ww;
    longint r1;
    int e;
    longint x;
    longint y;
    longint ax;
    longint ay;
    longint y0;
    longint y1;
    longint q00, q01, q10, q11;
    longint h0, h1, s, value;
    bit sat;
    u = longint'(lanes) * k + longint'(lane);
    xw = wrap((longint'(signed'(rp.hom.xs)) <<< 11) + u * longint'(signed'(rp.hom.h00)), 45);
    yw = wrap((longint'(signed'(rp.hom.ys)) <<< 11) + u * longint'(signed'(rp.hom.h10)), 45);
    ww = wrap(longint'(signed'(rp.hom.ws)) + u * longint'(signed'(rp.hom.h20)), 42);
    reciprocal(ww, r1, e);
    x = ((xw >>> 16) * r1) >>> (21 - e);
    y = ((yw >>> 16) * r1) >>> (21 - e);
    want.view = (ww >= (longint'(1) <<< 29)) && (ww < (longint'(1) <<< 31))
             && (x >= 0) && (x <= 1279 * 256)
             && (y >= longint'(rp.ylo) * 256) && (y <= longint'(rp.yhi) * 256);
    want.k = k;
    want.last = (k == pixels - 1);
    want.fast = fast;
    want.tag = {k == 0, k == 0 && rp.hom.first, k == 0 && rp.hom.first && rp.hom.ref_frame};
    want.x0 = 0;
    want.x1 = 0;
    want.p0 = 0;
    want.p1 = 0;
    want.px = 16'h8000;
    want.on_grid = ((x & 255) == 0) && ((y & 255) == 0);
    want.small_w = (e == 1);
    if (want.view) begin
      ax = x & 255;
      ay = y & 255;
      want.x0 = int'(x >>> 8);
      want.x1 = (want.x0 + 1 > 1279) ? 1279 : want.x0 + 1;
      y0 = y >>> 8;
      y1 = (y0 + 1 > longint'(rp.yhi)) ? longint'(rp.yhi) : y0 + 1;
      want.p0 = int'((longint'(rp.base) + y0) % 48);
      want.p1 = int'((longint'(rp.base) + y1) % 48);
      q00 = longint'(image(want.p0, want.x0));
      q01 = longint'(image(want.p0, want.x1));
      q10 = longint'(image(want.p1, want.x0));
      q11 = longint'(image(want.p1, want.x1));
      h0 = q00 * (256 - ax) + q01 * ax;
      h1 = q10 * (256 - ax) + q11 * ax;
      s = h0 * (256 - ay) + h1 * ay;
      value = (s + 8192) >>> 14;
      sat = (q00 == 4095) || (ax != 0 && q01 == 4095) || (ay != 0 && q10 == 4095)
         || (ax != 0 && ay != 0 && q11 == 4095);
      want.px = {1'b0, sat, 14'(value)};
    end
    return want;
  endfunction

  // row parameters
  function automatic real uniform(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1.0e6;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic logic [31:0] fixed(real value, int fraction);
    return 32'(longint'(value * (2.0 ** fraction)));
  endfunction

  function automatic longint ceil_div(longint numerator, longint denominator);
    if (numerator >= 0) begin
      return (numerator + denominator - 1) / denominator;
    end
    return -((-numerator) / denominator);
  endfunction

  function automatic row_param_t make_row();
    row_param_t rp;
    int v;
    int rows;
    int kind;
    real angle;
    real zoom;
    real w_start;
    real w_end;
    real y_track;
    longint r1;
    int e;
    longint target;
    longint y_low;
    longint y_high;
    rp = '0;
    v = pick(0, 959);
    rows = ($urandom_range(0, 3) == 0) ? pick(v + 1, 960) : 960;
    rp.hom.row = 10'(v);
    rp.hom.first = ($urandom_range(0, 2) == 0);
    rp.hom.ref_frame = ($urandom_range(0, 1) != 0);
    rp.ylo = 10'((v > ROWS_BEHIND) ? v - ROWS_BEHIND : 0);
    rp.yhi = 10'((v + ROWS_AHEAD < rows - 1) ? v + ROWS_AHEAD : rows - 1);
    rp.base = 6'(pick(0, PLACES - 1));
    kind = pick(0, 9);
    case (kind)
      0, 1: begin
        rp.hom.h00 = fixed(1.0 + uniform(-0.01, 0.01), 28);
        rp.hom.h10 = fixed(uniform(-0.004, 0.004), 28);
        rp.hom.h20 = fixed(uniform(-3.0e-6, 3.0e-6), 30);
        rp.hom.xs = fixed(uniform(-6.0, 6.0), 17);
        rp.hom.ys = fixed(v + uniform(-10.0, 10.0), 17);
        rp.hom.ws = fixed(1.0 + uniform(-0.02, 0.02), 30);
      end
      2, 3: begin
        angle = uniform(-0.03, 0.03);
        zoom = uniform(0.95, 1.05);
        rp.hom.h00 = fixed(zoom * $cos(angle), 28);
        rp.hom.h10 = fixed(zoom * $sin(angle), 28);
        rp.hom.h20 = fixed(uniform(-2.0e-5, 2.0e-5), 30);
        rp.hom.xs = fixed(uniform(-40.0, 40.0), 17);
        rp.hom.ys = fixed(v + uniform(-15.0, 15.0) - 640.0 * zoom * $sin(angle), 17);
        rp.hom.ws = fixed(1.0 + uniform(-0.05, 0.05), 30);
      end
      4, 5: begin
        zoom = uniform(0.4, 2.5);
        w_start = uniform(0.3, 1.99);
        w_end = uniform(0.3, 2.6);
        y_track = v + uniform(-20.0, 20.0);
        rp.hom.h00 = fixed(zoom, 28);
        rp.hom.h20 = fixed((w_end - w_start) / 1280.0, 30);
        rp.hom.h10 = fixed(y_track * (w_end - w_start) / 1280.0 + uniform(-0.01, 0.01), 28);
        rp.hom.xs = fixed(uniform(-200.0, 200.0), 17);
        rp.hom.ys = fixed(y_track * w_start, 17);
        rp.hom.ws = fixed(w_start, 30);
      end
      6: begin
        rp.hom.h00 = fixed(1.0 + uniform(-0.02, 0.02), 28);
        rp.hom.h10 = fixed(uniform(-0.01, 0.01), 28);
        rp.hom.h20 = fixed(uniform(-1.0e-4, 1.0e-4), 30);
        rp.hom.xs = fixed(uniform(-100.0, 100.0), 17);
        rp.hom.ys = fixed(v + uniform(-25.0, 25.0), 17);
        rp.hom.ws = fixed(uniform(0.5, 1.5), 30);
        case (pick(0, 3))
          0: rp.hom.xs = fixed((($urandom_range(0, 1) != 0) ? 1.0 : -1.0) * uniform(1300.0, 5000.0), 17);
          1: rp.hom.ys = fixed(v + (($urandom_range(0, 1) != 0) ? 1.0 : -1.0) * uniform(22.0, 300.0), 17);
          2: rp.hom.ws = fixed(uniform(-1.9, 0.49), 30);
          default: rp.hom.h20 = fixed((($urandom_range(0, 1) != 0) ? 1.0 : -1.0) * uniform(5.0e-4, 2.0e-3), 30);
        endcase
      end
      default: begin
        // one source position for the whole row, placed on a view boundary
        rp.hom.ws = fixed(uniform(0.5, 1.999), 30);
        reciprocal(longint'(signed'(rp.hom.ws)), r1, e);
        case (pick(0, 9))
          0: target = -1;
          1: target = 0;
          2: target = 1;
          3: target = 327423;
          4: target = 327424;
          5: target = 327425;
          6: target = longint'(256 * pick(0, 1279));
          default: target = longint'(pick(0, 327424));
        endcase
        rp.hom.xs = 32'(ceil_div(target <<< (21 - e), r1) <<< 5);
        y_low = longint'(rp.ylo) * 256;
        y_high = longint'(rp.yhi) * 256;
        case (pick(0, 9))
          0: target = y_low - 1;
          1: target = y_low;
          2: target = y_low + 1;
          3: target = y_high - 1;
          4: target = y_high;
          5: target = y_high + 1;
          6: target = longint'(256 * pick(int'(rp.ylo), int'(rp.yhi)));
          default: target = y_low + longint'(pick(0, int'(y_high - y_low)));
        endcase
        rp.hom.ys = 32'(ceil_div(target <<< (21 - e), r1) <<< 5);
      end
    endcase
    return rp;
  endfunction

  // lanes of two sizes, all started together
  for (genvar g = 0; g < 2; g++) begin : g_group
    localparam int LN = (g == 0) ? 4 : 5;
    localparam int OFFSET = (g == 0) ? 0 : 4;

    for (genvar l = 0; l < LN; l++) begin : g_lane
      localparam int PIXELS = (IMG_W - l + LN - 1) / LN;

      logic             ready;
      logic             req_valid;
      tap_req_t         req;
      logic             req_pop = 1'b0;
      logic             tap_valid = 1'b0;
      logic [3:0][11:0] tap_q = '0;
      logic             px_valid;
      logic [15:0]      px_data;
      out_tag_t         px_tag;
      logic             idle;

      expect_t          want_req [$];
      expect_t          want_px [$];
      tap_t             taps [$];
      longint           last_due = 0;

      sfa_lane #(
        .LANES(LN),
        .LANE(l)
      ) u_lane (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
        .row_start(row_start),
        .row_param(row_param),
        .ready(ready),
        .req_valid(req_valid),
        .req(req),
        .req_pop(req_pop),
        .tap_valid(tap_valid),
        .tap_q(tap_q),
        .px_valid(px_valid),
        .px_data(px_data),
        .px_tag(px_tag),
        .idle(idle)
      );

      assign ready_all[OFFSET + l] = ready;
      assign idle_all[OFFSET + l] = idle;
      assign drained_all[OFFSET + l] = (want_req.size() == 0) && (want_px.size() == 0) && (taps.size() == 0);

      // drive on the falling edge
      always @(negedge clk) begin
        bit fast;
        fast = (want_req.size() > 0) && want_req[0].fast;
        req_pop <= req_valid && (taps.size() < 16) && (fast || ($urandom_range(0, 99) < 60));
        if ((taps.size() > 0) && (taps[0].due <= cycle)) begin
          tap_valid <= 1'b1;
          tap_q <= taps[0].q;
        end else begin
          tap_valid <= 1'b0;
          tap_q <= 48'($urandom());
        end
      end

      // check on the rising edge
      always @(posedge clk) begin
        expect_t want;
        tap_t tap;
        if (rst_n && idle && (want_px.size() != 0)) begin
          $error("lane %0d/%0d idle with %0d pixels pending", l, LN, want_px.size());
          errors++;
        end

        if (rst_n && row_start) begin
          for (int k = 0; k < PIXELS; k++) begin
            want = model(row_param, LN, l, k, PIXELS, row_fast);
            want_req.push_back(want);
            want_px.push_back(want);
          end
        end

        // Once a full-rate row has begun, the queue must never run dry.
        if (rst_n && !req_valid && (want_req.size() > 0) && want_req[0].fast && (want_req[0].k > 0)) begin
          $error("lane %0d/%0d request queue empty at pixel %0d of a full-rate row", l, LN, want_req[0].k);
          errors++;
        end

        if (rst_n && req_pop) begin
          if (want_req.size() == 0) begin
            $error("lane %0d/%0d popped a request that no row asked for", l, LN);
            errors++;
          end else begin
            want = want_req.pop_front();
            checked_req++;
            if ((req.view !== want.view) || (req.last !== want.last)
                || (want.view && ((int'(req.x0) != want.x0) || (int'(req.x1) != want.x1)
                                  || (int'(req.p0) != want.p0) || (int'(req.p1) != want.p1)))) begin
              if (errors < 20) begin
                $error("lane %0d/%0d pixel %0d request view %0d x %0d,%0d p %0d,%0d last %0d, expected view %0d x %0d,%0d p %0d,%0d last %0d",
                       l, LN, want.k, req.view, req.x0, req.x1, req.p0, req.p1, req.last,
                       want.view, want.x0, want.x1, want.p0, want.p1, want.last);
              end
              errors++;
            end
            if (want.view) begin
              tap.q = {image(int'(req.p1), int'(req.x1)), image(int'(req.p1), int'(req.x0)),
                       image(int'(req.p0), int'(req.x1)), image(int'(req.p0), int'(req.x0))};
            end else begin
              tap.q = {$urandom(), 16'($urandom())};
            end
            if (want.fast) begin
              tap.due = cycle + 4;
            end else if ($urandom_range(0, 49) == 0) begin
              tap.due = cycle + 4 + longint'(pick(10, 40));
            end else begin
              tap.due = cycle + 4 + longint'(pick(0, 6));
            end
            if (tap.due <= last_due) begin
              tap.due = last_due + 1;
            end
            last_due = tap.due;
            taps.push_back(tap);
          end
        end

        if (rst_n && tap_valid) begin
          void'(taps.pop_front());
        end

        if (rst_n && px_valid) begin
          if (want_px.size() == 0) begin
            $error("lane %0d/%0d gave a pixel that no row asked for", l, LN);
            errors++;
          end else begin
            want = want_px.pop_front();
            checked_px++;
            seen_view += want.view;
            seen_sat += want.px[14];
            seen_x_clamp += want.view && (want.x0 == want.x1);
            seen_y_clamp += want.view && (want.p0 == want.p1);
            seen_on_grid += want.view && want.on_grid;
            seen_small_w += want.view && want.small_w;
            if ((px_data !== want.px) || (px_tag !== want.tag)) begin
              if (errors < 20) begin
                $error("lane %0d/%0d pixel %0d data %h tag %b, expected %h tag %b",
                       l, LN, want.k, px_data, px_tag, want.px, want.tag);
              end
              errors++;
            end
          end
        end
      end
    end
  end

  // rows
  initial begin
    longint started;
    longint fast_cycles;
    int fast_spans;
    started = 0;
    fast_cycles = 0;
    fast_spans = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    for (int r = 0; r < ROWS; r++) begin
      while (ready_all != '1) begin
        @(negedge clk);
      end
      if (!row_fast && ($urandom_range(0, 3) == 0)) begin
        repeat (pick(1, 30)) @(negedge clk);
      end
      if (row_fast) begin
        fast_cycles += cycle - started;
        fast_spans++;
      end
      row_fast = (r % 3 == 1) || (r % 3 == 2 && $urandom_range(0, 1) == 1);
      row_param = make_row();
      fast_rows += row_fast;
      started = cycle;
      row_start = 1'b1;
      @(negedge clk);
      row_start = 1'b0;
      @(negedge clk);
    end
    while ((idle_all != '1) || (drained_all != '1)) begin
      @(negedge clk);
    end
    repeat (5) @(negedge clk);
    if (idle_all != '1) begin
      $error("lanes not idle at the end");
      errors++;
    end
    if (checked_px != ROWS * 2 * IMG_W) begin
      $error("checked %0d pixels, expected %0d", checked_px, ROWS * 2 * IMG_W);
      errors++;
    end
    $display("sfa_lane_tb: %0d requests and %0d pixels checked, %0d rows at full rate, %0d errors",
             checked_req, checked_px, fast_rows, errors);
    $display("sfa_lane_tb: in view %0d, saturated %0d, x1 clamped %0d, y1 clamped %0d, ax = ay = 0 %0d, W below 1 %0d",
             seen_view, seen_sat, seen_x_clamp, seen_y_clamp, seen_on_grid, seen_small_w);
    $display("sfa_lane_tb: %0d cycles from one row start to the next after %0d full-rate rows",
             fast_cycles, fast_spans);
    if (errors != 0) begin
      $fatal(1, "sfa_lane_tb: FAIL");
    end
    $display("sfa_lane_tb: PASS");
    $finish;
  end

  initial begin
    wait (cycle == longint'(TIMEOUT));
    $fatal(1, "sfa_lane_tb: timeout, ready %b idle %b drained %b", ready_all, idle_all, drained_all);
  end

endmodule
