// Mutants 25 and 92, row buffer side: start of frame and row base against the row start
module rowbuf_start_check
  import sfa_pkg::*;
(
  input logic clk
);

  // Inputs change only at the clock edge, so the free values are registered.
  typedef struct packed {
    logic                      rst_n;
    logic                      scan_en;
    logic                      pix_in_valid;
    logic [63:0]               pix_in_data;
    logic                      pix_in_sol;
    logic                      pix_in_sof;
    logic                      pix_in_ref;
    logic [47:0]               pix_in_time;
    logic                      sof_ready;
    logic                      rt_full;
    logic                      cfg_rx_valid;
    logic                      hom_valid;
    row_hom_t                  hom;
    logic                      lanes_ready;
    logic                      row_done;
    logic                      wq_pop;
    logic [ROW_BANKS-1:0]      bc_row_en;
    logic [ROW_BANKS-1:0][2:0] bc_row_slot;
    logic [COL_BANKS-1:0]      bc_col_en;
    logic [COL_BANKS-1:0][5:0] bc_col_word;
    logic                      bc_wr_en;
    logic [4:0]                bc_wr_macro;
    logic [7:0]                bc_wr_addr;
    logic                      bist_active;
    logic [7:0]                bist_addr;
    logic                      bist_we;
    logic                      bist_ce;
    logic [127:0]              bist_wd;
  } inputs_t;

  (* anyseq *) inputs_t free_inputs;
  inputs_t in_q;

  always_ff @(posedge clk) begin
    in_q <= free_inputs;
  end

  logic                     pix_in_ready;
  logic                     sof_valid;
  logic [47:0]              sof_time;
  logic                     sof_ref;
  logic                     rt_push;
  logic [47:0]              rt_time;
  logic                     rt_first;
  logic                     hom_take;
  logic                     row_start;
  row_param_t               row_param;
  logic                     wq_valid;
  logic                     wq_full;
  logic [4:0]               wq_macro;
  logic [7:0]               wq_addr;
  logic [MACROS-1:0][127:0] rd_data;
  logic                     idle;

  sfa_rowbuf dut (
    .clk          (clk),
    .rst_n        (in_q.rst_n),
    .scan_en      (in_q.scan_en),
    .pix_in_valid (in_q.pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (in_q.pix_in_data),
    .pix_in_sol   (in_q.pix_in_sol),
    .pix_in_sof   (in_q.pix_in_sof),
    .pix_in_ref   (in_q.pix_in_ref),
    .pix_in_time  (in_q.pix_in_time),
    .sof_valid    (sof_valid),
    .sof_time     (sof_time),
    .sof_ref      (sof_ref),
    .sof_ready    (in_q.sof_ready),
    .rt_push      (rt_push),
    .rt_time      (rt_time),
    .rt_first     (rt_first),
    .rt_full      (in_q.rt_full),
    .cfg_rx_valid (in_q.cfg_rx_valid),
    .hom_valid    (in_q.hom_valid),
    .hom          (in_q.hom),
    .hom_take     (hom_take),
    .row_start    (row_start),
    .row_param    (row_param),
    .lanes_ready  (in_q.lanes_ready),
    .row_done     (in_q.row_done),
    .wq_valid     (wq_valid),
    .wq_full      (wq_full),
    .wq_macro     (wq_macro),
    .wq_addr      (wq_addr),
    .wq_pop       (in_q.wq_pop),
    .bc_row_en    (in_q.bc_row_en),
    .bc_row_slot  (in_q.bc_row_slot),
    .bc_col_en    (in_q.bc_col_en),
    .bc_col_word  (in_q.bc_col_word),
    .bc_wr_en     (in_q.bc_wr_en),
    .bc_wr_macro  (in_q.bc_wr_macro),
    .bc_wr_addr   (in_q.bc_wr_addr),
    .rd_data      (rd_data),
    .bist_active  (in_q.bist_active),
    .bist_addr    (in_q.bist_addr),
    .bist_we      (in_q.bist_we),
    .bist_ce      (in_q.bist_ce),
    .bist_wd      (in_q.bist_wd),
    .idle         (idle)
  );

  logic       started = 1'b0;
  logic       last_reset;
  logic       last_advance;
  logic [5:0] last_base;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_reset <= !in_q.rst_n;
    last_advance <= in_q.row_done && dut.last_q;
    last_base <= row_param.base;
  end

  always_comb begin
    if (!started) begin
      assume (!in_q.rst_n);
    end
    if (in_q.rst_n) begin
      assert (!(sof_valid && !in_q.sof_ready));
    end
    if (started && in_q.rst_n && last_reset) begin
      assert (!row_start);
    end
    if (started && in_q.rst_n && !last_reset) begin
      assert (!(row_param.base != last_base && !last_advance));
      assert (!(row_start && row_param.base != last_base));
      assert (!(row_start && last_advance));
    end
  end

endmodule
