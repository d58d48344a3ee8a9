--- a/rtl/sfa_mbist.sv
+++ b/rtl/sfa_mbist.sv
@@ -4,7 +4,9 @@
 // cycle to every macro at once. A read leaves our registers at edge n, is taken
 // by the bank's G2 register at n+1 and by the macro at n+2, and sits in G3 after
 // n+3, so its check flags ride three stages behind and the mismatch enters
-// fail_q at n+4.
+// fail_q at n+4. Each macro also keeps the lowest failing bit of its first
+// failing read, and at n+5 the first failure of the run is captured for the
+// diagnosis register.
 module sfa_mbist
   import sfa_pkg::*;
 (
@@ -24,7 +26,8 @@
   output logic                     bist_running,
   output logic                     bist_done,
   output logic                     bist_pass,
-  output logic [MACROS-1:0]        bist_fail
+  output logic [MACROS-1:0]        bist_fail,
+  output logic [24:0]              bist_diag
 );
 
   logic start_accept;
@@ -55,6 +58,13 @@
   logic expect_odd_q;
   logic [4:0] drain_q;
 
+  logic [2:0] element_index;
+  logic [2:0] op_element_q;
+  logic op_background_q;
+  logic [3:0][7:0] word_stage_q;
+  logic [3:0][2:0] element_stage_q;
+  logic [3:0] background_stage_q;
+
   logic [MACROS-1:0] fail_q;
   logic [MACROS-1:0] mismatch;
   logic done_q;
@@ -62,6 +72,15 @@
   logic ack_q;
   logic accepted_q;
 
+  logic [MACROS-1:0][6:0] first_bit_q;
+  logic [4:0] first_macro;
+  logic diag_valid_q;
+  logic diag_background_q;
+  logic [2:0] diag_element_q;
+  logic [4:0] diag_macro_q;
+  logic [6:0] diag_bit_q;
+  logic [7:0] diag_word_q;
+
   logic down;
   logic op_write;
   logic op_value;
