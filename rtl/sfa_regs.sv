// AHB-Lite register file with the configuration and BIST crossings
// The bus side runs on hclk with zero wait states. Writes land in the data
// phase, and read data is registered at the end of the address phase from the
// registers' next values, so a read right behind a write sees that write. The
// applied set and the BIST start reach the core through four-phase
// request/acknowledge pairs, and every signal that crosses a clock goes through
// an sfa_sync, except the data bundled with a request or acknowledge, which is
// held stable while it is sampled.
module sfa_regs
  import sfa_pkg::*;
(
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  output cfg_t              cfg_rx,
  output logic              cfg_rx_valid,
  output logic              bist_start,
  input  logic              bist_start_ack,
  input  logic              bist_start_accepted,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_pass,
  input  logic [MACROS-1:0] bist_fail
);

  // word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_APPLY = 10'h002;
  localparam logic [9:0] WORD_FX = 10'h004;
  localparam logic [9:0] WORD_FY = 10'h005;
  localparam logic [9:0] WORD_CX = 10'h006;
  localparam logic [9:0] WORD_CY = 10'h007;
  localparam logic [9:0] WORD_IFX = 10'h008;
  localparam logic [9:0] WORD_IFY = 10'h009;
  localparam logic [9:0] WORD_OFFSET = 10'h00A;
  localparam logic [9:0] WORD_BIST_CTRL = 10'h010;
  localparam logic [9:0] WORD_BIST_STATUS = 10'h011;
  localparam logic [9:0] WORD_BIST_FAIL = 10'h012;

  localparam logic [31:0] ID_VALUE = 32'h5346_4131;

  localparam cfg_t CFG_DEFAULT = '{
    fx:     16'h44C0,
    fy:     16'h44C0,
    cx:     16'h2800,
    cy:     16'h1E00,
    ifx:    31'h0EE5_00EE,
    ify:    31'h0EE5_00EE,
    offset: 32'h0000_0000
  };

  // clock crossings
  logic cfg_ack_s;
  logic cfg_valid_s;
  logic bist_ack_s;
  logic bist_done_s;
  logic core_reset_s;
  logic cfg_req_s;
  logic bist_req_s;
  logic fabric_up_s;
  logic report_ack_s;

  logic cfg_req_q;
  logic bist_req_q;
  logic cfg_ack_q;
  logic cfg_valid_q;
  logic bist_ack_q;
  logic bist_accepted_q;
  logic core_reset_q;

  sfa_sync u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_s)
  );

  sfa_sync u_cfg_valid_sync (
    .clk (hclk),
    .d   (cfg_valid_q),
    .q   (cfg_valid_s)
  );

  sfa_sync u_bist_ack_sync (
    .clk (hclk),
    .d   (bist_ack_q),
    .q   (bist_ack_s)
  );

  sfa_sync u_bist_done_sync (
    .clk (hclk),
    .d   (bist_done),
    .q   (bist_done_s)
  );

  sfa_sync u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset_q),
    .q   (core_reset_s)
  );

  sfa_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req_q),
    .q   (cfg_req_s)
  );

  sfa_sync u_bist_req_sync (
    .clk (clk),
    .d   (bist_req_q),
    .q   (bist_req_s)
  );

  sfa_sync u_fabric_reset_sync (
    .clk (clk),
    .d   (hresetn),
    .q   (fabric_up_s)
  );

  sfa_sync u_report_ack_sync (
    .clk (clk),
    .d   (core_reset_s),
    .q   (report_ack_s)
  );

  // bus side

  logic bus_select;
  logic write_q;
  logic [9:0] write_word_q;

  assign bus_select = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_q <= 1'b0;
    end else begin
      write_q <= bus_select & ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    write_word_q <= ahb_haddr[11:2];
  end

  // data phase writes
  logic write_fx;
  logic write_fy;
  logic write_cx;
  logic write_cy;
  logic write_ifx;
  logic write_ify;
  logic write_offset;
  logic apply_write;
  logic start_write;

  assign write_fx = write_q & (write_word_q == WORD_FX);
  assign write_fy = write_q & (write_word_q == WORD_FY);
  assign write_cx = write_q & (write_word_q == WORD_CX);
  assign write_cy = write_q & (write_word_q == WORD_CY);
  assign write_ifx = write_q & (write_word_q == WORD_IFX);
  assign write_ify = write_q & (write_word_q == WORD_IFY);
  assign write_offset = write_q & (write_word_q == WORD_OFFSET);
  assign apply_write = write_q & (write_word_q == WORD_APPLY) & ahb_hwdata[0];
  assign start_write = write_q & (write_word_q == WORD_BIST_CTRL) & ahb_hwdata[0];

  // configuration, applied set and request
  cfg_t config_q;
  cfg_t config_d;
  cfg_t applied_q;
  cfg_t applied_d;
  cfg_t transmit_q;
  logic apply_pending_q;
  logic apply_pending_d;
  logic cfg_req_d;
  logic cfg_raise;

  always_comb begin
    config_d = config_q;
    if (write_fx) begin
      config_d.fx = ahb_hwdata[15:0];
    end
    if (write_fy) begin
      config_d.fy = ahb_hwdata[15:0];
    end
    if (write_cx) begin
      config_d.cx = ahb_hwdata[15:0];
    end
    if (write_cy) begin
      config_d.cy = ahb_hwdata[15:0];
    end
    if (write_ifx) begin
      config_d.ifx = ahb_hwdata[30:0];
    end
    if (write_ify) begin
      config_d.ify = ahb_hwdata[30:0];
    end
    if (write_offset) begin
      config_d.offset = ahb_hwdata;
    end
  end

  assign applied_d = apply_write ? config_q : applied_q;

  // Send after an APPLY, and whenever the core is out of reset without a set.
  assign cfg_raise = ~cfg_req_q & ~cfg_ack_s & (apply_pending_q | (~core_reset_s & ~cfg_valid_s));

  assign apply_pending_d = (apply_pending_q & ~cfg_raise) | apply_write;

  always_comb begin
    cfg_req_d = cfg_req_q;
    if (cfg_raise) begin
      cfg_req_d = 1'b1;
    end else if (cfg_ack_s) begin
      cfg_req_d = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_q <= CFG_DEFAULT;
      applied_q <= CFG_DEFAULT;
      apply_pending_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      config_q <= config_d;
      applied_q <= applied_d;
      apply_pending_q <= apply_pending_d;
      cfg_req_q <= cfg_req_d;
    end
  end

  // The set on its way has no reset: the core may still take it after
  // hresetn has dropped the request.
  always_ff @(posedge hclk) begin
    if (cfg_raise) begin
      transmit_q <= applied_q;
    end
  end

  // BIST start request and results
  logic start_accept;
  logic bist_busy_q;
  logic bist_busy_d;
  logic bist_req_d;
  logic bist_run_q;
  logic bist_run_d;
  logic bist_done_q;
  logic bist_done_d;
  logic bist_pass_q;
  logic bist_pass_d;
  logic bist_refused_q;
  logic bist_refused_d;
  logic [MACROS-1:0] bist_fail_q;
  logic [MACROS-1:0] bist_fail_d;

  assign start_accept = start_write & ~bist_busy_q & ~core_reset_s;

  always_comb begin
    bist_busy_d = bist_busy_q;
    bist_req_d = bist_req_q;
    bist_run_d = bist_run_q;
    bist_done_d = bist_done_q;
    bist_pass_d = bist_pass_q;
    bist_refused_d = bist_refused_q;
    bist_fail_d = bist_fail_q;

    // raise the request once the previous handshake is over
    if (bist_busy_q & ~bist_req_q & ~bist_run_q & ~bist_ack_s) begin
      bist_req_d = 1'b1;
    end

    // the answer is held with the acknowledge
    if (bist_req_q & bist_ack_s) begin
      bist_req_d = 1'b0;
      if (bist_accepted_q) begin
        bist_run_d = 1'b1;
      end else begin
        bist_busy_d = 1'b0;
        bist_refused_d = 1'b1;
      end
    end

    // Waiting for the acknowledge to fall first makes sure that the done of
    // an older run has left the synchronizer. Pass and fail are held while
    // done is high.
    if (bist_run_q & ~bist_ack_s & bist_done_s) begin
      bist_run_d = 1'b0;
      bist_busy_d = 1'b0;
      bist_done_d = 1'b1;
      bist_pass_d = bist_pass;
      bist_fail_d = bist_fail;
    end

    if (start_accept) begin
      bist_busy_d = 1'b1;
      bist_done_d = 1'b0;
      bist_pass_d = 1'b0;
      bist_refused_d = 1'b0;
      bist_fail_d = '0;
    end else if (start_write) begin
      bist_refused_d = 1'b1;
    end

    // a core reset ends the run and clears its results
    if (core_reset_s) begin
      bist_busy_d = 1'b0;
      bist_req_d = 1'b0;
      bist_run_d = 1'b0;
      bist_done_d = 1'b0;
      bist_pass_d = 1'b0;
      bist_fail_d = '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bist_busy_q <= 1'b0;
      bist_req_q <= 1'b0;
      bist_run_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_pass_q <= 1'b0;
      bist_refused_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      bist_busy_q <= bist_busy_d;
      bist_req_q <= bist_req_d;
      bist_run_q <= bist_run_d;
      bist_done_q <= bist_done_d;
      bist_pass_q <= bist_pass_d;
      bist_refused_q <= bist_refused_d;
      bist_fail_q <= bist_fail_d;
    end
  end

  // read data, from the next values
  logic [31:0] read_word;
  logic [31:0] hrdata_q;

  always_comb begin
    read_word = '0;
    unique case (ahb_haddr[11:2])
      WORD_ID:          read_word = ID_VALUE;
      WORD_STATUS:      read_word = {29'd0, apply_pending_d | cfg_req_d, cfg_valid_s, core_reset_s};
      WORD_FX:          read_word = {16'd0, config_d.fx};
      WORD_FY:          read_word = {16'd0, config_d.fy};
      WORD_CX:          read_word = {16'd0, config_d.cx};
      WORD_CY:          read_word = {16'd0, config_d.cy};
      WORD_IFX:         read_word = {1'b0, config_d.ifx};
      WORD_IFY:         read_word = {1'b0, config_d.ify};
      WORD_OFFSET:      read_word = config_d.offset;
      WORD_BIST_STATUS: read_word = {28'd0, bist_refused_d, bist_pass_d, bist_done_d, bist_busy_d};
      WORD_BIST_FAIL:   read_word = bist_fail_d;
      default:          read_word = '0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (bus_select & ~ahb_hwrite) begin
      hrdata_q <= read_word;
    end
  end

  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // core side

  // The core reports its reset until the bus side has seen it, so that even a
  // short core reset ends a BIST wait and clears the results there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_q <= 1'b1;
    end else if (report_ack_s) begin
      core_reset_q <= 1'b0;
    end
  end

  // configuration receiver
  logic cfg_take;
  logic cfg_clk;
  cfg_t cfg_rx_q;

  assign cfg_take = cfg_req_s & ~cfg_ack_q & fabric_up_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack_q <= 1'b1;
      cfg_valid_q <= 1'b1;
    end else if (~cfg_req_s) begin
      cfg_ack_q <= 1'b0;
    end
  end

  sfa_clock_gate u_cfg_gate (
    .clk     (clk),
    .enable  (cfg_take),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rx_q <= transmit_q;
  end

  assign cfg_rx = cfg_rx_q;
  assign cfg_rx_valid = cfg_valid_q;

  // BIST start receiver
  logic bist_take;
  logic bist_start_q;
  logic bist_wait_q;

  assign bist_take = bist_req_s & ~bist_ack_q & ~bist_wait_q & fabric_up_s;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
      bist_wait_q <= 1'b0;
      bist_ack_q <= 1'b0;
    end else begin
      bist_start_q <= bist_take;
      if (bist_take) begin
        bist_wait_q <= 1'b1;
      end else if (bist_start_ack) begin
        bist_wait_q <= 1'b0;
      end
      if (bist_start_ack) begin
        bist_ack_q <= 1'b1;
      end else if (~bist_req_s) begin
        bist_ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bist_start_ack) begin
      bist_accepted_q <= bist_start_accepted;
    end
  end

  assign bist_start = bist_start_q;

endmodule
