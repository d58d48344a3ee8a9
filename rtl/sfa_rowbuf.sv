// Row buffer of 48 places in 32 macros. Accepted input rows are numbered on
// across subframes, packed into macro words and queued for the gather to write.
// The sequencer counts rows in that numbering: a row is complete once it has
// ended and its last write has reached the macro, and output rows start in
// order, one subframe at a time, as soon as the rows they need are complete.
module sfa_rowbuf
  import sfa_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      pix_in_valid,
  output logic                      pix_in_ready,
  input  logic [63:0]               pix_in_data,
  input  logic                      pix_in_sol,
  input  logic                      pix_in_sof,
  input  logic                      pix_in_ref,
  input  logic [47:0]               pix_in_time,

  output logic                      sof_valid,
  output logic [47:0]               sof_time,
  output logic                      sof_ref,
  input  logic                      sof_ready,

  output logic                      rt_push,
  output logic [47:0]               rt_time,
  output logic                      rt_first,
  input  logic                      rt_full,

  input  logic                      cfg_rx_valid,

  input  logic                      hom_valid,
  input  row_hom_t                  hom,
  output logic                      hom_take,

  output logic                      row_start,
  output row_param_t                row_param,
  input  logic                      lanes_ready,
  input  logic                      row_done,

  output logic                      wq_valid,
  output logic                      wq_full,
  output logic [4:0]                wq_macro,
  output logic [7:0]                wq_addr,
  input  logic                      wq_pop,

  input  logic [ROW_BANKS-1:0]      bc_row_en,
  input  logic [ROW_BANKS-1:0][2:0] bc_row_slot,
  input  logic [COL_BANKS-1:0]      bc_col_en,
  input  logic [COL_BANKS-1:0][5:0] bc_col_word,
  input  logic                      bc_wr_en,
  input  logic [4:0]                bc_wr_macro,
  input  logic [7:0]                bc_wr_addr,

  output logic [MACROS-1:0][127:0]  rd_data,

  input  logic                      bist_active,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_we,
  input  logic                      bist_ce,
  input  logic [127:0]              bist_wd,

  output logic                      idle
);

  localparam logic [9:0] LAST_ROW = 10'(IMG_H - 1);
  localparam logic [8:0] LAST_WORD = 9'(IN_WORDS - 1);

  // Rows are counted modulo 2048 in the order in which they are stored. The
  // counts below stay within 1,000 of each other, so differences are exact.
  localparam int COUNT_BITS = 11;

  logic                  ready_q;
  logic                  synced_q;
  logic                  open_q;
  logic [8:0]            word_q;
  logic [9:0]            row_q;
  logic [2:0]            row_bank_q;
  logic [4:0]            slot_base_q;
  logic [5:0]            next_place_q;
  logic [COUNT_BITS-1:0] stored_q;
  logic [63:0]           even_q;

  // input word decode
  logic accept;
  logic start_word;
  logic new_subframe;
  logic new_row;
  logic store;
  logic count_end;
  logic subframe_end;
  logic push;

  assign accept = pix_in_valid & pix_in_ready;
  assign start_word = pix_in_sol | pix_in_sof;
  assign new_subframe = accept & pix_in_sof & (synced_q | (pix_in_ref & cfg_rx_valid));
  assign new_row = accept & start_word & ~pix_in_sof & open_q & (row_q != LAST_ROW);
  assign store = new_subframe | new_row;

  // A subframe of 960 rows ends with the last word of its last row, so that
  // its last output rows do not wait for the next subframe. A subframe still
  // open when a BIST run starts is ended there. Every stored row but the open
  // one has ended.
  assign count_end = accept & ~start_word & open_q & (row_q == LAST_ROW) & (word_q == LAST_WORD);
  assign subframe_end = open_q & ((accept & start_word & (pix_in_sof | (row_q == LAST_ROW))) | count_end | bist_active);

  // The word count stops at 320, an even number, so no later word is pushed.
  assign push = accept & ~start_word & open_q & word_q[0];

  assign sof_valid = new_subframe;
  assign sof_time = pix_in_time;
  assign sof_ref = pix_in_ref;
  assign rt_push = store;
  assign rt_time = pix_in_time;
  assign rt_first = pix_in_sof;

  // input row tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      open_q <= 1'b0;
      next_place_q <= '0;
      stored_q <= '0;
    end else begin
      if (bist_active) begin
        synced_q <= 1'b0;
      end else if (new_subframe) begin
        synced_q <= 1'b1;
      end

      if (store) begin
        open_q <= 1'b1;
      end else if (subframe_end) begin
        open_q <= 1'b0;
      end

      if (store) begin
        next_place_q <= (next_place_q == 6'(PLACES - 1)) ? '0 : next_place_q + 6'd1;
      end

      stored_q <= stored_q + COUNT_BITS'(store);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      even_q <= pix_in_data;
      if (start_word) begin
        word_q <= 9'd1;
      end else if (word_q != 9'(IN_WORDS)) begin
        word_q <= word_q + 9'd1;
      end
    end

    if (new_subframe) begin
      row_q <= '0;
    end else if (new_row) begin
      row_q <= row_q + 10'd1;
    end

    if (store) begin
      row_bank_q <= next_place_q[2:0];
      slot_base_q <= {2'b00, next_place_q[5:3]} + {next_place_q[5:3], 2'b00};
    end
  end

  // write queue, head in entry 0
  typedef struct packed {
    logic [4:0]            macro;
    logic [7:0]            addr;
    logic [COUNT_BITS-1:0] stored;
    logic [127:0]          data;
  } write_t;

  write_t new_write;
  write_t head_q;
  write_t tail_q;
  logic   head_valid_q;
  logic   tail_valid_q;
  logic   head_load;
  logic   tail_load;

  // An entry keeps the count of rows stored up to its own row. Every row
  // before the head's row has no write left in the queue.
  assign new_write.macro = {row_bank_q, word_q[2:1]};
  assign new_write.addr = {slot_base_q, 3'b000} + {2'b00, word_q[8:3]};
  assign new_write.stored = stored_q;
  assign new_write.data = {pix_in_data, even_q};

  assign head_load = (wq_pop & tail_valid_q) | (push & (~head_valid_q | (wq_pop & ~tail_valid_q)));
  assign tail_load = push & ((head_valid_q & ~tail_valid_q & ~wq_pop) | (tail_valid_q & wq_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      head_valid_q <= push | tail_valid_q | (head_valid_q & ~wq_pop);
      tail_valid_q <= (push & head_valid_q & ~wq_pop) | (tail_valid_q & (push | ~wq_pop));
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_q <= (wq_pop & tail_valid_q) ? tail_q : new_write;
    end
    if (tail_load) begin
      tail_q <= new_write;
    end
  end

  assign wq_valid = head_valid_q;
  assign wq_full = tail_valid_q;
  assign wq_macro = head_q.macro;
  assign wq_addr = head_q.addr;

  // write data at G1b and G2, with the single BIST mux
  logic [127:0] wd_g1b_q;
  logic [127:0] wd_g2_q;

  always_ff @(posedge clk) begin
    wd_g1b_q <= head_q.data;
    wd_g2_q <= bist_active ? bist_wd : wd_g1b_q;
  end

  // Rows with no write left in the queue. The last write of such a row is in
  // its macro two edges after leaving, before the start check can pass on it.
  logic [COUNT_BITS-1:0] drained;
  logic [COUNT_BITS-1:0] drained_q;

  assign drained = head_valid_q ? head_q.stored - COUNT_BITS'(1) : stored_q - COUNT_BITS'(open_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= '0;
    end else begin
      drained_q <= drained;
    end
  end

  // Ended subframes not yet fully output, oldest in entry 0. The subframe
  // queue keeps fewer than four waiting, but the input also stops when the
  // list is full.
  localparam int ENDS = 4;

  typedef struct packed {
    logic [9:0] last_row;
    logic [5:0] next_base;
  } ends_t;

  ends_t [ENDS-1:0] ends_q;
  ends_t [ENDS-1:0] ends_next;
  logic  [2:0]      ends_count_q;
  logic  [2:0]      ends_kept;
  logic             advance;
  logic             known;
  ends_t            head_end;
  ends_t            new_end;

  assign known = (ends_count_q != '0);
  assign head_end = ends_q[0];
  assign new_end.last_row = row_q;
  assign new_end.next_base = next_place_q;
  assign ends_kept = ends_count_q - 3'(advance);

  always_comb begin
    ends_next = advance ? {ends_t'('0), ends_q[ENDS-1:1]} : ends_q;
    if (subframe_end) begin
      ends_next[ends_kept[1:0]] = new_end;
    end
  end

  always_ff @(posedge clk) begin
    ends_q <= ends_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ends_count_q <= '0;
    end else begin
      ends_count_q <= ends_kept + 3'(subframe_end);
    end
  end

  // output subframe: its first row in the numbering, its base place, the next
  // row to start, the next row to finish and the oldest row still needed
  logic [COUNT_BITS-1:0] out_first_q;
  logic [5:0]            out_base_q;
  logic [9:0]            start_row_q;
  logic [9:0]            done_row_q;
  logic [COUNT_BITS-1:0] oldest_q;
  logic [COUNT_BITS-1:0] next_first;
  logic                  last_q;

  // The last-row flag is registered. It follows every row end at once, and
  // the head of the list changes long before the last row of its subframe
  // can end.
  assign advance = row_done & last_q;
  assign next_first = out_first_q + COUNT_BITS'(head_end.last_row) + COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 1'b0;
    end else if (advance) begin
      last_q <= 1'b0;
    end else begin
      last_q <= known & (done_row_q + 10'(row_done) == head_end.last_row);
    end
  end

  // The row counts change only on a row start or a row end. The gate also
  // opens in reset, so that the synchronous reset reaches them.
  logic count_clk;

  sfa_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (row_start | row_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      out_first_q <= '0;
      out_base_q <= '0;
      start_row_q <= '0;
      done_row_q <= '0;
      oldest_q <= '0;
    end else if (advance) begin
      out_first_q <= next_first;
      out_base_q <= head_end.next_base;
      start_row_q <= '0;
      done_row_q <= '0;
      oldest_q <= next_first;
    end else begin
      if (row_start) begin
        start_row_q <= start_row_q + 10'd1;
      end
      if (row_done) begin
        done_row_q <= done_row_q + 10'd1;
        if (done_row_q >= 10'(ROWS_BEHIND)) begin
          oldest_q <= oldest_q + COUNT_BITS'(1);
        end
      end
    end
  end

  // Start check in two register stages. A start or a change of subframe masks
  // the check for the two cycles in which the first stage still shows the old
  // row.
  logic [COUNT_BITS-1:0] complete_q;
  logic [9:0]            ahead_row;
  logic [9:0]            ylo_q;
  logic [9:0]            yhi_q;
  logic                  more_q;
  logic                  settle_q;
  logic                  start_ok_q;

  assign ahead_row = start_row_q + 10'(ROWS_AHEAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= '0;
      ylo_q <= '0;
      yhi_q <= '0;
      more_q <= 1'b0;
      settle_q <= 1'b1;
      start_ok_q <= 1'b0;
    end else begin
      complete_q <= drained_q - out_first_q;
      ylo_q <= (start_row_q >= 10'(ROWS_BEHIND)) ? start_row_q - 10'(ROWS_BEHIND) : '0;
      yhi_q <= (known && head_end.last_row < ahead_row) ? head_end.last_row : ahead_row;
      more_q <= ~known | (start_row_q <= head_end.last_row);
      settle_q <= row_start | advance;
      start_ok_q <= more_q & (complete_q > COUNT_BITS'(yhi_q)) & ~row_start & ~advance & ~settle_q;
    end
  end

  assign row_start = start_ok_q & hom_valid & lanes_ready;
  assign hom_take = row_start;
  assign row_param.hom = hom;
  assign row_param.ylo = ylo_q;
  assign row_param.yhi = yhi_q;
  assign row_param.base = out_base_q;

  // Places held from the oldest needed row to the newest stored one. The held
  // count lags one cycle, so the stores of this and the last cycle are added.
  logic [COUNT_BITS-1:0] held_all;
  logic [5:0]            held_q;
  logic                  store_q;

  assign held_all = stored_q - oldest_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      store_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held_q <= held_all[5:0];
      store_q <= store;
      ready_q <= (held_q + 6'(store_q) + 6'(store) < 6'(PLACES)) & (ends_count_q + 3'(subframe_end) < 3'(ENDS));
    end
  end

  assign pix_in_ready = ready_q & sof_ready & ~rt_full & ~bist_active;
  assign idle = (stored_q == oldest_q);

  // bank slices
  for (genvar b = 0; b < ROW_BANKS; b++) begin : g_row
    for (genvar c = 0; c < COL_BANKS; c++) begin : g_col
      sfa_bank #(
        .ROW_BANK (b),
        .COL_BANK (c)
      ) u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .row_en      (bc_row_en[b]),
        .row_slot    (bc_row_slot[b]),
        .col_en      (bc_col_en[c]),
        .col_word    (bc_col_word[c]),
        .wr_en       (bc_wr_en),
        .wr_macro    (bc_wr_macro),
        .wr_addr     (bc_wr_addr),
        .wd          (wd_g2_q),
        .bist_active (bist_active),
        .bist_addr   (bist_addr),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .rd_data     (rd_data[COL_BANKS * b + c])
      );
    end
  end

  // Pushes come at most every second cycle and a full queue always retires,
  // so the queue never overflows.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && tail_valid_q && !wq_pop));
      assert (!(wq_pop && !head_valid_q));
      assert (!(subframe_end && ends_kept == 3'(ENDS)));
      assert (!(store && held_all >= COUNT_BITS'(PLACES)));
      assert (!(row_start && hom.row != start_row_q));
      assert (!(row_done && done_row_q == start_row_q));
      assert (!(row_start && advance));
    end
  end

endmodule
