// Top-level testbench of zunyite_sfa, driven by the reference model's test vectors
`timescale 1ns / 1ps

module zunyite_sfa_tb;

  localparam int MAX_EVENTS = 1 << 17;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_ERRORS = 8;
  localparam int STALL_CYCLES = 50_000;
  // A BIST run takes under 5,300 core cycles. The bench sees it from the
  // start write to a done read, so both crossings and one poll are added.
  localparam int BIST_LIMIT_CYCLES = 5_400;
  localparam real MIN_PIXELS_PER_CYCLE = 3.5;
  localparam int HOLDOUT_STALL_CYCLES = 300;
  // A word reaches the port 13 cycles after G1a takes its last lane, a group
  // takes at most LANES issue cycles, and the write queue is no longer full
  // two cycles after the last input word.
  localparam int ISSUE_QUIET_CYCLES = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_APPLY = 12'h008;
  localparam logic [11:0] ADDR_FX = 12'h010;
  localparam logic [11:0] ADDR_FY = 12'h014;
  localparam logic [11:0] ADDR_CX = 12'h018;
  localparam logic [11:0] ADDR_CY = 12'h01C;
  localparam logic [11:0] ADDR_IFX = 12'h020;
  localparam logic [11:0] ADDR_IFY = 12'h024;
  localparam logic [11:0] ADDR_OFFSET = 12'h028;
  localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5346_4131;

  // configuration registers: field mask and reset value
  localparam logic [11:0] CONFIG_ADDRESS [0:6] = '{
    ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_IFX, ADDR_IFY, ADDR_OFFSET};
  localparam logic [31:0] CONFIG_MASK [0:6] = '{
    32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'h7FFF_FFFF, 32'h7FFF_FFFF,
    32'hFFFF_FFFF};
  localparam logic [31:0] CONFIG_RESET [0:6] = '{
    32'h0000_44C0, 32'h0000_44C0, 32'h0000_2800, 32'h0000_1E00, 32'h0EE5_00EE, 32'h0EE5_00EE,
    32'h0000_0000};

  localparam logic [3:0] EVENT_END = 4'd0;
  localparam logic [3:0] EVENT_PIXEL = 4'd1;
  localparam logic [3:0] EVENT_GYRO = 4'd2;
  localparam logic [3:0] EVENT_WRITE = 4'd3;
  localparam logic [3:0] EVENT_IDLE = 4'd4;
  localparam logic [3:0] EVENT_CONFIGURED = 4'd5;
  localparam logic [3:0] EVENT_MARKER = 4'd6;

  typedef enum logic [1:0] {READY_HIGH, READY_RANDOM, READY_HOLD} ready_mode_t;
  typedef enum logic {OUT_CHECK, OUT_FORBIDDEN} out_mode_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // pixel and gyroscope inputs
  logic pix_in_valid = 1'b0;
  logic pix_in_ready;
  logic [63:0] pix_in_data = '0;
  logic pix_in_sol = 1'b0;
  logic pix_in_sof = 1'b0;
  logic pix_in_ref = 1'b0;
  logic [47:0] pix_in_time = '0;
  logic gyro_valid = 1'b0;
  logic gyro_ready;
  logic [95:0] gyro_data = '0;

  // register bus
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // pixel output
  logic pix_out_valid;
  logic pix_out_ready = 1'b0;
  logic [63:0] pix_out_data;
  logic pix_out_sol;
  logic pix_out_sof;
  logic pix_out_ref;

  // video pass-through
  logic vid_in_valid = 1'b0;
  logic [7:0] vid_in_tag = '0;
  logic [255:0] vid_in_data = '0;
  logic vid_out_valid;
  logic [7:0] vid_out_tag;
  logic [255:0] vid_out_data;

  // scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  zunyite_sfa dut (.*);

  // run options
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 0.7092;
  real hclk_period_ns = 2.857;

  // random sources, xorshift32, seeded at the start of the run
  int unsigned flow_state = 32'h2545_F491;
  int unsigned video_state = 32'h9E37_79B9;

  function automatic int unsigned flow_random();
    flow_state ^= flow_state << 13;
    flow_state ^= flow_state >> 17;
    flow_state ^= flow_state << 5;
    return flow_state;
  endfunction

  function automatic int unsigned video_random();
    video_state ^= video_state << 13;
    video_state ^= video_state >> 17;
    video_state ^= video_state << 5;
    return video_state;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (flow_random() % 100) < percent;
  endfunction

  // test vectors
  logic [127:0] events [0:MAX_EVENTS-1];
  logic [79:0] expected [0:MAX_WORDS-1];
  logic [3:0] issue_cycles [0:MAX_WORDS-1];
  logic [31:0] counts [0:1];
  int event_count = 0;
  int expected_count = 0;
  string case_name = "";

  // bench state
  int core_cycle = 0;
  int error_count = 0;
  bit monitor_on = 1'b0;
  bit hclk_monitor_on = 1'b0;
  bit finishing = 1'b0;
  int last_progress = 0;
  int cycle_limit = 4_000_000;

  ready_mode_t ready_mode = READY_HIGH;
  bit input_gaps = 1'b0;

  out_mode_t out_mode = OUT_CHECK;
  int out_index = 0;
  int out_mismatches = 0;
  int out_subframe = -1;
  int out_row = 0;
  int out_column = 0;
  int out_words_checked = 0;
  int out_first_cycle = -1;
  int out_last_cycle = -1;
  int out_take_cycle = -1;
  bit out_ready_dropped = 1'b0;
  bit issue_check = 1'b0;
  int issue_exact_words = 0;
  int issue_bound_words = 0;
  int last_input_cycle = -1;
  int last_ready_low_cycle = -1;
  bit marker_resets = 1'b0;
  bit out_valid_seen = 1'b0;
  bit out_stalled = 1'b0;
  logic [66:0] out_stalled_word = '0;

  int input_stall = 0;
  bit holdout_released = 1'b0;

  bit mid_reset_active = 1'b0;
  bit mid_reset_done = 1'b0;

  int bist_window_first = 0;
  int bist_window_last = -1;

  logic [264:0] video_history [0:1];
  int video_changes = 0;
  int ready_low_cycles = 0;

  // Port trace: every output port folded into a 64-bit hash in every cycle of
  // its clock. Two builds of the design with the same cycle behaviour print
  // the same PORTHASH line. Each clock has a hash of its own, so that edges of
  // both clocks at one instant fold in any order.
  longint unsigned core_port_hash = 64'hCBF2_9CE4_8422_2325;
  longint unsigned hclk_port_hash = 64'hCBF2_9CE4_8422_2325;

  function automatic longint unsigned fold_ports(input longint unsigned hash, input logic [383:0] ports);
    for (int i = 0; i < 6; i++) begin
      hash = (hash ^ ports[64*i +: 64]) * 64'h0000_0100_0000_01B3;
      hash = hash ^ (hash >> 29);
    end
    return hash;
  endfunction

  always @(posedge core_clk) begin
    core_port_hash = fold_ports(core_port_hash, 384'({pix_in_ready, gyro_ready, pix_out_valid, pix_out_data,
                                                      pix_out_sol, pix_out_sof, pix_out_ref, vid_out_valid,
                                                      vid_out_tag, vid_out_data, scan_out}));
  end

  always @(posedge hclk) begin
    hclk_port_hash = fold_ports(hclk_port_hash, 384'({ahb_hreadyout, ahb_hresp, ahb_hrdata}));
  end

  // reporting
  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR (%s, core cycle %0d, %0t): %s", test_name, core_cycle, $realtime, message);
    if (error_count >= MAX_ERRORS && !finishing) finish_run();
  endtask

  task automatic finish_run();
    // the stimulus itself must have varied
    if (video_changes * 2 < core_cycle) fail("vid_in did not change in most cycles");
    finishing = 1'b1;
    $display("PORTHASH %h at core cycle %0d", fold_ports(core_port_hash, 384'(hclk_port_hash)), core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic string position_text(input int index);
    return $sformatf("word %0d (subframe %0d, row %0d, word %0d of the row, pixels %0d to %0d)",
                     index, out_subframe, out_row, out_column, 4 * out_column, 4 * out_column + 3);
  endfunction

  // clocks
  initial begin
    int core_ps;
    int hclk_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    hclk_ps = $rtoi(hclk_period_ns * 1000.0 + 0.5);
    fork
      forever begin
        #(0.001 * (core_ps / 2)) core_clk = 1'b1;
        #(0.001 * (core_ps - core_ps / 2)) core_clk = 1'b0;
      end
      begin
        // hclk starts at an odd phase against core_clk
        #0.913;
        forever begin
          hclk = 1'b1;
          #(0.001 * (hclk_ps - hclk_ps / 2));
          hclk = 1'b0;
          #(0.001 * (hclk_ps / 2));
        end
      end
    join_none
  end

  // video and output-ready drive
  task automatic drive_video();
    int unsigned word;
    word = video_random();
    vid_in_valid = word[8];
    vid_in_tag = word[7:0];
    for (int i = 0; i < 8; i++) vid_in_data[32*i +: 32] = video_random();
  endtask

  always @(negedge core_clk) begin
    drive_video();
    case (ready_mode)
      READY_HIGH: pix_out_ready = 1'b1;
      READY_RANDOM: pix_out_ready = chance(70);
      default: pix_out_ready = 1'b0;
    endcase
  end

  // output word check
  task automatic take_output_word(input logic [66:0] word);
    logic [66:0] want;
    string detail;
    if (out_mode == OUT_FORBIDDEN) begin
      fail($sformatf("output word %h after the core reset, before the next case started", word));
      return;
    end
    if (out_index >= expected_count) begin
      fail($sformatf("extra output word %0d beyond the %0d expected: ref %b sof %b sol %b data %h",
                     out_index, expected_count, word[66], word[65], word[64], word[63:0]));
      out_index++;
      return;
    end
    want = expected[out_index][66:0];
    if (want[65]) begin
      out_subframe++;
      out_row = 0;
      out_column = 0;
    end else if (want[64]) begin
      out_row++;
      out_column = 0;
    end else begin
      out_column++;
    end
    if (word !== want) begin
      out_mismatches++;
      detail = "";
      for (int i = 0; i < 4; i++)
        if (word[16*i +: 16] !== want[16*i +: 16])
          detail = {detail, $sformatf(" pixel %0d: %h, expected %h;", 4 * out_column + i,
                                      word[16*i +: 16], want[16*i +: 16])};
      if (word[66:64] !== want[66:64])
        detail = {detail, $sformatf(" ref/sof/sol %b, expected %b;", word[66:64], want[66:64])};
      fail($sformatf("%s mismatch at %s:%s", case_name, position_text(out_index), detail));
    end

    // G1a issues one group a cycle at most, so with pix_out_ready held high a
    // word cannot follow the one before it sooner than its group's issue cycles.
    // Within a row, with no input word and pix_out_ready high since before the
    // previous group was issued, no write conflict or output stall can intervene,
    // and the word must follow after exactly its group's issue cycles.
    if (issue_check && out_take_cycle >= 0) begin
      if (!want[64] && last_input_cycle < out_take_cycle - ISSUE_QUIET_CYCLES &&
          last_ready_low_cycle < out_take_cycle - ISSUE_QUIET_CYCLES) begin
        issue_exact_words++;
        if (core_cycle - out_take_cycle != int'(issue_cycles[out_index]))
          fail($sformatf("%s: %s taken %0d cycles after the word before with no input and pix_out_ready high, but its group takes exactly %0d issue cycles",
                         case_name, position_text(out_index), core_cycle - out_take_cycle,
                         issue_cycles[out_index]));
      end else if (!out_ready_dropped) begin
        issue_bound_words++;
        if (core_cycle - out_take_cycle < int'(issue_cycles[out_index]))
          fail($sformatf("%s: %s taken %0d cycles after the word before, but its group takes %0d issue cycles",
                         case_name, position_text(out_index), core_cycle - out_take_cycle,
                         issue_cycles[out_index]));
      end
    end
    out_take_cycle = core_cycle;
    out_ready_dropped = 1'b0;

    if (out_first_cycle < 0) out_first_cycle = core_cycle;
    out_last_cycle = core_cycle;
    out_words_checked++;
    out_index++;
  endtask

  task automatic start_output_check();
    out_mode = OUT_CHECK;
    out_index = 0;
    out_subframe = -1;
    out_row = 0;
    out_column = 0;
    out_take_cycle = -1;
  endtask

  // monitor: sampled at every core_clk edge, before the design updates
  always @(posedge core_clk) begin
    logic [264:0] video_now;
    logic [264:0] video_out;
    logic [66:0] out_word;

    core_cycle++;

    // video pass-through, from the third edge on
    video_now = {vid_in_valid, vid_in_tag, vid_in_data};
    video_out = {vid_out_valid, vid_out_tag, vid_out_data};
    if (core_cycle >= 3 && video_out !== video_history[1])
      fail($sformatf("vid_out is not vid_in of two cycles earlier: %h, expected %h",
                     video_out, video_history[1]));
    if (video_now !== video_history[0]) video_changes++;
    video_history[1] = video_history[0];
    video_history[0] = video_now;
    if (!pix_out_ready) begin
      ready_low_cycles++;
      out_ready_dropped = 1'b1;
      last_ready_low_cycle = core_cycle;
    end
    if (pix_in_valid && pix_in_ready === 1'b1) last_input_cycle = core_cycle;

    if (monitor_on && !finishing) begin
      out_word = {pix_out_ref, pix_out_sof, pix_out_sol, pix_out_data};

      if (core_rst_n) begin
        if ($isunknown({pix_in_ready, gyro_ready, pix_out_valid}))
          fail("pix_in_ready, gyro_ready or pix_out_valid unknown");
        if (pix_out_valid === 1'b1 && $isunknown(out_word))
          fail("pix_out word unknown while valid");
      end

      // the ports close with the asynchronous reset, from its first edge on
      if (!core_rst_n && (pix_in_ready !== 1'b0 || gyro_ready !== 1'b0 || pix_out_valid !== 1'b0))
        fail($sformatf("pix_in_ready %b gyro_ready %b pix_out_valid %b during core reset",
                       pix_in_ready, gyro_ready, pix_out_valid));

      // output port: words and the hold rule
      if (core_rst_n) begin
        if (out_stalled && (pix_out_valid !== 1'b1 || out_word !== out_stalled_word))
          fail($sformatf("pix_out changed while stalled: valid %b word %h, held %h",
                         pix_out_valid, out_word, out_stalled_word));
        if (pix_out_valid === 1'b1) out_valid_seen = 1'b1;
        if (pix_out_valid === 1'b1 && pix_out_ready) begin
          take_output_word(out_word);
          last_progress = core_cycle;
        end
        out_stalled = pix_out_valid === 1'b1 && !pix_out_ready;
        out_stalled_word = out_word;
      end else begin
        out_stalled = 1'b0;
      end

      if (pix_in_valid && pix_in_ready === 1'b1) last_progress = core_cycle;
      if (gyro_valid && gyro_ready === 1'b1) last_progress = core_cycle;

      // holdout: release once the buffer has stopped the input
      if (ready_mode == READY_HOLD && out_valid_seen) begin
        input_stall = (pix_in_ready === 1'b0) ? input_stall + 1 : 0;
        if (input_stall >= HOLDOUT_STALL_CYCLES) begin
          $display("holdout: pix_in_ready low for %0d cycles at core cycle %0d, pix_out_ready released",
                   input_stall, core_cycle);
          ready_mode = READY_HIGH;
          holdout_released = 1'b1;
        end
      end

      // BIST run holds the input
      if (core_cycle >= bist_window_first && core_cycle <= bist_window_last && pix_in_ready !== 1'b0)
        fail("pix_in_ready high during a BIST run");

      // watchdogs
      if (core_cycle - last_progress > STALL_CYCLES) begin
        fail($sformatf("watchdog: no transfer for %0d core cycles (%0d of %0d words of %s)",
                       STALL_CYCLES, out_index, expected_count, case_name));
        finish_run();
      end
      if (core_cycle > cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d core cycles", cycle_limit));
        finish_run();
      end
    end
  end

  // register bus: ahb_hreadyout always high, OKAY only
  always @(posedge hclk) begin
    if (hclk_monitor_on && !finishing && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // AHB-Lite master
  logic [11:0] sequence_address [0:15];
  bit sequence_write [0:15];
  logic [31:0] sequence_wdata [0:15];
  logic [31:0] sequence_rdata [0:15];
  int sequence_last_edge_cycle = 0;
  bit ahb_busy = 1'b0;

  localparam logic [11:0] REGISTER_LIST [0:12] = '{
    ADDR_ID, ADDR_STATUS, ADDR_APPLY, ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_IFX, ADDR_IFY,
    ADDR_OFFSET, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL};

  task automatic ahb_address(input logic [11:0] address, input bit write);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'(flow_random() % 3);
  endtask

  // Idle cycles either deselect the slave while showing a transfer to a
  // register, or select it with IDLE, so that a slave that ignores hsel or
  // htrans misbehaves visibly.
  task automatic ahb_idle();
    int unsigned choice;
    choice = flow_random();
    ahb_haddr = REGISTER_LIST[choice % 13];
    ahb_hwrite = choice[8];
    ahb_hsize = 3'(choice[12:10] % 3);
    if (choice[9]) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b10;
    end else begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b00;
    end
  endtask

  // Runs transfers 0 .. count-1 back to back. With cut_by_reset, hresetn
  // falls in the data phase of the last transfer; with release_reset, it
  // rises together with the first address phase.
  task automatic ahb_sequence(input int count, input bit cut_by_reset = 1'b0,
                              input bit release_reset = 1'b0);
    for (int i = 0; i <= count; i++) begin
      @(negedge hclk);
      if (i == 0 && release_reset) hresetn = 1'b1;
      if (i == count && cut_by_reset) hresetn = 1'b0;
      if (i < count) ahb_address(sequence_address[i], sequence_write[i]);
      else ahb_idle();
      ahb_hwdata = (i > 0 && sequence_write[i-1]) ? sequence_wdata[i-1] : flow_random();
      @(posedge hclk);
      if (i > 0) begin
        if (!sequence_write[i-1]) sequence_rdata[i-1] = ahb_hrdata;
        sequence_last_edge_cycle = core_cycle;
        last_progress = core_cycle;
      end
    end
  endtask

  // The sequence arrays belong to one process at a time.
  task automatic ahb_acquire();
    while (ahb_busy) @(negedge hclk);
    ahb_busy = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  task automatic set_transfer(input int index, input logic [11:0] address, input bit write,
                              input logic [31:0] data = '0);
    sequence_address[index] = address;
    sequence_write[index] = write;
    sequence_wdata[index] = data;
  endtask

  logic [31:0] config_shadow [0:6] = CONFIG_RESET;

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    for (int i = 0; i < 7; i++)
      if (address == CONFIG_ADDRESS[i]) config_shadow[i] = data;
    ahb_acquire();
    set_transfer(0, address, 1'b1, data);
    ahb_sequence(1);
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_acquire();
    set_transfer(0, address, 1'b0);
    ahb_sequence(1);
    data = sequence_rdata[0];
    ahb_release();
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [31:0] got, input string what);
    if (got !== value)
      fail($sformatf("register %h %s: read %h, expected %h", address, what, got, value));
  endtask

  task automatic check_configuration(input string what);
    ahb_acquire();
    for (int i = 0; i < 7; i++) set_transfer(i, CONFIG_ADDRESS[i], 1'b0);
    ahb_sequence(7);
    for (int i = 0; i < 7; i++)
      check_register(CONFIG_ADDRESS[i], config_shadow[i] & CONFIG_MASK[i],
                     sequence_rdata[i] & CONFIG_MASK[i], what);
    ahb_release();
  endtask

  task automatic wait_configured();
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      ahb_read(ADDR_STATUS, status);
      if ($isunknown(status[2:0])) fail($sformatf("STATUS unknown: %h", status));
      if (status[1] && !status[2]) begin
        if (status[0]) fail("STATUS shows a held set while the core is in reset");
        return;
      end
    end
    fail("STATUS never showed a held set with no transfer pending");
  endtask

  // event player
  int event_index = 0;
  int row_word = 0;

  task automatic idle_inputs();
    pix_in_valid = 1'b0;
    gyro_valid = 1'b0;
    pix_in_data = {flow_random(), flow_random()};
    pix_in_time = 48'({flow_random(), flow_random()});
    {pix_in_ref, pix_in_sof, pix_in_sol} = 3'(flow_random());
    gyro_data = {flow_random(), flow_random(), flow_random()};
  endtask

  task automatic send_pixel(input logic [127:0] event_word);
    if (input_gaps && chance(12)) repeat (1 + flow_random() % 6) @(negedge core_clk);
    pix_in_ref = event_word[114];
    pix_in_sof = event_word[113];
    pix_in_sol = event_word[112];
    pix_in_time = event_word[111:64];
    pix_in_data = event_word[63:0];
    pix_in_valid = 1'b1;
    do @(posedge core_clk); while (pix_in_ready !== 1'b1);
    @(negedge core_clk);
    idle_inputs();
  endtask

  task automatic send_gyro(input logic [95:0] sample);
    if (input_gaps && chance(12)) repeat (1 + flow_random() % 6) @(negedge core_clk);
    gyro_data = sample;
    gyro_valid = 1'b1;
    do @(posedge core_clk); while (gyro_ready !== 1'b1);
    @(negedge core_clk);
    idle_inputs();
  endtask

  // Plays one event. Every event starts and ends just after a core_clk
  // falling edge with no valid asserted.
  task automatic play_event(input logic [127:0] event_word);
    case (event_word[127:124])
      EVENT_PIXEL: begin
        row_word = (event_word[113] || event_word[112]) ? 0 : row_word + 1;
        send_pixel(event_word);
      end
      EVENT_GYRO: send_gyro(event_word[95:0]);
      EVENT_WRITE: begin
        ahb_write(event_word[43:32], event_word[31:0]);
        @(negedge core_clk);
      end
      EVENT_IDLE: begin
        repeat (event_word[31:0]) @(negedge core_clk);
        last_progress = core_cycle;
      end
      EVENT_CONFIGURED: begin
        wait_configured();
        check_configuration("after configuration");
        @(negedge core_clk);
      end
      EVENT_MARKER: if (marker_resets) begin
        $display("core reset at core cycle %0d, event %0d", core_cycle, event_index);
        core_rst_n = 1'b0;
        repeat (5) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (20) @(negedge core_clk);
      end
      default: fail($sformatf("event %0d of %s has unknown kind %0d", event_index, case_name,
                              event_word[127:124]));
    endcase
  endtask

  function automatic logic [3:0] event_kind(input int index);
    return (index < event_count) ? events[index][127:124] : EVENT_END;
  endfunction

  task automatic play_until(input int stop_index);
    while (event_index < stop_index && event_kind(event_index) != EVENT_END) begin
      play_event(events[event_index]);
      event_index++;
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({folder, "/counts.hex"}, counts);
    event_count = counts[0];
    expected_count = counts[1];
    if (event_count <= 0 || event_count > MAX_EVENTS || expected_count < 0 || expected_count > MAX_WORDS) begin
      fail($sformatf("case %s: counts %0d events, %0d words not usable", name, event_count, expected_count));
      finish_run();
    end
    $readmemh({folder, "/events.hex"}, events);
    if (expected_count > 0) $readmemh({folder, "/expected.hex"}, expected);
    if (issue_check) $readmemh({folder, "/issue.hex"}, issue_cycles);
    case_name = name;
    event_index = 0;
    row_word = 0;
    cycle_limit = core_cycle + 12 * event_count + 200_000;
    $display("case %s: %0d events, %0d expected words", name, event_count, expected_count);
  endtask

  // Index of the first marker, or of the first event at 40% of the case.
  function automatic int trigger_index();
    for (int i = 0; i < event_count; i++)
      if (event_kind(i) == EVENT_MARKER) return i;
    return (event_count * 2) / 5;
  endfunction

  function automatic int first_pixel_index();
    for (int i = 0; i < event_count; i++)
      if (event_kind(i) == EVENT_PIXEL) return i;
    return event_count;
  endfunction

  // The last subframe start of a case only closes the subframe before it.
  function automatic int last_reference_index();
    int closing = last_sof_index();
    int found = 0;
    for (int i = 0; i < closing; i++)
      if (event_kind(i) == EVENT_PIXEL && events[i][114] && events[i][113]) found = i;
    return found;
  endfunction

  function automatic int last_sof_index();
    int found = 0;
    for (int i = 0; i < event_count; i++)
      if (event_kind(i) == EVENT_PIXEL && events[i][113]) found = i;
    return found;
  endfunction

  // waits for every expected word, then for any extra word
  task automatic finish_case();
    idle_inputs();
    while (out_index < expected_count) @(negedge core_clk);
    repeat (1500) @(negedge core_clk);
    $display("case %s: %0d of %0d words checked, %0d mismatching", case_name, out_index,
             expected_count, out_mismatches);
    if (issue_check) begin
      $display("case %s: issue spacing exact for %0d words, bounded for %0d", case_name,
               issue_exact_words, issue_bound_words);
      if (issue_exact_words == 0) fail("no word was taken with no input and pix_out_ready high");
    end
  endtask

  // start-up
  task automatic reset_all();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    idle_inputs();
    ahb_idle();
    @(posedge hclk);
    hclk_monitor_on = 1'b1;
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;
    monitor_on = 1'b1;
    last_progress = core_cycle;
    repeat (8) @(negedge core_clk);
  endtask

  // reset values, and an unmapped word that ignores writes
  task automatic check_reset_values();
    ahb_acquire();
    set_transfer(0, ADDR_ID, 1'b0);
    set_transfer(1, 12'h02C, 1'b1, 32'hFFFF_FFFF);
    set_transfer(2, 12'h02C, 1'b0);
    set_transfer(3, ADDR_BIST_STATUS, 1'b0);
    set_transfer(4, ADDR_BIST_FAIL, 1'b0);
    ahb_sequence(5);
    check_register(ADDR_ID, ID_VALUE, sequence_rdata[0], "after reset");
    check_register(12'h02C, 32'h0, sequence_rdata[2], "unmapped, after a write");
    check_register(ADDR_BIST_STATUS, 32'h0, sequence_rdata[3], "after reset");
    check_register(ADDR_BIST_FAIL, 32'h0, sequence_rdata[4], "after reset");
    ahb_release();
    check_configuration("after reset");
    @(negedge core_clk);
  endtask

  // runs
  task automatic run_plain(input string name);
    load_case(name);
    start_output_check();
    play_until(event_count);
    if (ready_mode == READY_HOLD) begin
      fail("holdout: the events ended before the buffer stopped the input");
      ready_mode = READY_HIGH;
    end
    finish_case();
  endtask

  task automatic run_workload();
    real rate;
    run_plain("workload");
    rate = real'(4 * out_words_checked) / real'(out_last_cycle - out_first_cycle + 1);
    $display("FIGURE pixels_per_cycle %0.2f", rate);
    if (rate < MIN_PIXELS_PER_CYCLE)
      fail($sformatf("%0.2f pixels per cycle, below %0.2f", rate, MIN_PIXELS_PER_CYCLE));
  endtask

  task automatic run_core_reset();
    int trigger;
    int marker_cycle;
    int words_after_release;
    logic [31:0] value;
    logic [127:0] event_word;

    load_case("workload");
    start_output_check();
    trigger = trigger_index();
    play_until(trigger);

    // FX written without APPLY must not reach the core
    ahb_write(ADDR_FX, 32'h0000_3A00);
    ahb_read(ADDR_FX, value);
    check_register(ADDR_FX, 32'h0000_3A00, value, "written without APPLY");
    @(negedge core_clk);
    marker_cycle = core_cycle;

    // Pulse the reset while a word is offered in mid-row. From then on,
    // gyroscope samples are skipped, so that the integrator starts the next
    // case as the model assumes, and the case stops before any subframe start.
    words_after_release = 0;
    while (event_kind(event_index) != EVENT_END) begin
      event_word = events[event_index];
      if (mid_reset_done && words_after_release >= 400) break;
      if (mid_reset_active || mid_reset_done) begin
        if (event_word[127:124] == EVENT_PIXEL && event_word[113]) break;
        if (event_word[127:124] != EVENT_PIXEL) begin
          event_index++;
          continue;
        end
      end
      if (event_word[127:124] == EVENT_PIXEL && !mid_reset_active && !mid_reset_done &&
          core_cycle - marker_cycle >= 300 && !event_word[113] && !event_word[112] &&
          row_word >= 15 && row_word < 200) begin
        if (out_index == 0) fail("core reset: no output word before the reset, so not in mid-traffic");
        $display("core reset at core cycle %0d, event %0d, after %0d output words",
                 core_cycle, event_index, out_index);
        core_rst_n = 1'b0;
        mid_reset_active = 1'b1;
        out_mode = OUT_FORBIDDEN;
        fork
          begin
            repeat (5) @(negedge core_clk);
            core_rst_n = 1'b1;
            mid_reset_active = 1'b0;
            mid_reset_done = 1'b1;
          end
        join_none
      end
      play_event(event_word);
      if (mid_reset_done && event_word[127:124] == EVENT_PIXEL) words_after_release++;
      event_index++;
    end
    idle_inputs();
    if (!mid_reset_done) begin
      fail("core reset: the workload ended before the reset was applied");
      finish_run();
    end
    $display("core reset: %0d words offered after the release", words_after_release);
    repeat (50) @(negedge core_clk);

    run_plain("after_reset");
  endtask

  task automatic fabric_reset_sequence();
    // a new configuration, whose APPLY is cut by the fabric reset
    ahb_acquire();
    set_transfer(0, ADDR_FX, 1'b1, 32'h3000);
    set_transfer(1, ADDR_FY, 1'b1, 32'h3000);
    set_transfer(2, ADDR_CX, 1'b1, 32'h2000);
    set_transfer(3, ADDR_CY, 1'b1, 32'h1800);
    set_transfer(4, ADDR_IFX, 1'b1, 32'h1555_5555);
    set_transfer(5, ADDR_IFY, 1'b1, 32'h1555_5555);
    set_transfer(6, ADDR_OFFSET, 1'b1, 32'd4000);
    set_transfer(7, ADDR_APPLY, 1'b1, 32'd1);
    ahb_sequence(8, 1'b1);
    $display("fabric reset at core cycle %0d", core_cycle);
    repeat (2) @(posedge hclk);

    // first transfers after the release
    set_transfer(0, ADDR_CX, 1'b1, 32'h2468);
    set_transfer(1, ADDR_ID, 1'b0);
    set_transfer(2, ADDR_FX, 1'b0);
    set_transfer(3, ADDR_CX, 1'b0);
    set_transfer(4, ADDR_FY, 1'b0);
    set_transfer(5, ADDR_CY, 1'b0);
    set_transfer(6, ADDR_IFX, 1'b0);
    set_transfer(7, ADDR_OFFSET, 1'b0);
    set_transfer(8, ADDR_BIST_STATUS, 1'b0);
    set_transfer(9, ADDR_BIST_FAIL, 1'b0);
    ahb_sequence(10, 1'b0, 1'b1);
    ahb_release();
    check_register(ADDR_ID, ID_VALUE, sequence_rdata[1], "after fabric reset");
    check_register(ADDR_FX, 32'h44C0, sequence_rdata[2], "after fabric reset");
    check_register(ADDR_CX, 32'h2468, sequence_rdata[3], "written in the first cycle after fabric reset");
    check_register(ADDR_FY, 32'h44C0, sequence_rdata[4], "after fabric reset");
    check_register(ADDR_CY, 32'h1E00, sequence_rdata[5], "after fabric reset");
    check_register(ADDR_IFX, 32'h0EE5_00EE, sequence_rdata[6], "after fabric reset");
    check_register(ADDR_OFFSET, 32'h0, sequence_rdata[7], "after fabric reset");
    check_register(ADDR_BIST_STATUS, 32'h0, sequence_rdata[8], "after fabric reset");
    check_register(ADDR_BIST_FAIL, 32'h0, sequence_rdata[9], "after fabric reset");

    // the core keeps its set and nothing is sent
    repeat (20) @(posedge hclk);
    ahb_read(ADDR_STATUS, sequence_rdata[10]);
    check_register(ADDR_STATUS, 32'h2, sequence_rdata[10], "after fabric reset");
  endtask

  task automatic run_fabric_reset();
    int trigger;
    bit sequence_done;
    load_case("workload");
    start_output_check();

    // before the last reference subframe, so that a wrongly applied set shows
    trigger = trigger_index();
    if (trigger >= last_reference_index())
      trigger = (first_pixel_index() + last_reference_index()) / 2;
    play_until(trigger);

    sequence_done = 1'b0;
    fork
      begin
        fabric_reset_sequence();
        sequence_done = 1'b1;
      end
    join_none
    play_until(event_count);
    while (!sequence_done) @(negedge core_clk);
    finish_case();
  endtask

  task automatic read_bist(output logic [31:0] status);
    ahb_read(ADDR_BIST_STATUS, status);
  endtask

  task automatic start_and_read(output logic [31:0] status);
    ahb_acquire();
    set_transfer(0, ADDR_BIST_CTRL, 1'b1, 32'h1);
    set_transfer(1, ADDR_BIST_STATUS, 1'b0);
    ahb_sequence(2);
    status = sequence_rdata[1];
    ahb_release();
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] failed;
    int start_cycle;
    int done_cycle;
    int rows;

    load_case("workload");
    play_until(first_pixel_index());
    read_bist(status);
    check_register(ADDR_BIST_STATUS, 32'h0, status, "before any run");

    // start, then status in the very next transfer
    start_and_read(status);
    start_cycle = sequence_last_edge_cycle;
    check_register(ADDR_BIST_STATUS, 32'h1, status, "right after the start");
    bist_window_first = start_cycle + 200;
    bist_window_last = start_cycle + 5000;

    // a second start while busy is refused at once
    start_and_read(status);
    check_register(ADDR_BIST_STATUS, 32'h9, status, "after a start while busy");

    done_cycle = -1;
    while (core_cycle - start_cycle < BIST_LIMIT_CYCLES + 2000) begin
      read_bist(status);
      if (status[1]) begin
        done_cycle = sequence_last_edge_cycle;
        break;
      end
    end
    if (done_cycle < 0) begin
      fail("BIST never finished");
      finish_run();
    end
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
    if (done_cycle - start_cycle >= BIST_LIMIT_CYCLES)
      fail($sformatf("BIST took %0d core cycles", done_cycle - start_cycle));
    if (status[0] || !status[2])
      fail($sformatf("BIST_STATUS %h at done, expected busy 0 and pass 1", status));
    ahb_read(ADDR_BIST_FAIL, failed);
    check_register(ADDR_BIST_FAIL, 32'h0, failed, "after a passing run");

    // traffic: rows held, then a start that the core must refuse
    @(negedge core_clk);
    start_output_check();
    rows = 0;
    while (event_kind(event_index) != EVENT_END) begin
      if (event_kind(event_index) == EVENT_PIXEL && (events[event_index][112] || events[event_index][113])) begin
        if (rows == 8) break;
        rows++;
      end
      play_event(events[event_index]);
      event_index++;
    end
    repeat (100) @(negedge core_clk);
    start_and_read(status);
    check_register(ADDR_BIST_STATUS, 32'h1, status, "right after a start with rows held");
    for (int poll = 0; poll < 200; poll++) begin
      read_bist(status);
      if (!status[0]) break;
    end
    check_register(ADDR_BIST_STATUS, 32'h8, status, "after a start with rows held");
    ahb_read(ADDR_BIST_FAIL, failed);
    check_register(ADDR_BIST_FAIL, 32'h0, failed, "after a refused start");
    @(negedge core_clk);

    // the refused start must leave the traffic untouched
    play_until(event_count);
    finish_case();
  endtask

  initial begin
    video_history[0] = '0;
    video_history[1] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    flow_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (flow_state == 0) flow_state = 1;
    video_state = 32'h9E37_79B9 ^ (seed * 32'h2545_F491);
    if (video_state == 0) video_state = 1;
    drive_video();
    $display("test %s, seed %0d", test_name, seed);

    reset_all();
    check_reset_values();

    case (test_name)
      "workload": run_workload();
      "backpressure": begin
        ready_mode = READY_RANDOM;
        input_gaps = 1'b1;
        run_plain("workload");
        $display("backpressure: pix_out_ready low in %0d of %0d cycles", ready_low_cycles, core_cycle);
        if (ready_low_cycles * 5 < core_cycle) fail("pix_out_ready was low in too few cycles");
      end
      "holdout": begin
        ready_mode = READY_HOLD;
        run_plain("workload");
        if (!holdout_released) fail("holdout: pix_out_ready was never released");
      end
      "edges": run_plain("edges");
      "config": run_plain("config");
      "roll": begin
        issue_check = 1'b1;
        run_plain("roll");
      end
      "core_reset": run_core_reset();
      "resync": begin
        marker_resets = 1'b1;
        run_plain("resync");
      end
      "fabric_reset": run_fabric_reset();
      "bist": run_bist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
