// Unit testbench of sfa_gather against a cycle model of issue and a model of the 32 banks
module sfa_gather_tb;
  import sfa_pkg::*;

  parameter int LANES = 4;
  parameter int ROWS = 200;
  parameter int WQ_DEPTH = 4;
  parameter int MAX_ERRORS = 20;

  localparam int ADDRS = 256;
  localparam int TOP_ADDR = 240;
  localparam int POINTS = 2 * LANES;

  // The arrays of per-lane queues have eight entries whatever LANES is,
  // because Verilator 5.046 mixes up the queues of an array whose size is not
  // a power of two.
  localparam int QUEUES = 8;

  // ports
  logic                           clk;
  logic                           rst_n;
  logic [LANES-1:0]               req_valid;
  tap_req_t [LANES-1:0]           req;
  logic [LANES-1:0]               req_pop;
  logic                           out_room;
  logic                           wq_valid;
  logic                           wq_full;
  logic [4:0]                     wq_macro;
  logic [7:0]                     wq_addr;
  logic                           wq_pop;
  logic [ROW_BANKS-1:0]           bc_row_en;
  logic [ROW_BANKS-1:0][2:0]      bc_row_slot;
  logic [COL_BANKS-1:0]           bc_col_en;
  logic [COL_BANKS-1:0][5:0]      bc_col_word;
  logic                           bc_wr_en;
  logic [4:0]                     bc_wr_macro;
  logic [7:0]                     bc_wr_addr;
  logic [MACROS-1:0][127:0]       rd_data;
  logic [LANES-1:0]               tap_valid;
  logic [LANES-1:0][3:0][11:0]    tap_q;
  logic                           row_done;
  logic                           bist_active;
  logic                           idle;

  sfa_gather #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (req_valid),
    .req         (req),
    .req_pop     (req_pop),
    .out_room    (out_room),
    .wq_valid    (wq_valid),
    .wq_full     (wq_full),
    .wq_macro    (wq_macro),
    .wq_addr     (wq_addr),
    .wq_pop      (wq_pop),
    .bc_row_en   (bc_row_en),
    .bc_row_slot (bc_row_slot),
    .bc_col_en   (bc_col_en),
    .bc_col_word (bc_col_word),
    .bc_wr_en    (bc_wr_en),
    .bc_wr_macro (bc_wr_macro),
    .bc_wr_addr  (bc_wr_addr),
    .rd_data     (rd_data),
    .tap_valid   (tap_valid),
    .tap_q       (tap_q),
    .row_done    (row_done),
    .bist_active (bist_active),
    .idle        (idle)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  typedef struct packed {
    tap_req_t req;
    int       group;
  } source_t;

  typedef struct packed {
    tap_req_t req;
    int       due;
  } expect_t;

  typedef struct packed {
    logic [4:0]   macro;
    logic [7:0]   addr;
    logic [127:0] data;
  } write_t;

  // image, macros and the reference of the top addresses
  logic [15:0]  image [PLACES][IMG_W];
  logic [127:0] mem [MACROS][ADDRS];
  logic [127:0] top_words [MACROS][ADDRS];

  // lanes, taps in flight and the write queue
  source_t source [QUEUES][$];
  expect_t expects [QUEUES][$];
  write_t  queue [$];
  logic [LANES-1:0] lane_valid;
  tap_req_t [LANES-1:0] lane_req;

  // bank slice model: G2, macro output, G3
  logic [MACROS-1:0] g2_ce;
  logic [MACROS-1:0] g2_we;
  logic [7:0]        g2_addr [MACROS];
  logic [127:0]      root_wd;
  logic [127:0]      g2_wd;
  logic [MACROS-1:0] macro_fresh;
  logic [127:0]      macro_out [MACROS];
  logic [7:0]        macro_addr [MACROS];
  logic [7:0]        g3_addr [MACROS];
  int                g3_cycle [MACROS];

  // issue model
  logic [LANES-1:0]  ref_issued;
  logic [LANES-1:0]  ref_done;
  int                ref_group;
  logic              g1a_valid;
  logic [LANES-1:0]  g1a_take;
  tap_req_t          g1a_req [LANES];
  logic              bist_prev;
  logic              row_done_expected;
  logic              row_end_seen;
  logic [ROW_BANKS-1:0] exp_row_en;
  logic [2:0]        exp_row_slot [ROW_BANKS];
  logic [COL_BANKS-1:0] exp_col_en;
  logic [5:0]        exp_col_word [COL_BANKS];
  logic              exp_wr_en;
  logic              full_seen;
  logic [4:0]        exp_wr_macro;
  logic [7:0]        exp_wr_addr;

  // stimulus phases
  int push_rate;
  int room_rate;
  int valid_rate;
  int phase_left;
  int bist_left;
  logic pushing;

  // counters
  int cycle;
  int errors;
  int taps_checked;
  int oov_taps;
  int groups_read;
  int split_fit;
  int stall_cycles;
  int writes_held;
  int writes_done;
  int rows_done;
  int room_low;
  int bist_cycles;
  int max_outstanding;

  function automatic void fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
    if (errors >= MAX_ERRORS)
      $fatal(1, "too many errors");
  endfunction

  // spec mapping of a pixel
  function automatic int tap_macro(input int place, input int x);
    return 4 * (place % ROW_BANKS) + (x / 8) % COL_BANKS;
  endfunction

  function automatic int tap_addr(input int place, input int x);
    return 40 * (place / ROW_BANKS) + (x / 8) / COL_BANKS;
  endfunction

  function automatic logic [127:0] image_word(input int macro, input int addr);
    logic [127:0] word;
    int place;
    int w;
    place = ROW_BANKS * (addr / 40) + macro / COL_BANKS;
    w = COL_BANKS * (addr % 40) + macro % COL_BANKS;
    for (int i = 0; i < 8; i++)
      word[16*i +: 16] = image[place][8*w+i];
    return word;
  endfunction

  // reference window rule: places within three consecutive (mod 48), words within two
  function automatic logic window_fits(input int places [POINTS], input int words [POINTS], input int n);
    logic place_ok;
    logic word_ok;
    logic covered;
    place_ok = 1'b0;
    word_ok = 1'b0;
    for (int s = 0; s < n; s++) begin
      covered = 1'b1;
      for (int i = 0; i < n; i++) begin
        if ((places[i] - places[s] + PLACES) % PLACES > 2)
          covered = 1'b0;
      end
      if (covered)
        place_ok = 1'b1;
      covered = 1'b1;
      for (int i = 0; i < n; i++) begin
        if (words[i] - words[s] < 0 || words[i] - words[s] > 1)
          covered = 1'b0;
      end
      if (covered)
        word_ok = 1'b1;
    end
    return place_ok && word_ok;
  endfunction

  // reference G1a choice, and whether a lane that was ready stayed out for the window
  function automatic logic [LANES-1:0] model_take(output logic misfit);
    logic [LANES-1:0] take;
    int places [POINTS];
    int words [POINTS];
    int n;
    take = '0;
    misfit = 1'b0;
    n = 0;
    for (int i = 0; i < POINTS; i++) begin
      places[i] = 0;
      words[i] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (ref_issued[l] || ref_done[l])
        continue;
      if (!req_valid[l])
        break;
      if (req[l].view) begin
        places[n] = int'(req[l].p0);
        places[n+1] = int'(req[l].p1);
        words[n] = int'(req[l].x0) / 8;
        words[n+1] = int'(req[l].x1) / 8;
        if (!window_fits(places, words, n + 2)) begin
          misfit = 1'b1;
          break;
        end
        n = n + 2;
      end
      take[l] = 1'b1;
    end
    return take;
  endfunction

  // request of lane l around a group centre; wide rows often leave the window
  function automatic tap_req_t make_request(input int place, input int x, input int l,
                                            input logic wide, input logic hole);
    tap_req_t r;
    int dy;
    int dx;
    int p0;
    int x0;
    if (hole || $urandom_range(0, 40) == 0) begin
      r.view = 1'b0;
      r.x0 = 11'($urandom);
      r.x1 = 11'($urandom);
      r.p0 = 6'($urandom);
      r.p1 = 6'($urandom);
      r.last = 1'b0;
      return r;
    end
    dy = 0;
    dx = 0;
    if (wide && $urandom_range(0, 4) == 0)
      dy = $urandom_range(0, 8) - 4;
    else if ($urandom_range(0, 3) == 0)
      dy = $urandom_range(0, 1);
    if (wide && $urandom_range(0, 4) == 0)
      dx = $urandom_range(0, 40) - 20;
    else if ($urandom_range(0, 3) == 0)
      dx = $urandom_range(0, 2) - 1;
    p0 = (place + dy + PLACES) % PLACES;
    x0 = x + l + dx;
    if (x0 < 0)
      x0 = 0;
    if (x0 > IMG_W - 1)
      x0 = IMG_W - 1;
    r.view = 1'b1;
    r.p0 = 6'(p0);
    r.p1 = ($urandom_range(0, 4) == 0) ? 6'(p0) : 6'((p0 + 1) % PLACES);
    r.x0 = 11'(x0);
    r.x1 = (x0 == IMG_W - 1) ? 11'(x0) : 11'(x0 + 1);
    r.last = 1'b0;
    return r;
  endfunction

  task automatic make_rows();
    int width;
    int place;
    int x;
    int groups;
    int hole_start;
    int hole_end;
    int u;
    logic wide;
    source_t s;
    for (int row = 0; row < ROWS; row++) begin
      width = (row % 8 == 5) ? IMG_W : LANES + $urandom_range(0, 6 * LANES + 7);
      wide = $urandom_range(0, 2) == 0;
      place = $urandom_range(0, PLACES - 1);
      x = $urandom_range(0, IMG_W - 1);
      hole_start = $urandom_range(0, width);
      hole_end = hole_start + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 4 * LANES) : 0);
      groups = (width + LANES - 1) / LANES;
      for (int k = 0; k < groups; k++) begin
        if ($urandom_range(0, 15) == 0)
          place = (place + (($urandom_range(0, 1) == 1) ? 1 : PLACES - 1)) % PLACES;
        x = x + LANES + $urandom_range(0, 2) - 1;
        if (x > IMG_W + 4)
          x = $urandom_range(0, IMG_W - 1);
        for (int l = 0; l < LANES; l++) begin
          u = LANES * k + l;
          if (u < width) begin
            s.group = k;
            s.req = make_request(place, x, l, wide, u >= hole_start && u < hole_end);
            s.req.last = u + LANES >= width;
            source[l].push_back(s);
          end
        end
      end
    end
  endtask

  function automatic write_t make_write();
    write_t w;
    int candidates [LANES];
    int n;
    n = 0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] && lane_req[l].view) begin
        candidates[n] = tap_macro(int'(lane_req[l].p1), int'(lane_req[l].x1));
        n++;
      end
    end
    if (n > 0 && $urandom_range(0, 1) == 1)
      w.macro = 5'(candidates[$urandom_range(0, n - 1)]);
    else
      w.macro = 5'($urandom_range(0, MACROS - 1));
    if ($urandom_range(0, 1) == 1) begin
      w.addr = 8'($urandom_range(0, TOP_ADDR - 1));
      w.data = image_word(int'(w.macro), int'(w.addr));
    end else begin
      w.addr = 8'($urandom_range(TOP_ADDR, ADDRS - 1));
      w.data = {$urandom, $urandom, $urandom, $urandom};
    end
    return w;
  endfunction

  // outputs of the cycle that is ending
  task automatic check_broadcast();
    if (bc_row_en !== exp_row_en)
      fail($sformatf("bc_row_en %b, model %b", bc_row_en, exp_row_en));
    if (bc_col_en !== exp_col_en)
      fail($sformatf("bc_col_en %b, model %b", bc_col_en, exp_col_en));
    for (int b = 0; b < ROW_BANKS; b++) begin
      if (exp_row_en[b] && bc_row_slot[b] !== exp_row_slot[b])
        fail($sformatf("bc_row_slot[%0d] %0d, model %0d", b, bc_row_slot[b], exp_row_slot[b]));
    end
    for (int c = 0; c < COL_BANKS; c++) begin
      if (exp_col_en[c] && bc_col_word[c] !== exp_col_word[c])
        fail($sformatf("bc_col_word[%0d] %0d, model %0d", c, bc_col_word[c], exp_col_word[c]));
    end
    if (bc_wr_en !== exp_wr_en)
      fail($sformatf("bc_wr_en %b, model %b", bc_wr_en, exp_wr_en));
    if (exp_wr_en && (bc_wr_macro !== exp_wr_macro || bc_wr_addr !== exp_wr_addr))
      fail($sformatf("write to %0d/%0d, model %0d/%0d", bc_wr_macro, bc_wr_addr, exp_wr_macro, exp_wr_addr));
    if (bc_wr_en === 1'b1 && bc_row_en[bc_wr_macro[4:2]] === 1'b1 && bc_col_en[bc_wr_macro[1:0]] === 1'b1)
      fail($sformatf("write retires into macro %0d while it is read", bc_wr_macro));
    if (full_seen && (bc_row_en !== '0 || bc_col_en !== '0))
      fail("a read went out in a cycle with a full write queue");
  endtask

  // every word a tap needs is in G3 in this cycle, loaded by this read
  task automatic check_fresh();
    tap_req_t r;
    int m;
    int a;
    int places [2];
    int xs [2];
    for (int l = 0; l < LANES; l++) begin
      if (expects[l].size() > 0 && expects[l][0].due == cycle + 1 && expects[l][0].req.view) begin
        r = expects[l][0].req;
        places[0] = int'(r.p0);
        places[1] = int'(r.p1);
        xs[0] = int'(r.x0);
        xs[1] = int'(r.x1);
        for (int y = 0; y < 2; y++) begin
          for (int t = 0; t < 2; t++) begin
            m = tap_macro(places[y], xs[t]);
            a = tap_addr(places[y], xs[t]);
            if (int'(g3_addr[m]) != a || g3_cycle[m] != cycle)
              fail($sformatf("lane %0d: macro %0d holds address %0d from cycle %0d, tap needs %0d now",
                             l, m, g3_addr[m], g3_cycle[m], a));
          end
        end
      end
    end
  endtask

  task automatic check_taps();
    expect_t e;
    logic [11:0] want [4];
    for (int l = 0; l < LANES; l++) begin
      if (tap_valid[l] === 1'b1) begin
        if (expects[l].size() == 0 || expects[l][0].due != cycle) begin
          fail($sformatf("lane %0d: tap_valid without a request due", l));
        end else begin
          e = expects[l].pop_front();
          if (e.req.view) begin
            want[0] = image[e.req.p0][e.req.x0][11:0];
            want[1] = image[e.req.p0][e.req.x1][11:0];
            want[2] = image[e.req.p1][e.req.x0][11:0];
            want[3] = image[e.req.p1][e.req.x1][11:0];
            for (int k = 0; k < 4; k++) begin
              if (tap_q[l][k] !== want[k])
                fail($sformatf("lane %0d tap %0d: %h, image %h (p %0d/%0d x %0d/%0d)",
                               l, k, tap_q[l][k], want[k], e.req.p0, e.req.p1, e.req.x0, e.req.x1));
            end
            taps_checked++;
          end else begin
            oov_taps++;
          end
        end
      end else if (tap_valid[l] !== 1'b0) begin
        fail($sformatf("lane %0d: tap_valid unknown", l));
      end else if (expects[l].size() > 0 && expects[l][0].due == cycle) begin
        fail($sformatf("lane %0d: tap missing", l));
        void'(expects[l].pop_front());
      end
    end
  endtask

  task automatic check_status();
    logic busy;
    int outstanding;
    busy = g1a_valid || (|ref_issued) || (|ref_done);
    outstanding = 0;
    for (int l = 0; l < LANES; l++) begin
      outstanding += expects[l].size();
    end
    if (outstanding > 0)
      busy = 1'b1;
    if (outstanding > max_outstanding)
      max_outstanding = outstanding;
    if (idle !== !busy)
      fail($sformatf("idle %b with %0d taps in flight", idle, outstanding));
    if (row_done !== row_done_expected)
      fail($sformatf("row_done %b, model %b", row_done, row_done_expected));
  endtask

  // G1a and G1b of the cycle that is ending
  task automatic step_issue();
    logic [LANES-1:0] take;
    logic misfit;
    logic hold;
    logic conflict;
    logic expect_pop;
    logic [ROW_BANKS-1:0] rows;
    logic [2:0] slots [ROW_BANKS];
    logic [COL_BANKS-1:0] cols;
    logic [5:0] words [COL_BANKS];
    int ps [2];
    int xs [2];
    expect_t e;

    hold = g1a_valid && wq_full;
    take = '0;
    misfit = 1'b0;
    if (!hold && out_room && !bist_prev)
      take = model_take(misfit);
    if (req_pop !== take)
      fail($sformatf("req_pop %b, model %b", req_pop, take));
    if (misfit)
      split_fit++;

    // lanes issue in order, one group after the other
    for (int l = 0; l < LANES; l++) begin
      if (req_pop[l] === 1'b1) begin
        if (!req_valid[l])
          fail($sformatf("lane %0d popped without a request", l));
        else if (source[l][0].group != ref_group)
          fail($sformatf("lane %0d issues group %0d in group %0d", l, source[l][0].group, ref_group));
        for (int j = 0; j < l; j++) begin
          if (!ref_issued[j] && !ref_done[j] && req_pop[j] !== 1'b1)
            fail($sformatf("lane %0d issued ahead of lane %0d", l, j));
        end
      end
    end

    // G1b on the held choice
    rows = '0;
    cols = '0;
    for (int b = 0; b < ROW_BANKS; b++)
      slots[b] = '0;
    for (int c = 0; c < COL_BANKS; c++)
      words[c] = '0;
    if (g1a_valid) begin
      for (int l = 0; l < LANES; l++) begin
        if (g1a_take[l] && g1a_req[l].view) begin
          ps[0] = int'(g1a_req[l].p0);
          ps[1] = int'(g1a_req[l].p1);
          xs[0] = int'(g1a_req[l].x0) / 8;
          xs[1] = int'(g1a_req[l].x1) / 8;
          for (int i = 0; i < 2; i++) begin
            rows[ps[i] % ROW_BANKS] = 1'b1;
            slots[ps[i] % ROW_BANKS] = 3'(ps[i] / ROW_BANKS);
            cols[xs[i] % COL_BANKS] = 1'b1;
            words[xs[i] % COL_BANKS] = 6'(xs[i] / COL_BANKS);
          end
        end
      end
    end
    conflict = rows[wq_macro[4:2]] && cols[wq_macro[1:0]];
    expect_pop = wq_valid && (wq_full || !conflict);
    if (wq_pop !== expect_pop)
      fail($sformatf("wq_pop %b, model %b (full %b, conflict %b)", wq_pop, expect_pop, wq_full, conflict));
    if (wq_valid && !wq_full && conflict)
      writes_held++;
    if (wq_pop === 1'b1 && !wq_valid)
      fail("wq_pop with an empty queue");
    if (wq_full && wq_pop !== 1'b1)
      fail("a full queue kept its oldest write");

    exp_row_en = (g1a_valid && !wq_full) ? rows : '0;
    exp_col_en = (g1a_valid && !wq_full) ? cols : '0;
    exp_row_slot = slots;
    exp_col_word = words;
    full_seen = wq_full;
    exp_wr_en = wq_pop === 1'b1;
    exp_wr_macro = wq_macro;
    exp_wr_addr = wq_addr;

    if (g1a_valid && !wq_full) begin
      groups_read++;
      for (int l = 0; l < LANES; l++) begin
        if (g1a_take[l]) begin
          e.req = g1a_req[l];
          e.due = cycle + 5;
          expects[l].push_back(e);
        end
      end
    end
    if (g1a_valid && wq_full)
      stall_cycles++;
    if (!hold) begin
      g1a_valid = |req_pop;
      g1a_take = req_pop;
      for (int l = 0; l < LANES; l++)
        g1a_req[l] = req[l];
    end

    // group and row
    for (int l = 0; l < LANES; l++) begin
      if (req_pop[l] === 1'b1) begin
        ref_issued[l] = 1'b1;
        if (req[l].last)
          ref_done[l] = 1'b1;
        source[l].pop_front();
        lane_valid[l] = 1'b0;
      end
    end
    // row_done follows two cycles after the cycle that completes the row
    row_done_expected = row_end_seen;
    row_end_seen = 1'b0;
    if (&ref_done) begin
      row_end_seen = 1'b1;
      ref_done = '0;
      ref_issued = '0;
      ref_group = 0;
      rows_done++;
    end else if (&(ref_issued | ref_done)) begin
      ref_issued = '0;
      ref_group++;
    end
  endtask

  // G3, macro and G2 registers at the edge
  task automatic step_banks();
    logic read;
    logic write;
    for (int m = 0; m < MACROS; m++) begin
      if (macro_fresh[m]) begin
        rd_data[m] <= macro_out[m];
        g3_addr[m] = macro_addr[m];
        g3_cycle[m] = cycle + 1;
      end
    end
    for (int m = 0; m < MACROS; m++) begin
      macro_fresh[m] = 1'b0;
      if (g2_ce[m]) begin
        if (g2_we[m]) begin
          mem[m][g2_addr[m]] = g2_wd;
        end else begin
          macro_out[m] = mem[m][g2_addr[m]];
          macro_addr[m] = g2_addr[m];
          macro_fresh[m] = 1'b1;
        end
      end
    end
    g2_wd = root_wd;
    for (int m = 0; m < MACROS; m++) begin
      read = bc_row_en[m / COL_BANKS] === 1'b1 && bc_col_en[m % COL_BANKS] === 1'b1;
      write = bc_wr_en === 1'b1 && int'(bc_wr_macro) == m;
      g2_ce[m] = read || write;
      g2_we[m] = write;
      g2_addr[m] = write ? bc_wr_addr : 8'(40 * int'(bc_row_slot[m / COL_BANKS]) + int'(bc_col_word[m % COL_BANKS]));
    end
  endtask

  task automatic step_queue();
    write_t w;
    if (wq_pop === 1'b1 && queue.size() > 0) begin
      w = queue.pop_front();
      if (w.addr >= 8'(TOP_ADDR))
        top_words[w.macro][w.addr] = w.data;
      root_wd = w.data;
      writes_done++;
    end
    if (pushing && queue.size() < WQ_DEPTH && $urandom_range(0, 99) < push_rate)
      queue.push_back(make_write());
  endtask

  task automatic step_inputs();
    if (phase_left == 0) begin
      phase_left = $urandom_range(20, 300);
      case ($urandom_range(0, 5))
        0: push_rate = 0;
        1: push_rate = 30;
        2: push_rate = 50;
        3: push_rate = 100;
        default: push_rate = 20;
      endcase
      case ($urandom_range(0, 3))
        0: room_rate = 40;
        1: room_rate = 80;
        default: room_rate = 100;
      endcase
      case ($urandom_range(0, 3))
        0: valid_rate = 50;
        default: valid_rate = 95;
      endcase
      if (push_rate == 100)
        phase_left = $urandom_range(5, 40);
    end
    phase_left--;

    bist_prev = bist_active;
    if (bist_left > 0)
      bist_left--;
    else if ($urandom_range(0, 499) == 0)
      bist_left = $urandom_range(1, 6);
    bist_active <= bist_left > 0;
    if (bist_left > 0)
      bist_cycles++;

    out_room <= $urandom_range(0, 99) < room_rate;
    if (out_room !== 1'b1)
      room_low++;

    for (int l = 0; l < LANES; l++) begin
      if (!lane_valid[l] && source[l].size() > 0 && $urandom_range(0, 99) < valid_rate) begin
        lane_valid[l] = 1'b1;
        lane_req[l] = source[l][0].req;
      end
    end
    req_valid <= lane_valid;
    req <= lane_req;

    wq_valid <= queue.size() > 0;
    wq_full <= queue.size() == WQ_DEPTH;
    wq_macro <= (queue.size() > 0) ? queue[0].macro : 5'($urandom);
    wq_addr <= (queue.size() > 0) ? queue[0].addr : 8'($urandom);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      check_broadcast();
      check_fresh();
      check_status();
      check_taps();
      step_issue();
      step_banks();
      step_queue();
      step_inputs();
      cycle++;
    end
  end

  function automatic logic drained();
    logic empty;
    empty = queue.size() == 0 && !g1a_valid;
    for (int l = 0; l < LANES; l++) begin
      if (source[l].size() > 0 || expects[l].size() > 0)
        empty = 1'b0;
    end
    return empty;
  endfunction

  initial begin
    int sources;
    cycle = 0;
    errors = 0;
    taps_checked = 0;
    oov_taps = 0;
    groups_read = 0;
    split_fit = 0;
    stall_cycles = 0;
    writes_held = 0;
    writes_done = 0;
    rows_done = 0;
    room_low = 0;
    bist_cycles = 0;
    max_outstanding = 0;
    phase_left = 0;
    bist_left = 0;
    pushing = 1'b1;
    push_rate = 0;
    room_rate = 100;
    valid_rate = 100;

    for (int p = 0; p < PLACES; p++) begin
      for (int x = 0; x < IMG_W; x++)
        image[p][x] = 16'($urandom);
    end
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < ADDRS; a++) begin
        if (a < TOP_ADDR)
          mem[m][a] = image_word(m, a);
        else
          mem[m][a] = {$urandom, $urandom, $urandom, $urandom};
        top_words[m][a] = mem[m][a];
      end
      rd_data[m] = {$urandom, $urandom, $urandom, $urandom};
      g3_addr[m] = '1;
      g3_cycle[m] = -1;
      macro_out[m] = '0;
      macro_addr[m] = '1;
      g2_addr[m] = '0;
    end
    g2_ce = '0;
    g2_we = '0;
    macro_fresh = '0;
    root_wd = '0;
    g2_wd = '0;
    ref_issued = '0;
    ref_done = '0;
    ref_group = 0;
    g1a_valid = 1'b0;
    g1a_take = '0;
    bist_prev = 1'b0;
    row_done_expected = 1'b0;
    row_end_seen = 1'b0;
    exp_row_en = '0;
    exp_col_en = '0;
    exp_wr_en = 1'b0;
    full_seen = 1'b0;
    exp_wr_macro = '0;
    exp_wr_addr = '0;
    for (int b = 0; b < ROW_BANKS; b++)
      exp_row_slot[b] = '0;
    for (int c = 0; c < COL_BANKS; c++)
      exp_col_word[c] = '0;
    lane_valid = '0;
    lane_req = '0;

    make_rows();
    sources = 0;
    for (int l = 0; l < LANES; l++)
      sources += source[l].size();
    $display("sfa_gather_tb: LANES %0d, %0d rows, %0d requests", LANES, ROWS, sources);

    rst_n = 1'b0;
    req_valid = '0;
    req = '0;
    out_room = 1'b0;
    wq_valid = 1'b0;
    wq_full = 1'b0;
    wq_macro = '0;
    wq_addr = '0;
    bist_active = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // run until every request is back, then let the queue drain
    while (!drained() && cycle < 400000) begin
      @(posedge clk);
      if (cycle > 100 && pushing && source[0].size() == 0)
        pushing = 1'b0;
    end
    pushing = 1'b0;
    repeat (20) @(posedge clk);

    if (!drained())
      fail("requests or writes still outstanding at the end");
    if (idle !== 1'b1)
      fail("idle low at the end");
    for (int m = 0; m < MACROS; m++) begin
      for (int a = 0; a < ADDRS; a++) begin
        if (a < TOP_ADDR && mem[m][a] !== image_word(m, a))
          fail($sformatf("macro %0d address %0d lost its image word", m, a));
        if (a >= TOP_ADDR && mem[m][a] !== top_words[m][a])
          fail($sformatf("macro %0d address %0d missed a write", m, a));
      end
    end
    if (rows_done != ROWS)
      fail($sformatf("%0d row_done pulses for %0d rows", rows_done, ROWS));

    $display("sfa_gather_tb: %0d cycles, %0d taps checked, %0d out of view, %0d group reads",
             cycle, taps_checked, oov_taps, groups_read);
    $display("sfa_gather_tb: %0d window splits, %0d full-queue stalls, %0d writes held, %0d writes",
             split_fit, stall_cycles, writes_held, writes_done);
    $display("sfa_gather_tb: %0d rows, %0d cycles without room, %0d BIST cycles, %0d taps in flight at most",
             rows_done, room_low, bist_cycles, max_outstanding);
    if (errors == 0)
      $display("sfa_gather_tb: 1 passed, 0 failed");
    else
      $fatal(1, "sfa_gather_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
