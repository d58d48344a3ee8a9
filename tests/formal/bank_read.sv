// Mutant 3, bank side: G3 of bank [2][2] loads only two cycles after the bank's own read
module bank_read_check
  import sfa_pkg::*;
(
  input logic clk
);

  localparam logic [4:0] INDEX = 5'd10;

  // Inputs change only at the clock edge, so the free values are registered.
  typedef struct packed {
    logic         rst_n;
    logic         row_en;
    logic [2:0]   row_slot;
    logic         col_en;
    logic [5:0]   col_word;
    logic         wr_en;
    logic [4:0]   wr_macro;
    logic [7:0]   wr_addr;
    logic [127:0] wd;
    logic         bist_active;
    logic [7:0]   bist_addr;
    logic         bist_ce;
    logic         bist_we;
  } inputs_t;

  (* anyseq *) inputs_t free_inputs;
  inputs_t in_q;

  always_ff @(posedge clk) begin
    in_q <= free_inputs;
  end

  logic [127:0] rd_data;

  // scan shift is held off, as in functional and BIST operation
  sfa_bank #(
    .ROW_BANK (2),
    .COL_BANK (2)
  ) dut (
    .clk         (clk),
    .rst_n       (in_q.rst_n),
    .scan_en     (1'b0),
    .row_en      (in_q.row_en),
    .row_slot    (in_q.row_slot),
    .col_en      (in_q.col_en),
    .col_word    (in_q.col_word),
    .wr_en       (in_q.wr_en),
    .wr_macro    (in_q.wr_macro),
    .wr_addr     (in_q.wr_addr),
    .wd          (in_q.wd),
    .bist_active (in_q.bist_active),
    .bist_addr   (in_q.bist_addr),
    .bist_ce     (in_q.bist_ce),
    .bist_we     (in_q.bist_we),
    .rd_data     (rd_data)
  );

  // the bank's read in this cycle, as its ports give it
  logic read;

  assign read = in_q.bist_active ? (in_q.bist_ce && !in_q.bist_we)
              : (in_q.row_en && in_q.col_en && !(in_q.wr_en && in_q.wr_macro == INDEX));

  logic [1:0]   started = '0;
  logic [1:0]   read_history;
  logic [1:0]   reset_history;
  logic [127:0] last_rd_data;
  logic         loaded;

  always_ff @(posedge clk) begin
    started <= {started[0], 1'b1};
    read_history <= {read_history[0], read};
    reset_history <= {reset_history[0], !in_q.rst_n};
    last_rd_data <= rd_data;
  end

  // The gate for the edge that ends this cycle is the read of two cycles ago.
  assign loaded = read_history[1] && !reset_history[1] && !reset_history[0];

  always_comb begin
    if (started[1]) begin
      assert (dut.read_q == loaded);
    end
  end

  // G3 is compared after the edge, against the gate of the cycle before it.
  logic loaded_before = 1'b0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    loaded_before <= loaded;
    checked <= started[1];
  end

  always_comb begin
    if (checked && !loaded_before) begin
      assert (rd_data == last_rd_data);
    end
  end

endmodule
