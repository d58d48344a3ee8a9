// Mutant 3, gather side: bank [2][2]'s G3 reaches a valid tap only right after its read
module gather_select_check
  import sfa_pkg::*;
(
  input logic clk
);

  localparam int LANES = 4;

  // Inputs change only at the clock edge, so the free values are registered.
  typedef struct packed {
    logic                  rst_n;
    logic [LANES-1:0]      req_valid;
    tap_req_t [LANES-1:0]  req;
    logic                  out_room;
    logic                  wq_valid;
    logic                  wq_full;
    logic [4:0]            wq_macro;
    logic [7:0]            wq_addr;
    logic                  bist_active;
    logic [127:0]          bank_data;
  } inputs_t;

  (* anyseq *) inputs_t free_inputs;
  inputs_t in_q;

  always_ff @(posedge clk) begin
    in_q <= free_inputs;
  end

  logic [LANES-1:0]            req_pop;
  logic                        wq_pop;
  logic [ROW_BANKS-1:0]        bc_row_en;
  logic [ROW_BANKS-1:0][2:0]   bc_row_slot;
  logic [COL_BANKS-1:0]        bc_col_en;
  logic [COL_BANKS-1:0][5:0]   bc_col_word;
  logic                        bc_wr_en;
  logic [4:0]                  bc_wr_macro;
  logic [7:0]                  bc_wr_addr;
  logic [MACROS-1:0][127:0]    rd_data;
  logic [LANES-1:0]            tap_valid;
  logic [LANES-1:0][3:0][11:0] tap_q;
  logic                        row_done;
  logic                        idle;

  sfa_gather #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (in_q.rst_n),
    .scan_en     (1'b0),
    .req_valid   (in_q.req_valid),
    .req         (in_q.req),
    .req_pop     (req_pop),
    .out_room    (in_q.out_room),
    .wq_valid    (in_q.wq_valid),
    .wq_full     (in_q.wq_full),
    .wq_macro    (in_q.wq_macro),
    .wq_addr     (in_q.wq_addr),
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
    .bist_active (in_q.bist_active),
    .idle        (idle)
  );

  // Read of bank [2][2] three cycles ago, when its G3 was loaded for this
  // cycle. Bank [2][2] then gives zero, at any other time a free word, and
  // every other bank zero, so a valid tap that is not zero has taken bank
  // [2][2]'s G3 outside its cycle.
  logic [2:0] read_history;
  logic       read_now;

  always_ff @(posedge clk) begin
    read_history <= {read_history[1:0], bc_row_en[2] && bc_col_en[2]};
  end

  assign read_now = read_history[2];

  always_comb begin
    rd_data = '0;
    rd_data[10] = read_now ? 128'd0 : in_q.bank_data;
  end

  logic [2:0]       started = '0;
  logic             last_reset;
  logic             last_bist;
  logic             last_idle;
  logic [LANES-1:0] last_req_valid;

  always_ff @(posedge clk) begin
    started <= {started[1:0], 1'b1};
    last_reset <= !in_q.rst_n;
    last_bist <= in_q.bist_active;
    last_idle <= idle;
    last_req_valid <= in_q.req_valid;
  end

  // inputs: reset first, the write queue's tail only behind its head, no BIST
  // out of a reset, and a BIST start only from an idle core (idle gather and
  // lanes without requests)
  always_comb begin
    if (!started[0]) begin
      assume (!in_q.rst_n);
    end
    assume (!in_q.wq_full || in_q.wq_valid);
    if (started[0] && last_reset) begin
      assume (!in_q.bist_active);
    end
    if (started[0] && in_q.bist_active && !last_bist) begin
      assume (last_idle && last_req_valid == '0 && in_q.req_valid == '0);
    end
  end

  always_comb begin
    if (started[0] && in_q.rst_n) begin
      assert ((req_pop & ~in_q.req_valid) == '0);
      for (int b = 0; b < ROW_BANKS; b++) begin
        for (int c = 0; c < COL_BANKS; c++) begin
          assert (!(bc_row_en[b] && bc_col_en[c] && bc_wr_en && bc_wr_macro == 5'(4 * b + c)));
        end
      end
      assert (!(in_q.bist_active && (bc_row_en != '0 || bc_col_en != '0)));

      // induction: no group in flight under BIST
      assert (!(in_q.bist_active && dut.issue_take_q != '0));
      if (!last_reset) begin
        assert (dut.bist_q == last_bist);
      end
    end
    if (started[2]) begin
      for (int l = 0; l < LANES; l++) begin
        assert (!(tap_valid[l] && tap_q[l] != '0));
      end
    end
  end

endmodule
