// Shared sizes and records of the aligner
package sfa_pkg;

  // image and buffer geometry
  localparam int IMG_W = 1280;
  localparam int IMG_H = 960;
  localparam int IN_WORDS = 320;
  localparam int MACRO_WORDS = 160;
  localparam int PLACES = 48;
  localparam int ROW_BANKS = 8;
  localparam int COL_BANKS = 4;
  localparam int MACROS = 32;
  localparam int ROWS_BEHIND = 20;
  localparam int ROWS_AHEAD = 21;
  localparam int RING_DEPTH = 28;

  // configuration set, as applied
  typedef struct packed {
    logic [15:0] fx;
    logic [15:0] fy;
    logic [15:0] cx;
    logic [15:0] cy;
    logic [30:0] ifx;
    logic [30:0] ify;
    logic [31:0] offset;
  } cfg_t;

  // subframe entry, pushed by the integrator at every subframe start
  typedef struct packed {
    logic [31:0] theta_x;
    logic [31:0] theta_y;
    logic [31:0] theta_z;
    logic [15:0] omega_x;
    logic [15:0] omega_y;
    logic [15:0] omega_z;
    logic [47:0] time_sample;
    logic        ref_frame;
    cfg_t        cfg;
  } sf_entry_t;

  // one row's homography, from the builder
  typedef struct packed {
    logic [31:0] xs;
    logic [31:0] ys;
    logic [31:0] ws;
    logic [31:0] h00;
    logic [31:0] h10;
    logic [31:0] h20;
    logic [9:0]  row;
    logic        first;
    logic        ref_frame;
  } row_hom_t;

  // what a lane needs for one output row, from the sequencer
  typedef struct packed {
    row_hom_t    hom;
    logic [9:0]  ylo;
    logic [9:0]  yhi;
    logic [5:0]  base;
  } row_param_t;

  // one pixel's tap request, from a lane to the gather
  typedef struct packed {
    logic        view;
    logic [10:0] x0;
    logic [10:0] x1;
    logic [5:0]  p0;
    logic [5:0]  p1;
    logic        last;
  } tap_req_t;

  // output word flags carried beside a pixel
  typedef struct packed {
    logic sol;
    logic sof;
    logic ref_frame;
  } out_tag_t;

endpackage