@@ -97,6 +116,7 @@
   assign op_value = ((element_q[1] | element_q[3]) & second_q) | ((element_q[2] | element_q[4]) & ~second_q);
   assign op_address = down ? ~address_q : address_q;
   assign last_op = checker_q & element_q[5] & (address_q == 8'hFF);
+  assign element_index = {element_q[4] | element_q[5], element_q[2] | element_q[3], element_q[1] | element_q[3] | element_q[5]};
 
   // run control
   always_ff @(posedge gated_clk) begin
@@ -154,6 +174,8 @@
   always_ff @(posedge gated_clk) begin
     if (issuing_q) begin
       addr_q <= op_address;
+      op_element_q <= element_index;
+      op_background_q <= checker_q;
       we_q <= op_write;
       data_even_q <= op_value ^ (checker_q & op_address[0]);
       data_odd_q <= op_value ^ (checker_q & ~op_address[0]);
@@ -187,6 +209,14 @@
     expect_odd_q <= odd2_q;
   end
 
+  // Word, element and background of each read, one stage past the check so
+  // that they line up with the fail bits that it sets.
+  always_ff @(posedge gated_clk) begin
+    word_stage_q <= {word_stage_q[2:0], addr_q};
+    element_stage_q <= {element_stage_q[2:0], op_element_q};
+    background_stage_q <= {background_stage_q[2:0], op_background_q};
+  end
+
   // comparators on the G3 registers
   for (genvar m = 0; m < MACROS; m++) begin : g_compare
     logic [63:0] even_bits;
@@ -202,8 +232,79 @@
     assign even_bad = expect_even_q ? ~&even_bits : |even_bits;
     assign odd_bad = expect_odd_q ? ~&odd_bits : |odd_bits;
     assign mismatch[m] = even_bad | odd_bad;
+
+    // Lowest failing bit, found by a tree of pairs. Level k halves the
+    // candidates: the lower one of each pair wins where it has a failing bit.
+    logic [127:0] error_bits;
+    logic [127:0] pair_valid;
+    logic [127:0][6:0] pair_index;
+    logic local_check_q;
+    logic [1:0] local_even_q;
+    logic [1:0] local_odd_q;
+
+    // Copies of the check flag and the expected bits beside each macro, so
+    // that no flag fans out to all 32 encoders, and two of each expected bit,
+    // one for each half of the word. They run on the free clock
+    // and follow their originals, which hold still while the gate is closed.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        local_check_q <= 1'b0;
+      end else begin
+        local_check_q <= read2_q;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      local_even_q <= {2{even2_q}};
+      local_odd_q <= {2{odd2_q}};
+    end
+
+    for (genvar i = 0; i < 64; i++) begin : g_error
+      assign error_bits[2*i] = rd_data[m][2*i] ^ local_even_q[i / 32];
+      assign error_bits[2*i+1] = rd_data[m][2*i+1] ^ local_odd_q[i / 32];
+    end
+
+    always_comb begin
+      pair_valid = error_bits;
+      pair_index = '0;
+      for (int k = 1; k < 8; k++) begin
+        for (int j = 0; j < (128 >> k); j++) begin
+          pair_index[j] = pair_valid[2*j] ? pair_index[2*j] : (pair_index[2*j+1] | 7'(1 << (k - 1)));
+          pair_valid[j] = pair_valid[2*j] | pair_valid[2*j+1];
+        end
+      end
+    end
+
+    // Loaded at every check until the macro first fails, then held. These
+    // registers lie beside their macros, far from the gated tree, so they run
+    // on the free clock with the check as their enable.
+    always_ff @(posedge clk) begin
+      if (local_check_q & ~fail_q[m]) begin
+        first_bit_q[m] <= pair_index[0];
+      end
+    end
   end
 
+  // The lowest failing macro of the first failing check, by the same tree
+  // over the fail bits
+  logic [MACROS-1:0] macro_valid;
+  logic [MACROS-1:0][4:0] macro_index;
+
+  always_comb begin
+    macro_valid = fail_q;
+    for (int m = 0; m < MACROS; m++) begin
+      macro_index[m] = 5'(m);
+    end
+    for (int k = 1; k < 6; k++) begin
+      for (int j = 0; j < (MACROS >> k); j++) begin
+        macro_index[j] = macro_valid[2*j] ? macro_index[2*j] : macro_index[2*j+1];
+        macro_valid[j] = macro_valid[2*j] | macro_valid[2*j+1];
+      end
+    end
+  end
+
+  assign first_macro = macro_index[0];
+
   // results
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
@@ -225,6 +326,44 @@
     end
   end
 
+  // First failure. fail_q is zero up to the first failing check, so in the
+  // cycle after it, fail_q holds exactly the macros that failed there. The
+  // clear comes one cycle after the start, from accepted_q, to keep the start
+  // decode off these registers' inputs; no check can fall in that cycle.
+  always_ff @(posedge gated_clk) begin
+    if (!rst_n) begin
+      diag_valid_q <= 1'b0;
+      diag_background_q <= 1'b0;
+      diag_element_q <= '0;
+      diag_macro_q <= '0;
+      diag_word_q <= '0;
+    end else if (accepted_q) begin
+      diag_valid_q <= 1'b0;
+      diag_background_q <= 1'b0;
+      diag_element_q <= '0;
+      diag_macro_q <= '0;
+      diag_word_q <= '0;
+    end else if (~diag_valid_q & |fail_q) begin
+      diag_valid_q <= 1'b1;
+      diag_background_q <= background_stage_q[3];
+      diag_element_q <= element_stage_q[3];
+      diag_macro_q <= first_macro;
+      diag_word_q <= word_stage_q[3];
+    end
+  end
+
+  // The failing bit follows a cycle later, from the captured macro's
+  // first-bit register, which holds from that macro's first failure on. It
+  // runs on the free clock, since the gate may close in the cycle after done,
+  // and it is settled long before the register side takes the results.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      diag_bit_q <= '0;
+    end else begin
+      diag_bit_q <= diag_valid_q ? first_bit_q[diag_macro_q] : '0;
+    end
+  end
+
   assign bist_start_ack = ack_q;
   assign bist_start_accepted = accepted_q;
   assign bist_active = running_q;
@@ -232,5 +371,6 @@
   assign bist_done = done_q;
   assign bist_pass = pass_q;
   assign bist_fail = fail_q;
+  assign bist_diag = {diag_valid_q, diag_background_q, diag_element_q, diag_macro_q, diag_bit_q, diag_word_q};
 
 endmodule
--- a/rtl/sfa_regs.sv
+++ b/rtl/sfa_regs.sv
@@ -33,7 +33,8 @@
   input  logic              bist_running,
   input  logic              bist_done,
   input  logic              bist_pass,
-  input  logic [MACROS-1:0] bist_fail
+  input  logic [MACROS-1:0] bist_fail,
+  input  logic [24:0]       bist_diag
 );
 
   // word offsets
@@ -50,6 +51,7 @@
   localparam logic [9:0] WORD_BIST_CTRL = 10'h010;
   localparam logic [9:0] WORD_BIST_STATUS = 10'h011;
   localparam logic [9:0] WORD_BIST_FAIL = 10'h012;
+  localparam logic [9:0] WORD_BIST_DIAG = 10'h013;
 
   localparam logic [31:0] ID_VALUE = 32'h5346_4131;
 
@@ -267,6 +269,8 @@
   logic bist_refused_d;
   logic [MACROS-1:0] bist_fail_q;
   logic [MACROS-1:0] bist_fail_d;
+  logic [24:0] bist_diag_q;
+  logic [24:0] bist_diag_d;
 
   assign start_accept = start_write & ~bist_busy_q & ~core_reset_s;
 
@@ -278,6 +282,7 @@
     bist_pass_d = bist_pass_q;
     bist_refused_d = bist_refused_q;
     bist_fail_d = bist_fail_q;
+    bist_diag_d = bist_diag_q;
 
     // raise the request once the previous handshake is over
     if (bist_busy_q & ~bist_req_q & ~bist_run_q & ~bist_ack_s) begin
@@ -304,6 +309,7 @@
       bist_done_d = 1'b1;
       bist_pass_d = bist_pass;
       bist_fail_d = bist_fail;
+      bist_diag_d = bist_diag;
     end
 
     if (start_accept) begin
@@ -312,6 +318,7 @@
       bist_pass_d = 1'b0;
       bist_refused_d = 1'b0;
       bist_fail_d = '0;
+      bist_diag_d = '0;
     end else if (start_write) begin
       bist_refused_d = 1'b1;
     end
@@ -324,6 +331,7 @@
       bist_done_d = 1'b0;
       bist_pass_d = 1'b0;
       bist_fail_d = '0;
+      bist_diag_d = '0;
     end
   end
 
@@ -336,6 +344,7 @@
       bist_pass_q <= 1'b0;
       bist_refused_q <= 1'b0;
       bist_fail_q <= '0;
+      bist_diag_q <= '0;
     end else begin
       bist_busy_q <= bist_busy_d;
       bist_req_q <= bist_req_d;
@@ -344,6 +353,7 @@
       bist_pass_q <= bist_pass_d;
       bist_refused_q <= bist_refused_d;
       bist_fail_q <= bist_fail_d;
+      bist_diag_q <= bist_diag_d;
     end
   end
 
@@ -365,6 +375,7 @@
       WORD_OFFSET:      read_word = config_d.offset;
       WORD_BIST_STATUS: read_word = {28'd0, bist_refused_d, bist_pass_d, bist_done_d, bist_busy_d};
       WORD_BIST_FAIL:   read_word = bist_fail_d;
+      WORD_BIST_DIAG:   read_word = {bist_diag_d[24], 3'd0, bist_diag_d[23:20], 3'd0, bist_diag_d[19:15], 1'b0, bist_diag_d[14:0]};
       default:          read_word = '0;
     endcase
   end
--- a/rtl/zunyite_sfa.sv
+++ b/rtl/zunyite_sfa.sv
@@ -72,6 +72,7 @@
   logic bist_done;
   logic bist_pass;
   logic [MACROS-1:0] bist_fail;
+  logic [24:0] bist_diag;
 
   sfa_regs u_regs (
     .hclk                (hclk),
@@ -97,7 +98,8 @@
     .bist_running        (bist_running),
     .bist_done           (bist_done),
     .bist_pass           (bist_pass),
-    .bist_fail           (bist_fail)
+    .bist_fail           (bist_fail),
+    .bist_diag           (bist_diag)
   );
 
   // integrator
@@ -354,7 +356,8 @@
     .bist_running        (bist_running),
     .bist_done           (bist_done),
     .bist_pass           (bist_pass),
-    .bist_fail           (bist_fail)
+    .bist_fail           (bist_fail),
+    .bist_diag           (bist_diag)
   );
 
   // video pass-through
