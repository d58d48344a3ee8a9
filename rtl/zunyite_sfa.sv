// Zunyite-SFA subframe aligner, top level
module zunyite_sfa
  import sfa_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [63:0]  pix_in_data,
  input  logic         pix_in_sol,
  input  logic         pix_in_sof,
  input  logic         pix_in_ref,
  input  logic [47:0]  pix_in_time,

  input  logic         gyro_valid,
  output logic         gyro_ready,
  input  logic [95:0]  gyro_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [63:0]  pix_out_data,
  output logic         pix_out_sol,
  output logic         pix_out_sof,
  output logic         pix_out_ref,

  input  logic         vid_in_valid,
  input  logic [7:0]   vid_in_tag,
  input  logic [255:0] vid_in_data,
  output logic         vid_out_valid,
  output logic [7:0]   vid_out_tag,
  output logic [255:0] vid_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // core reset
  logic rst_n;

  sfa_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // registers and crossings
  cfg_t cfg_rx;
  logic cfg_rx_valid;
  logic bist_start;
  logic bist_start_ack;
  logic bist_start_accepted;
  logic bist_running;
  logic bist_done;
  logic bist_pass;
  logic [MACROS-1:0] bist_fail;

  sfa_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_rx              (cfg_rx),
    .cfg_rx_valid        (cfg_rx_valid),
    .bist_start          (bist_start),
    .bist_start_ack      (bist_start_ack),
    .bist_start_accepted (bist_start_accepted),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail)
  );

  // integrator
  logic sof_valid;
  logic [47:0] sof_time;
  logic sof_ref;
  logic sof_ready;
  logic sfq_push;
  sf_entry_t sfq_entry;
  logic sfq_full;
  logic sfq_empty;

  logic integrator_ready;

  sfa_integrator u_integrator (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .gyro_valid (gyro_valid),
    .gyro_ready (integrator_ready),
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

  // homography builder
  logic rt_push;
  logic [47:0] rt_time;
  logic rt_first;
  logic rt_full;
  logic hom_valid;
  row_hom_t hom;
  logic hom_take;

  sfa_homography u_homography (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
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

  // row buffer
  logic row_start;
  row_param_t row_param;
  logic lanes_ready;
  logic row_done;
  logic wq_valid;
  logic wq_full;
  logic [4:0] wq_macro;
  logic [7:0] wq_addr;
  logic wq_pop;
  logic [ROW_BANKS-1:0] bc_row_en;
  logic [ROW_BANKS-1:0][2:0] bc_row_slot;
  logic [COL_BANKS-1:0] bc_col_en;
  logic [COL_BANKS-1:0][5:0] bc_col_word;
  logic bc_wr_en;
  logic [4:0] bc_wr_macro;
  logic [7:0] bc_wr_addr;
  logic [MACROS-1:0][127:0] rd_data;
  logic bist_active;
  logic [7:0] bist_addr;
  logic bist_we;
  logic bist_ce;
  logic [127:0] bist_wd;
  logic rowbuf_idle;

  logic rowbuf_ready;

  sfa_rowbuf u_rowbuf (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (rowbuf_ready),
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
    .idle         (rowbuf_idle)
  );

  // gather
  logic [LANES-1:0] req_valid;
  tap_req_t [LANES-1:0] req;
  logic [LANES-1:0] req_pop;
  logic out_room;
  logic [LANES-1:0] tap_valid;
  logic [LANES-1:0][3:0][11:0] tap_q;
  logic gather_idle;

  sfa_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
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
    .idle        (gather_idle)
  );

  // lanes
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] px_valid;
  logic [LANES-1:0][15:0] px_data;
  out_tag_t [LANES-1:0] px_tag;
  logic [LANES-1:0] lane_idle;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sfa_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .row_start (row_start),
      .row_param (row_param),
      .ready     (lane_ready[l]),
      .req_valid (req_valid[l]),
      .req       (req[l]),
      .req_pop   (req_pop[l]),
      .tap_valid (tap_valid[l]),
      .tap_q     (tap_q[l]),
      .px_valid  (px_valid[l]),
      .px_data   (px_data[l]),
      .px_tag    (px_tag[l]),
      .idle      (lane_idle[l])
    );
  end

  assign lanes_ready = &lane_ready;

  // output packer
  logic outpack_idle;
  logic outpack_valid;

  sfa_outpack #(
    .LANES (LANES)
  ) u_outpack (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .px_valid      (px_valid),
    .px_data       (px_data),
    .px_tag        (px_tag),
    .pix_out_valid (outpack_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_sol   (pix_out_sol),
    .pix_out_sof   (pix_out_sof),
    .pix_out_ref   (pix_out_ref),
    .out_room      (out_room),
    .idle          (outpack_idle)
  );

  // The reset synchroniser asserts asynchronously, so gating the handshakes
  // with it closes the ports from the moment core_rst_n falls rather than at
  // the next clock edge.
  assign pix_in_ready = rowbuf_ready & rst_n;
  assign gyro_ready = integrator_ready & rst_n;
  assign pix_out_valid = outpack_valid & rst_n;

  // memory BIST
  logic core_idle;

  // A queued subframe entry also keeps the BIST out, as the specification
  // lists it among the refusal reasons. A pixel word taken in the same cycle
  // would start a row under the run, so it refuses the start too.
  assign core_idle = rowbuf_idle & gather_idle & (&lane_idle) & outpack_idle & sfq_empty & ~(pix_in_valid & pix_in_ready);

  sfa_mbist u_mbist (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .bist_start          (bist_start),
    .bist_start_ack      (bist_start_ack),
    .bist_start_accepted (bist_start_accepted),
    .core_idle           (core_idle),
    .bist_active         (bist_active),
    .bist_addr           (bist_addr),
    .bist_we             (bist_we),
    .bist_ce             (bist_ce),
    .bist_wd             (bist_wd),
    .rd_data             (rd_data),
    .bist_running        (bist_running),
    .bist_done           (bist_done),
    .bist_pass           (bist_pass),
    .bist_fail           (bist_fail)
  );

  // video pass-through
  sfa_passthru u_passthru (
    .clk           (core_clk),
    .vid_in_valid  (vid_in_valid),
    .vid_in_tag    (vid_in_tag),
    .vid_in_data   (vid_in_data),
    .vid_out_valid (vid_out_valid),
    .vid_out_tag   (vid_out_tag),
    .vid_out_data  (vid_out_data)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
