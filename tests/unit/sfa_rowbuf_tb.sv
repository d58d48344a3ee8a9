// Unit testbench of the row buffer with stand-ins for its neighbours
`timescale 1ps / 100fs

module tb;
  import sfa_pkg::*;

  localparam real CORE_HALF = 354.6;
  localparam int MAX_ROWS = 4096;
  localparam int MAX_SUBFRAMES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  // pixel port
  logic        pix_in_valid = 1'b0;
  logic        pix_in_ready;
  logic [63:0] pix_in_data = '0;
  logic        pix_in_sol = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_ref = 1'b0;
  logic [47:0] pix_in_time = '0;

  // integrator, homography and lanes
  logic        sof_valid;
  logic [47:0] sof_time;
  logic        sof_ref;
  logic        sof_ready = 1'b0;
  logic        rt_push;
  logic [47:0] rt_time;
  logic        rt_first;
  logic        rt_full = 1'b0;
  logic        cfg_rx_valid = 1'b0;
  logic        hom_valid = 1'b1;
  row_hom_t    hom = '0;
  logic        hom_take;
  logic        row_start;
  row_param_t  row_param;
  logic        lanes_ready = 1'b0;
  logic        row_done = 1'b0;

  // gather
  logic                      wq_valid;
  logic                      wq_full;
  logic [4:0]                wq_macro;
  logic [7:0]                wq_addr;
  logic                      wq_pop;
  logic [ROW_BANKS-1:0]      bc_row_en = '0;
  logic [ROW_BANKS-1:0][2:0] bc_row_slot = '0;
  logic [COL_BANKS-1:0]      bc_col_en = '0;
  logic [COL_BANKS-1:0][5:0] bc_col_word = '0;
  logic                      bc_wr_en = 1'b0;
  logic [4:0]                bc_wr_macro = '0;
  logic [7:0]                bc_wr_addr = '0;
  logic [MACROS-1:0][127:0]  rd_data;

  // BIST
  logic         bist_active = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_we = 1'b0;
  logic         bist_ce = 1'b0;
  logic [127:0] bist_wd = '0;
  logic         idle;

  sfa_rowbuf u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (pix_in_data),
    .pix_in_sol   (pix_in_sol),
    .pix_in_sof   (pix_in_sof),
    .pix_in_ref   (pix_in_ref),
    .pix_in_time  (pix_in_time),
    .sof_valid    (sof_valid),
    .sof_time     (sof_time),
    .sof_ref      (sof_ref),
    .sof_ready    (sof_ready),
    .rt_push      (rt_push),
    .rt_time      (rt_time),
    .rt_first     (rt_first),
    .rt_full      (rt_full),
    .cfg_rx_valid (cfg_rx_valid),
    .hom_valid    (hom_valid),
    .hom          (hom),
    .hom_take     (hom_take),
    .row_start    (row_start),
    .row_param    (row_param),
    .lanes_ready  (lanes_ready),
    .row_done     (row_done),
    .wq_valid     (wq_valid),
    .wq_full      (wq_full),
    .wq_macro     (wq_macro),
    .wq_addr      (wq_addr),
    .wq_pop       (wq_pop),
    .bc_row_en    (bc_row_en),
    .bc_row_slot  (bc_row_slot),
    .bc_col_en    (bc_col_en),
    .bc_col_word  (bc_col_word),
    .bc_wr_en     (bc_wr_en),
    .bc_wr_macro  (bc_wr_macro),
    .bc_wr_addr   (bc_wr_addr),
    .rd_data      (rd_data),
    .bist_active  (bist_active),
    .bist_addr    (bist_addr),
    .bist_we      (bist_we),
    .bist_ce      (bist_ce),
    .bist_wd      (bist_wd),
    .idle         (idle)
  );

  // macro pins, seen at the edge on which the macro samples them
  logic [MACROS-1:0]        mon_write;
  logic [MACROS-1:0]        mon_ce;
  logic [MACROS-1:0][7:0]   mon_addr;
  logic [MACROS-1:0][127:0] mon_wd;

  for (genvar m = 0; m < MACROS; m++) begin : g_mon
    assign mon_ce[m] = u_dut.g_row[m / 4].g_col[m % 4].u_bank.u_sram.u_macro.ce_in;
    assign mon_write[m] = mon_ce[m] & u_dut.g_row[m / 4].g_col[m % 4].u_bank.u_sram.u_macro.we_in;
    assign mon_addr[m] = u_dut.g_row[m / 4].g_col[m % 4].u_bank.u_sram.u_macro.addr_in;
    assign mon_wd[m] = u_dut.g_row[m / 4].g_col[m % 4].u_bank.u_sram.u_macro.wd_in;
  end

  // stimulus content
  function automatic logic [63:0] word_data(input int serial, input int index);
    logic [31:0] mix;
    mix = 32'(serial) * 32'h9E3779B1 ^ 32'(index) * 32'h85EBCA77 ^ 32'h5A17_C0DE;
    return {16'(serial), 16'(index), mix};
  endfunction

  function automatic logic [127:0] macro_word(input int serial, input int word);
    return {word_data(serial, 2 * word + 1), word_data(serial, 2 * word)};
  endfunction

  function automatic int max0(input int value);
    return (value < 0) ? 0 : value;
  endfunction

  // run settings
  int gap_percent = 20;
  int pop_percent = 40;
  int lane_mode = 0;
  bit long_run = 1'b1;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endtask

  // reference model of the input side
  bit   m_synced = 1'b0;
  bit   m_open = 1'b0;
  int   m_row = 0;
  int   m_word = 0;
  int   m_next_place = 0;
  int   m_stored = 0;
  int   m_subframes = 0;
  logic [63:0] m_even = '0;

  int  row_serial [MAX_ROWS];
  int  row_subframe [MAX_ROWS];
  int  row_index [MAX_ROWS];
  int  row_place [MAX_ROWS];
  int  row_before [MAX_ROWS];
  bit  row_ended [MAX_ROWS];
  int  row_pending [MAX_ROWS];
  int  row_words [MAX_ROWS];
  int  place_owner [PLACES];

  int  sf_first [MAX_SUBFRAMES];
  int  sf_base [MAX_SUBFRAMES];
  int  sf_rows [MAX_SUBFRAMES];
  bit  sf_ended [MAX_SUBFRAMES];
  bit  sf_ref [MAX_SUBFRAMES];
  int  sf_done [MAX_SUBFRAMES];

  typedef struct {
    int           macro;
    int           addr;
    logic [127:0] data;
    int           row;
  } write_t;

  write_t expected_writes [$];

  // output bookkeeping
  typedef struct {
    int     subframe;
    int     row;
    int     ylo;
    int     yhi;
    int     base;
    longint done_at;
  } flight_t;

  flight_t flight [$];
  int next_subframe = 0;
  int next_row = 0;
  int done_subframe = 0;
  longint last_done_at = 0;

  typedef struct {
    longint       due;
    logic [127:0] data;
  } read_t;

  read_t expected_reads [MACROS][$];

  // counters
  int writes_checked = 0;
  int reads_checked = 0;
  int starts_checked = 0;
  int words_accepted = 0;
  int ready_low_full = 0;
  int ready_rise_after_full = 0;
  int ring_full_cycles = 0;
  bit was_full_low = 1'b0;
  int ends_busy = 0;
  int ends_full_cycles = 0;

  function automatic bit subframe_finished(input int subframe);
    return sf_ended[subframe] && sf_done[subframe] == sf_rows[subframe];
  endfunction

  function automatic int oldest_needed();
    int subframe;
    subframe = done_subframe;
    while (subframe < m_subframes && subframe_finished(subframe)) begin
      subframe++;
    end
    if (subframe >= m_subframes) begin
      return m_stored;
    end
    return sf_first[subframe] + max0(sf_done[subframe] - ROWS_BEHIND);
  endfunction

  function automatic bit row_needed(input int row);
    int subframe;
    subframe = row_subframe[row];
    if (subframe_finished(subframe)) begin
      return 1'b0;
    end
    return row_index[row] >= max0(sf_done[subframe] - ROWS_BEHIND);
  endfunction

  task automatic store_row(input int serial, input bit first, input bit is_ref);
    int row;
    row = m_stored;
    if (row - oldest_needed() >= PLACES) begin
      fail($sformatf("row stored with %0d places held", row - oldest_needed()));
    end
    if (first) begin
      sf_first[m_subframes] = row;
      sf_base[m_subframes] = m_next_place;
      sf_rows[m_subframes] = 0;
      sf_ended[m_subframes] = 1'b0;
      sf_ref[m_subframes] = is_ref;
      sf_done[m_subframes] = 0;
      m_subframes++;
    end
    row_serial[row] = serial;
    row_subframe[row] = m_subframes - 1;
    row_index[row] = sf_rows[m_subframes - 1];
    row_place[row] = m_next_place;
    row_before[row] = place_owner[m_next_place];
    row_ended[row] = 1'b0;
    row_pending[row] = 0;
    row_words[row] = 0;
    place_owner[m_next_place] = row;
    sf_rows[m_subframes - 1]++;
    m_next_place = (m_next_place + 1) % PLACES;
    m_stored++;
    m_open = 1'b1;
  endtask

  task automatic end_row(input bit last);
    row_ended[m_stored - 1] = 1'b1;
    if (last) begin
      sf_ended[m_subframes - 1] = 1'b1;
      m_open = 1'b0;
    end
  endtask

  // one accepted word: returns whether it starts a stored subframe and row
  task automatic model_word(output bit want_sof, output bit want_rt);
    bit start;
    int serial;
    start = pix_in_sol | pix_in_sof;
    want_sof = 1'b0;
    want_rt = 1'b0;
    words_accepted++;
    if (start) begin
      serial = int'(pix_in_data[63:48]);
      if (m_open) begin
        end_row(pix_in_sof || m_row == IMG_H - 1);
      end
      if (pix_in_sof && (m_synced || (pix_in_ref && cfg_rx_valid))) begin
        m_synced = 1'b1;
        m_row = 0;
        store_row(serial, 1'b1, pix_in_ref);
        want_sof = 1'b1;
        want_rt = 1'b1;
      end else if (!pix_in_sof && m_open && m_row < IMG_H - 1) begin
        m_row++;
        store_row(serial, 1'b0, 1'b0);
        want_rt = 1'b1;
      end
      m_word = 1;
    end else begin
      if (m_open && m_word < IN_WORDS && m_word % 2 == 1) begin
        write_t entry;
        int place;
        int word;
        place = row_place[m_stored - 1];
        word = m_word / 2;
        entry.macro = 4 * (place % 8) + word % 4;
        entry.addr = 40 * (place / 8) + word / 4;
        entry.data = {pix_in_data, m_even};
        entry.row = m_stored - 1;
        row_pending[m_stored - 1]++;
        row_words[m_stored - 1]++;
        expected_writes.push_back(entry);
      end
      if (m_open && m_row == IMG_H - 1 && m_word == IN_WORDS - 1) begin
        end_row(1'b1);
      end
      if (m_word < IN_WORDS) begin
        m_word++;
      end
    end
    m_even = pix_in_data;
  endtask

  // stand-in gather, lanes, integrator and homography state
  logic   pop_want = 1'b0;
  int     lane_wait = 0;
  int     sof_busy = 0;
  int     ring_count = 0;
  int     held_history [4] = '{default: 0};
  logic   bist_g2 = 1'b0;
  logic [MACROS-1:0][127:0] rd_last;

  assign wq_pop = wq_valid & (wq_full | pop_want);

  function automatic int pick_delay();
    case (lane_mode)
      1: return $urandom_range(1500, 900);
      2: return ($urandom_range(99) < 30) ? 0 : $urandom_range(100, 20);
      default: return $urandom_range(700, 40);
    endcase
  endfunction

  always @(posedge clk) begin
    bit want_sof;
    bit want_rt;
    bit accepted;
    int held;
    int held_max;
    int ends_waiting;

    cycle <= cycle + 1;

    if (rst_n) begin
      held = m_stored - oldest_needed();

      // input side
      accepted = pix_in_valid && pix_in_ready;
      want_sof = 1'b0;
      want_rt = 1'b0;
      if (accepted) begin
        model_word(want_sof, want_rt);
      end
      if (sof_valid !== want_sof) begin
        fail($sformatf("sof_valid %b, expected %b", sof_valid, want_sof));
      end
      if (rt_push !== want_rt) begin
        fail($sformatf("rt_push %b, expected %b", rt_push, want_rt));
      end
      if (want_sof && (sof_time !== pix_in_time || sof_ref !== pix_in_ref)) begin
        fail("sof_time or sof_ref wrong");
      end
      if (want_rt && (rt_time !== pix_in_time || rt_first !== pix_in_sof)) begin
        fail("rt_time or rt_first wrong");
      end
      if (sof_valid && !sof_ready) begin
        fail("sof_valid while sof_ready is low");
      end
      if (rt_push && rt_full) begin
        fail("rt_push while the ring is full");
      end
      if (bist_active && pix_in_ready) begin
        fail("pix_in_ready high during BIST");
      end
      if (bist_active) begin
        m_synced = 1'b0;
        if (m_open) begin
          end_row(1'b1);
        end
      end

      // writes reaching the macros
      for (int m = 0; m < MACROS; m++) begin
        if (mon_write[m] && !bist_g2) begin
          if (expected_writes.size() == 0) begin
            fail($sformatf("unexpected write to macro %0d address %0d", m, mon_addr[m]));
          end else begin
            write_t entry;
            entry = expected_writes.pop_front();
            if (entry.macro != m || entry.addr != int'(mon_addr[m]) || entry.data !== mon_wd[m]) begin
              fail($sformatf("write to macro %0d address %0d, expected macro %0d address %0d (data %s)",
                             m, mon_addr[m], entry.macro, entry.addr,
                             (entry.data === mon_wd[m]) ? "same" : "differs"));
            end
            if (row_before[entry.row] >= 0 && row_needed(row_before[entry.row])) begin
              fail($sformatf("place %0d overwritten while subframe %0d row %0d is needed",
                             row_place[entry.row], row_subframe[row_before[entry.row]],
                             row_index[row_before[entry.row]]));
            end
            row_pending[entry.row]--;
            writes_checked++;
          end
        end
      end

      // read data at G3
      for (int m = 0; m < MACROS; m++) begin
        bit due;
        due = 1'b0;
        if (expected_reads[m].size() != 0 && expected_reads[m][0].due == cycle) begin
          read_t entry;
          entry = expected_reads[m].pop_front();
          due = 1'b1;
          if (rd_data[m] !== entry.data) begin
            fail($sformatf("read data of macro %0d wrong", m));
          end
          reads_checked++;
        end
        if (!due && rd_data[m] !== rd_last[m]) begin
          fail($sformatf("G3 of macro %0d changed without a read", m));
        end
      end

      // output row starts
      if (hom_take !== row_start) begin
        fail("hom_take differs from row_start");
      end
      if (row_start) begin
        flight_t entry;
        int subframe;
        int top;
        subframe = next_subframe;
        starts_checked++;
        if (!lanes_ready || !hom_valid) begin
          fail("row_start without lanes_ready and hom_valid");
        end
        if (subframe >= m_subframes) begin
          fail("row_start with no subframe stored");
        end
        top = next_row + ROWS_AHEAD;
        if (sf_ended[subframe] && sf_rows[subframe] - 1 < top) begin
          top = sf_rows[subframe] - 1;
        end
        if (top >= sf_rows[subframe]) begin
          fail($sformatf("subframe %0d row %0d started before row %0d was stored", subframe, next_row, top));
        end else begin
          for (int y = 0; y <= top; y++) begin
            if (!row_ended[sf_first[subframe] + y] || row_pending[sf_first[subframe] + y] != 0) begin
              fail($sformatf("subframe %0d row %0d started before row %0d was complete", subframe, next_row, y));
              break;
            end
          end
        end
        if (int'(row_param.ylo) != max0(next_row - ROWS_BEHIND) || int'(row_param.yhi) != top
            || int'(row_param.base) != sf_base[subframe]) begin
          fail($sformatf("subframe %0d row %0d: ylo %0d yhi %0d base %0d, expected %0d %0d %0d",
                         subframe, next_row, row_param.ylo, row_param.yhi, row_param.base,
                         max0(next_row - ROWS_BEHIND), top, sf_base[subframe]));
        end
        if (row_param.hom !== hom) begin
          fail("row_param.hom differs from hom");
        end
        entry.subframe = subframe;
        entry.row = next_row;
        entry.ylo = max0(next_row - ROWS_BEHIND);
        entry.yhi = top;
        entry.base = sf_base[subframe];
        lane_wait = pick_delay();
        entry.done_at = cycle + 64'(max0(lane_wait + int'($urandom_range(150, 0)) - 30) + 5);
        if (entry.done_at <= last_done_at) begin
          entry.done_at = last_done_at + 1;
        end
        last_done_at = entry.done_at;
        flight.push_back(entry);
        next_row++;
        if (sf_ended[subframe] && next_row == sf_rows[subframe]) begin
          next_subframe++;
          next_row = 0;
        end
      end

      // places held before this edge: ready must be low at 48 and high well below
      held_max = held;
      for (int i = 0; i < 4; i++) begin
        if (held_history[i] > held_max) begin
          held_max = held_history[i];
        end
      end
      if (pix_in_ready && held >= PLACES) begin
        fail("pix_in_ready high with every place held");
      end
      ends_waiting = 0;
      for (int k = done_subframe; k < m_subframes; k++) begin
        if (sf_ended[k] && !subframe_finished(k)) begin
          ends_waiting++;
        end
      end
      if (ends_waiting >= 4 && !pix_in_ready) begin
        ends_full_cycles++;
      end
      if (ends_waiting >= 3) begin
        ends_busy = 4;
      end else if (ends_busy > 0) begin
        ends_busy--;
      end
      if (!pix_in_ready && held_max < PLACES - 2 && ends_busy == 0 && sof_ready && !rt_full && !bist_active && cycle > 20) begin
        fail($sformatf("pix_in_ready low with only %0d places held", held_max));
      end
      if (held == PLACES && !pix_in_ready) begin
        ready_low_full++;
        was_full_low = 1'b1;
      end else if (was_full_low && pix_in_ready) begin
        ready_rise_after_full++;
        was_full_low = 1'b0;
      end
      if (held > 0 && idle) begin
        fail("idle high while rows are held");
      end
      if (held == 0 && held_history[0] == 0 && held_history[1] == 0 && !idle) begin
        fail("idle low with no row held");
      end
      for (int i = 3; i > 0; i--) begin
        held_history[i] <= held_history[i - 1];
      end
      held_history[0] <= held;
      if (rt_full) begin
        ring_full_cycles++;
      end
    end

    bist_g2 <= bist_active;
    rd_last <= rd_data;

    // stand-in lanes and gather row end
    row_done <= 1'b0;
    if (row_start && lane_wait > 0) begin
      lanes_ready <= 1'b0;
    end else if (lane_wait > 0) begin
      lane_wait--;
    end else begin
      lanes_ready <= rst_n;
    end
    if (flight.size() != 0 && flight[0].done_at <= cycle) begin
      row_done <= 1'b1;
      sf_done[flight[0].subframe]++;
      if (subframe_finished(flight[0].subframe)) begin
        done_subframe = flight[0].subframe + 1;
      end
      void'(flight.pop_front());
    end

    // stand-in homography: one row's matrix always offered, ring of row times
    if (row_start || !rst_n) begin
      hom.xs <= $urandom;
      hom.ys <= $urandom;
      hom.ws <= $urandom;
      hom.h00 <= $urandom;
      hom.h10 <= $urandom;
      hom.h20 <= $urandom;
    end
    begin
      int upcoming;
      int subframe;
      subframe = next_subframe;
      upcoming = next_row;
      hom.row <= 10'(upcoming);
      hom.first <= (upcoming == 0);
      hom.ref_frame <= (subframe < m_subframes) ? sf_ref[subframe] : 1'b0;
    end
    ring_count = ring_count + int'(rt_push) - int'(hom_take);
    if (ring_count > RING_DEPTH) begin
      fail("row-time ring overflow");
    end
    rt_full <= (ring_count >= RING_DEPTH);

    // stand-in integrator
    if (sof_valid) begin
      sof_busy = $urandom_range(8, 1);
    end else if (sof_busy == 0 && $urandom_range(99) < 2) begin
      sof_busy = $urandom_range(3, 1);
    end else if (sof_busy > 0) begin
      sof_busy--;
    end
    sof_ready <= rst_n && sof_busy == 0;

    // stand-in gather: retire writes, read rows of the rows in flight
    pop_want <= ($urandom_range(99) < pop_percent);
    bc_wr_en <= wq_pop;
    bc_wr_macro <= wq_macro;
    bc_wr_addr <= wq_addr;
    bc_row_en <= '0;
    bc_col_en <= '0;
    bc_row_slot <= 24'($urandom);
    bc_col_word <= 24'($urandom);
    if (rst_n && !wq_full && !bist_active && flight.size() != 0 && $urandom_range(99) < 70) begin
      flight_t entry;
      int rows [2];
      int words [2];
      int row_count;
      int word_count;
      bit clash;
      logic [ROW_BANKS-1:0] row_en;
      logic [ROW_BANKS-1:0][2:0] row_slot;
      logic [COL_BANKS-1:0] col_en;
      logic [COL_BANKS-1:0][5:0] col_word;
      int written;
      entry = flight[$urandom_range(flight.size() - 1)];
      rows[0] = ($urandom_range(99) < 30) ? entry.yhi : $urandom_range(entry.yhi, entry.ylo);
      row_count = (rows[0] < entry.yhi && $urandom_range(1) != 0) ? 2 : 1;
      rows[1] = rows[0] + 1;
      written = row_words[sf_first[entry.subframe] + rows[0]];
      if (row_count == 2 && row_words[sf_first[entry.subframe] + rows[1]] < written) begin
        written = row_words[sf_first[entry.subframe] + rows[1]];
      end
      if (written == 0) begin
        words[0] = 0;
      end else begin
        words[0] = ($urandom_range(99) < 20) ? written - 1 : $urandom_range(written - 1);
      end
      word_count = (words[0] < written - 1 && $urandom_range(1) != 0) ? 2 : 1;
      words[1] = words[0] + 1;
      row_en = '0;
      row_slot = '0;
      col_en = '0;
      col_word = '0;
      for (int r = 0; r < row_count; r++) begin
        int place;
        place = (entry.base + rows[r]) % PLACES;
        row_en[place % 8] = 1'b1;
        row_slot[place % 8] = 3'(place / 8);
      end
      for (int w = 0; w < word_count; w++) begin
        col_en[words[w] % 4] = 1'b1;
        col_word[words[w] % 4] = 6'(words[w] / 4);
      end
      clash = (wq_pop && row_en[wq_macro[4:2]] && col_en[wq_macro[1:0]]) || written == 0;
      if (!clash) begin
        bc_row_en <= row_en;
        bc_row_slot <= row_slot;
        bc_col_en <= col_en;
        bc_col_word <= col_word;
        for (int r = 0; r < row_count; r++) begin
          for (int w = 0; w < word_count; w++) begin
            read_t expect_read;
            int place;
            int row;
            place = (entry.base + rows[r]) % PLACES;
            row = sf_first[entry.subframe] + rows[r];
            if (row_place[row] != place) begin
              fail("stand-in gather computed a wrong place");
            end
            expect_read.due = cycle + 4;
            expect_read.data = macro_word(row_serial[row], words[w]);
            expected_reads[4 * (place % 8) + words[w] % 4].push_back(expect_read);
          end
        end
      end
    end
  end

  // Stimulus is driven at the falling edge, and the monitor reports at each
  // rising edge whether the word offered was taken.
  int serial_count = 1;
  bit word_taken = 1'b0;

  always @(posedge clk) begin
    word_taken <= pix_in_valid && pix_in_ready;
  end

  task automatic put_word(input logic [63:0] data, input bit sol, input bit sof, input bit is_ref,
                          input logic [47:0] stamp);
    while ($urandom_range(99) < gap_percent) begin
      pix_in_valid = 1'b0;
      pix_in_data = {$urandom, $urandom};
      pix_in_sol = 1'($urandom_range(1));
      pix_in_sof = 1'($urandom_range(1));
      @(negedge clk);
    end
    pix_in_valid = 1'b1;
    pix_in_data = data;
    pix_in_sol = sol;
    pix_in_sof = sof;
    pix_in_ref = is_ref;
    pix_in_time = stamp;
    @(negedge clk);
    while (!word_taken) begin
      @(negedge clk);
    end
  endtask

  // A row start carries sol, or sof alone on every fourth subframe start.
  task automatic send_row(input bit sof, input bit is_ref, input int words);
    int serial;
    logic [47:0] stamp;
    serial = serial_count;
    serial_count++;
    stamp = 48'({$urandom, $urandom});
    for (int j = 0; j < words; j++) begin
      if (j == 0) begin
        put_word(word_data(serial, j), !sof || serial % 4 != 0, sof, is_ref, stamp);
      end else begin
        put_word(word_data(serial, j), 1'b0, 1'b0, 1'($urandom_range(1)), 48'({$urandom, $urandom}));
      end
    end
  endtask

  // Row 7 is too long and row 11 too short, with an odd word count.
  task automatic send_subframe(input bit is_ref, input int rows);
    for (int r = 0; r < rows; r++) begin
      send_row(r == 0, is_ref, (r == 7) ? IN_WORDS + 10 : (r == 11) ? 101 : IN_WORDS);
    end
  endtask

  task automatic pause();
    pix_in_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_idle();
    int count;
    count = 0;
    pause();
    while (!(idle && flight.size() == 0 && expected_writes.size() == 0)) begin
      @(negedge clk);
      count++;
      if (count > 200000) begin
        fail("no idle");
        break;
      end
    end
  endtask

  // A few BIST writes and reads at the addresses the aligner never uses. The
  // G2 registers take a value set now at the next rising edge, and G3 shows
  // the read three edges later. With a race, a subframe start is taken in the
  // cycle in which the controller sees the buffer idle, so the run starts with
  // that row held.
  task automatic run_bist(input bit race);
    wait_idle();
    if (race) begin
      pix_in_valid = 1'b1;
      pix_in_data = word_data(serial_count, 0);
      serial_count++;
      pix_in_sol = 1'b1;
      pix_in_sof = 1'b1;
      pix_in_ref = 1'b1;
      pix_in_time = 48'({$urandom, $urandom});
      @(negedge clk);
      while (!word_taken) begin
        @(negedge clk);
      end
      pix_in_valid = 1'b0;
      $display("cycle %0d: BIST starts with row 0 of subframe %0d held", cycle, m_subframes - 1);
    end
    bist_active = 1'b1;
    @(negedge clk);
    for (int a = 240; a < 244; a++) begin
      bist_ce = 1'b1;
      bist_we = 1'b1;
      bist_addr = 8'(a);
      bist_wd = {4{32'(a) * 32'h01000193}};
      @(negedge clk);
    end
    for (int a = 240; a < 244; a++) begin
      bist_ce = 1'b1;
      bist_we = 1'b0;
      bist_addr = 8'(a);
      bist_wd = {$urandom, $urandom, $urandom, $urandom};
      for (int m = 0; m < MACROS; m++) begin
        read_t entry;
        entry.due = cycle + 3;
        entry.data = {4{32'(a) * 32'h01000193}};
        expected_reads[m].push_back(entry);
      end
      @(negedge clk);
    end
    bist_ce = 1'b0;
    bist_we = 1'b0;
    repeat (6) @(negedge clk);
    bist_active = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    int final_rows;
    int expected_starts;

    if ($test$plusargs("short")) begin
      long_run = 1'b0;
    end
    for (int p = 0; p < PLACES; p++) begin
      place_owner[p] = -1;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // BIST before any subframe
    run_bist(1'b0);

    // discarded: no configuration yet, then unsynchronised
    send_subframe(1'b1, 3);
    cfg_rx_valid = 1'b1;
    send_row(1'b0, 1'b0, IN_WORDS);
    send_row(1'b0, 1'b0, IN_WORDS);
    send_subframe(1'b0, 2);

    // slow lanes fill the places
    lane_mode = 1;
    send_subframe(1'b1, 60);
    lane_mode = 0;
    send_subframe(1'b0, 29);
    lane_mode = 2;
    send_subframe(1'b0, 5);
    send_subframe(1'b0, 1);
    // tiny subframes behind slow lanes fill the list of ended subframes
    lane_mode = 1;
    for (int s = 0; s < 6; s++) begin
      send_subframe(1'b0, 1 + s % 2);
    end
    lane_mode = 0;
    gap_percent = 2;
    send_subframe(1'b0, 50);
    gap_percent = 20;
    send_subframe(1'b1, 22);
    send_subframe(1'b0, 21);

    // a full subframe and two rows after it, then BIST
    if (long_run) begin
      lane_mode = 0;
      send_subframe(1'b1, IMG_H);
      lane_mode = 1;
      send_row(1'b0, 1'b0, IN_WORDS);
      send_row(1'b0, 1'b0, IN_WORDS);
      lane_mode = 0;
      run_bist(1'b1);
      wait_idle();
      send_subframe(1'b0, 3);
      send_row(1'b0, 1'b0, IN_WORDS);

      // a full subframe whose last row is short ends at the next row start
      send_subframe(1'b1, IMG_H - 1);
      send_row(1'b0, 1'b0, 64);
      send_row(1'b0, 1'b0, IN_WORDS);
      send_subframe(1'b0, 24);
    end

    // the last subframe stays open
    send_subframe(1'b1, 30);
    final_rows = 25;
    send_subframe(1'b0, final_rows);
    pause();

    // every ended subframe and the first rows of the open one are output
    expected_starts = 0;
    for (int s = 0; s < m_subframes - 1; s++) begin
      expected_starts += sf_rows[s];
    end
    expected_starts += final_rows - 1 - ROWS_AHEAD;
    begin
      int count;
      count = 0;
      while ((starts_checked < expected_starts || flight.size() != 0) && count < 2000000) begin
        @(negedge clk);
        count++;
      end
    end
    repeat (3000) @(negedge clk);

    if (starts_checked != expected_starts) begin
      fail($sformatf("%0d rows started, expected %0d", starts_checked, expected_starts));
    end
    if (expected_writes.size() != 0) begin
      fail($sformatf("%0d writes never reached a macro", expected_writes.size()));
    end
    for (int m = 0; m < MACROS; m++) begin
      if (expected_reads[m].size() != 0) begin
        fail($sformatf("reads of macro %0d never checked", m));
      end
    end
    if (ready_low_full == 0 || ready_rise_after_full == 0) begin
      fail("the input never waited for a free place");
    end
    if (idle) begin
      fail("idle with the last subframe open");
    end

    $display("subframes stored %0d, rows stored %0d, words accepted %0d", m_subframes, m_stored, words_accepted);
    $display("writes checked %0d, reads checked %0d, row starts checked %0d", writes_checked, reads_checked, starts_checked);
    $display("cycles with every place held and ready low %0d, rises after %0d, ring full cycles %0d",
             ready_low_full, ready_rise_after_full, ring_full_cycles);
    $display("cycles with four ended subframes waiting and ready low %0d", ends_full_cycles);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
