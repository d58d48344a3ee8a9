--- a/tb/zunyite_sfa_tb.sv
+++ b/tb/zunyite_sfa_tb.sv
@@ -30,6 +30,7 @@
   localparam logic [11:0] ADDR_BIST_CTRL = 12'h040;
   localparam logic [11:0] ADDR_BIST_STATUS = 12'h044;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h048;
+  localparam logic [11:0] ADDR_BIST_DIAG = 12'h04C;
 
   localparam logic [31:0] ID_VALUE = 32'h5346_4131;
 
@@ -463,9 +464,9 @@
   int sequence_last_edge_cycle = 0;
   bit ahb_busy = 1'b0;
 
-  localparam logic [11:0] REGISTER_LIST [0:12] = '{
+  localparam logic [11:0] REGISTER_LIST [0:13] = '{
     ADDR_ID, ADDR_STATUS, ADDR_APPLY, ADDR_FX, ADDR_FY, ADDR_CX, ADDR_CY, ADDR_IFX, ADDR_IFY,
-    ADDR_OFFSET, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL};
+    ADDR_OFFSET, ADDR_BIST_CTRL, ADDR_BIST_STATUS, ADDR_BIST_FAIL, ADDR_BIST_DIAG};
 
   task automatic ahb_address(input logic [11:0] address, input bit write);
     ahb_hsel = 1'b1;
@@ -481,7 +482,7 @@
   task automatic ahb_idle();
     int unsigned choice;
     choice = flow_random();
-    ahb_haddr = REGISTER_LIST[choice % 13];
+    ahb_haddr = REGISTER_LIST[choice % 14];
     ahb_hwrite = choice[8];
     ahb_hsize = 3'(choice[12:10] % 3);
     if (choice[9]) begin
@@ -495,12 +496,14 @@
 
   // Runs transfers 0 .. count-1 back to back. With cut_by_reset, hresetn
   // falls in the data phase of the last transfer; with release_reset, it
-  // rises together with the first address phase.
+  // rises together with the first address phase, and with release_core,
+  // core_rst_n does.
   task automatic ahb_sequence(input int count, input bit cut_by_reset = 1'b0,
-                              input bit release_reset = 1'b0);
+                              input bit release_reset = 1'b0, input bit release_core = 1'b0);
     for (int i = 0; i <= count; i++) begin
       @(negedge hclk);
       if (i == 0 && release_reset) hresetn = 1'b1;
+      if (i == 0 && release_core) core_rst_n = 1'b1;
       if (i == count && cut_by_reset) hresetn = 1'b0;
       if (i < count) ahb_address(sequence_address[i], sequence_write[i]);
       else ahb_idle();
@@ -749,11 +752,13 @@
     set_transfer(2, 12'h02C, 1'b0);
     set_transfer(3, ADDR_BIST_STATUS, 1'b0);
     set_transfer(4, ADDR_BIST_FAIL, 1'b0);
-    ahb_sequence(5);
+    set_transfer(5, ADDR_BIST_DIAG, 1'b0);
+    ahb_sequence(6);
     check_register(ADDR_ID, ID_VALUE, sequence_rdata[0], "after reset");
     check_register(12'h02C, 32'h0, sequence_rdata[2], "unmapped, after a write");
     check_register(ADDR_BIST_STATUS, 32'h0, sequence_rdata[3], "after reset");
     check_register(ADDR_BIST_FAIL, 32'h0, sequence_rdata[4], "after reset");
+    check_register(ADDR_BIST_DIAG, 32'h0, sequence_rdata[5], "after reset");
     ahb_release();
     check_configuration("after reset");
     @(negedge core_clk);
@@ -872,7 +877,8 @@
     set_transfer(7, ADDR_OFFSET, 1'b0);
     set_transfer(8, ADDR_BIST_STATUS, 1'b0);
     set_transfer(9, ADDR_BIST_FAIL, 1'b0);
-    ahb_sequence(10, 1'b0, 1'b1);
+    set_transfer(10, ADDR_BIST_DIAG, 1'b0);
+    ahb_sequence(11, 1'b0, 1'b1);
     ahb_release();
     check_register(ADDR_ID, ID_VALUE, sequence_rdata[1], "after fabric reset");
     check_register(ADDR_FX, 32'h44C0, sequence_rdata[2], "after fabric reset");
@@ -883,11 +889,12 @@
     check_register(ADDR_OFFSET, 32'h0, sequence_rdata[7], "after fabric reset");
     check_register(ADDR_BIST_STATUS, 32'h0, sequence_rdata[8], "after fabric reset");
     check_register(ADDR_BIST_FAIL, 32'h0, sequence_rdata[9], "after fabric reset");
+    check_register(ADDR_BIST_DIAG, 32'h0, sequence_rdata[10], "after fabric reset");
 
     // the core keeps its set and nothing is sent
     repeat (20) @(posedge hclk);
-    ahb_read(ADDR_STATUS, sequence_rdata[10]);
-    check_register(ADDR_STATUS, 32'h2, sequence_rdata[10], "after fabric reset");
+    ahb_read(ADDR_STATUS, sequence_rdata[11]);
+    check_register(ADDR_STATUS, 32'h2, sequence_rdata[11], "after fabric reset");
   endtask
 
   task automatic run_fabric_reset();
@@ -927,12 +934,24 @@
     ahb_release();
   endtask
 
+  // plays events up to the start of row count
+  task automatic play_rows(input int count);
+    int rows = 0;
+    while (event_kind(event_index) != EVENT_END) begin
+      if (event_kind(event_index) == EVENT_PIXEL && (events[event_index][112] || events[event_index][113])) begin
+        if (rows == count) break;
+        rows++;
+      end
+      play_event(events[event_index]);
+      event_index++;
+    end
+  endtask
+
   task automatic run_bist();
     logic [31:0] status;
     logic [31:0] failed;
     int start_cycle;
     int done_cycle;
-    int rows;
 
     load_case("workload");
     play_until(first_pixel_index());
@@ -969,19 +988,13 @@
       fail($sformatf("BIST_STATUS %h at done, expected busy 0 and pass 1", status));
     ahb_read(ADDR_BIST_FAIL, failed);
     check_register(ADDR_BIST_FAIL, 32'h0, failed, "after a passing run");
+    ahb_read(ADDR_BIST_DIAG, failed);
+    check_register(ADDR_BIST_DIAG, 32'h0, failed, "after a passing run");
 
     // traffic: rows held, then a start that the core must refuse
     @(negedge core_clk);
     start_output_check();
-    rows = 0;
-    while (event_kind(event_index) != EVENT_END) begin
-      if (event_kind(event_index) == EVENT_PIXEL && (events[event_index][112] || events[event_index][113])) begin
-        if (rows == 8) break;
-        rows++;
-      end
-      play_event(events[event_index]);
-      event_index++;
-    end
+    play_rows(8);
     repeat (100) @(negedge core_clk);
     start_and_read(status);
     check_register(ADDR_BIST_STATUS, 32'h1, status, "right after a start with rows held");
@@ -992,6 +1005,8 @@
     check_register(ADDR_BIST_STATUS, 32'h8, status, "after a start with rows held");
     ahb_read(ADDR_BIST_FAIL, failed);
     check_register(ADDR_BIST_FAIL, 32'h0, failed, "after a refused start");
+    ahb_read(ADDR_BIST_DIAG, failed);
+    check_register(ADDR_BIST_DIAG, 32'h0, failed, "after a refused start");
     @(negedge core_clk);
 
     // the refused start must leave the traffic untouched
@@ -999,6 +1014,476 @@
     finish_case();
   endtask
 
+  // BIST diagnosis
+
+  int fault_slots_used = 0;
+
+  task automatic check_fault_models();
+    if (sfa_fault_pkg::model_count != 32 || sfa_fault_pkg::models_found !== 32'hFFFF_FFFF)
+      fail($sformatf("%0d macro models with faults, found macros %h; expected all 32",
+                     sfa_fault_pkg::model_count, sfa_fault_pkg::models_found));
+  endtask
+
+  task automatic clear_faults();
+    sfa_fault_pkg::armed = 1'b0;
+    for (int i = 0; i < sfa_fault_pkg::FAULT_SLOTS; i++) sfa_fault_pkg::faults[i] = '0;
+    fault_slots_used = 0;
+  endtask
+
+  task automatic add_fault(input sfa_fault_pkg::fault_t fault);
+    if (fault_slots_used >= sfa_fault_pkg::FAULT_SLOTS) begin
+      fail("more planted faults than slots");
+      return;
+    end
+    sfa_fault_pkg::faults[fault_slots_used] = fault;
+    fault_slots_used++;
+  endtask
+
+  task automatic add_stuck(input int macro_index, input int word, input int bit_index, input logic value);
+    sfa_fault_pkg::fault_t fault;
+    fault = '0;
+    fault.kind = sfa_fault_pkg::FAULT_STUCK;
+    fault.macro_index = 5'(macro_index);
+    fault.word = 8'(word);
+    fault.bit_index = 7'(bit_index);
+    fault.value = value;
+    add_fault(fault);
+  endtask
+
+  task automatic add_coupling(input int macro_index, input int aggressor_word, input int aggressor_bit,
+                              input logic rising, input logic opposite, input int word, input int bit_index,
+                              input logic value);
+    sfa_fault_pkg::fault_t fault;
+    fault = '0;
+    fault.kind = sfa_fault_pkg::FAULT_COUPLING;
+    fault.macro_index = 5'(macro_index);
+    fault.aggressor_word = 8'(aggressor_word);
+    fault.aggressor_bit = 7'(aggressor_bit);
+    fault.rising = rising;
+    fault.opposite = opposite;
+    fault.word = 8'(word);
+    fault.bit_index = 7'(bit_index);
+    fault.value = value;
+    add_fault(fault);
+  endtask
+
+  // The macro models forget what they saw of the aggressors, so that a run
+  // starts as march_expect does.
+  task automatic arm_faults();
+    sfa_fault_pkg::generation++;
+    sfa_fault_pkg::armed = 1'b1;
+  endtask
+
+  // 0 is all zeros, or 0xAAAA... at even words and 0x5555... at odd ones; 1 is its complement
+  function automatic logic march_bit(input int background, input int word, input int bit_index, input logic one);
+    return (background == 1) ? (logic'((word + bit_index) % 2) ^ one) : one;
+  endfunction
+
+  // The planted faults through March C- in issue order: elements 0 w0, 1 up
+  // r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0 and 5 up r0, first on the
+  // solid background and then on the checkerboard. Cells without a fault
+  // read back what was written.
+  task automatic march_expect(output logic [31:0] diag, output logic [31:0] failed, output int failing_reads);
+    sfa_fault_pkg::fault_t fault;
+    logic victim [sfa_fault_pkg::FAULT_SLOTS];
+    logic [1:0] aggressor_old [sfa_fault_pkg::FAULT_SLOTS];
+    bit aggressor_known [sfa_fault_pkg::FAULT_SLOTS];
+    logic [1:0] written;
+    logic seen;
+    logic one;
+    int word;
+    int low_macro;
+    int low_bit;
+
+    diag = '0;
+    failed = '0;
+    failing_reads = 0;
+    for (int i = 0; i < sfa_fault_pkg::FAULT_SLOTS; i++) begin
+      victim[i] = 1'bx;
+      aggressor_old[i] = '0;
+      aggressor_known[i] = 1'b0;
+    end
+
+    for (int background = 0; background < 2; background++)
+      for (int element = 0; element < 6; element++)
+        for (int step = 0; step < 256; step++) begin
+          word = (element == 3 || element == 4) ? 255 - step : step;
+
+          // read: lowest macro, then its lowest bit
+          if (element > 0) begin
+            one = element == 2 || element == 4;
+            low_macro = 32;
+            low_bit = 128;
+            for (int i = 0; i < sfa_fault_pkg::FAULT_SLOTS; i++) begin
+              fault = sfa_fault_pkg::faults[i];
+              if (fault.kind != sfa_fault_pkg::FAULT_NONE && int'(fault.word) == word) begin
+                seen = (fault.kind == sfa_fault_pkg::FAULT_STUCK) ? fault.value : victim[i];
+                if (seen !== march_bit(background, word, int'(fault.bit_index), one)) begin
+                  failed[fault.macro_index] = 1'b1;
+                  if (int'(fault.macro_index) < low_macro ||
+                      (int'(fault.macro_index) == low_macro && int'(fault.bit_index) < low_bit)) begin
+                    low_macro = int'(fault.macro_index);
+                    low_bit = int'(fault.bit_index);
+                  end
+                end
+              end
+            end
+            if (low_macro < 32) begin
+              failing_reads++;
+              if (!diag[31])
+                diag = {1'b1, 3'b000, 1'(background), 3'(element), 3'b000, 5'(low_macro), 1'b0, 7'(low_bit),
+                        8'(word)};
+            end
+          end
+
+          // write, then the coupling it causes
+          if (element < 5) begin
+            one = element == 1 || element == 3;
+            for (int i = 0; i < sfa_fault_pkg::FAULT_SLOTS; i++) begin
+              fault = sfa_fault_pkg::faults[i];
+              if (fault.kind != sfa_fault_pkg::FAULT_NONE && int'(fault.word) == word)
+                victim[i] = march_bit(background, word, int'(fault.bit_index), one);
+            end
+            for (int i = 0; i < sfa_fault_pkg::FAULT_SLOTS; i++) begin
+              fault = sfa_fault_pkg::faults[i];
+              if (fault.kind == sfa_fault_pkg::FAULT_COUPLING && int'(fault.aggressor_word) == word) begin
+                written = {march_bit(background, word, int'(fault.aggressor_bit) + 1, one),
+                           march_bit(background, word, int'(fault.aggressor_bit), one)};
+                if (aggressor_known[i] && written[0] == fault.rising && aggressor_old[i][0] != fault.rising &&
+                    (!fault.opposite || (written[1] != fault.rising && aggressor_old[i][1] == fault.rising)))
+                  victim[i] = fault.value;
+                aggressor_old[i] = written;
+                aggressor_known[i] = 1'b1;
+              end
+            end
+          end
+        end
+  endtask
+
+  function automatic string diag_text(input logic [31:0] diag);
+    return $sformatf("%h (valid %b, element %0d, background %0d, macro %0d, bit %0d, word %0d)", diag, diag[31],
+                     diag[26:24], diag[27], diag[20:16], diag[14:8], diag[7:0]);
+  endfunction
+
+  task automatic read_results(output logic [31:0] diag, output logic [31:0] status, output logic [31:0] failed,
+                              input bit release_reset = 1'b0, input bit release_core = 1'b0);
+    ahb_acquire();
+    set_transfer(0, ADDR_BIST_DIAG, 1'b0);
+    set_transfer(1, ADDR_BIST_STATUS, 1'b0);
+    set_transfer(2, ADDR_BIST_FAIL, 1'b0);
+    ahb_sequence(3, 1'b0, release_reset, release_core);
+    diag = sequence_rdata[0];
+    status = sequence_rdata[1];
+    failed = sequence_rdata[2];
+    ahb_release();
+  endtask
+
+  task automatic check_cleared(input string what, input logic [31:0] diag, input logic [31:0] status,
+                               input logic [31:0] failed, input logic [31:0] status_mask = 32'hFFFF_FFFF,
+                               input logic [31:0] status_value = 32'h0);
+    check_register(ADDR_BIST_DIAG, 32'h0, diag, what);
+    check_register(ADDR_BIST_STATUS, status_value & status_mask, status & status_mask, what);
+    check_register(ADDR_BIST_FAIL, 32'h0, failed, what);
+  endtask
+
+  // the start, then BIST_DIAG, BIST_STATUS and BIST_FAIL in the next transfers
+  task automatic start_bist(input string what, input logic [31:0] status_value, output int start_cycle);
+    logic [31:0] diag;
+    logic [31:0] status;
+    logic [31:0] failed;
+    start_cycle = core_cycle;
+    ahb_acquire();
+    set_transfer(0, ADDR_BIST_CTRL, 1'b1, 32'h1);
+    set_transfer(1, ADDR_BIST_DIAG, 1'b0);
+    set_transfer(2, ADDR_BIST_STATUS, 1'b0);
+    set_transfer(3, ADDR_BIST_FAIL, 1'b0);
+    ahb_sequence(4);
+    ahb_release();
+    check_cleared({"right after the start, ", what}, sequence_rdata[1], sequence_rdata[2], sequence_rdata[3],
+                  32'hFFFF_FFFF, status_value);
+  endtask
+
+  task automatic wait_bist_done(input string what, input int start_cycle, output logic [31:0] status);
+    status = '0;
+    while (core_cycle - start_cycle < BIST_LIMIT_CYCLES + 2000) begin
+      read_bist(status);
+      if (status[1]) break;
+    end
+    if (status[1] !== 1'b1) begin
+      fail($sformatf("BIST %s never finished: BIST_STATUS %h", what, status));
+      return;
+    end
+    $display("BIST %s: done read %0d core cycles after the start", what, sequence_last_edge_cycle - start_cycle);
+    if (sequence_last_edge_cycle - start_cycle >= BIST_LIMIT_CYCLES)
+      fail($sformatf("BIST %s took %0d core cycles", what, sequence_last_edge_cycle - start_cycle));
+  endtask
+
+  // One run with the planted faults, checked against the model. The element
+  // and background that the case was made for are checked on the model as
+  // well (-1: no failure), so that a case which misses its point stands out.
+  task automatic diag_run(input string what, input int element, input int background,
+                          input bit refuse_while_busy = 1'b0);
+    logic [31:0] want_diag;
+    logic [31:0] want_fail;
+    logic [31:0] diag;
+    logic [31:0] status;
+    logic [31:0] failed;
+    int failing_reads;
+    int start_cycle;
+
+    march_expect(want_diag, want_fail, failing_reads);
+    $display("BIST %s: the model gives BIST_FAIL %h, BIST_DIAG %s, %0d failing reads", what, want_fail,
+             diag_text(want_diag), failing_reads);
+    if (element < 0 ? want_diag != 32'h0 :
+        (!want_diag[31] || int'(want_diag[26:24]) != element || int'(want_diag[27]) != background))
+      fail($sformatf("BIST %s: the model's first failure is not in element %0d, background %0d", what, element,
+                     background));
+
+    arm_faults();
+    start_bist(what, 32'h1, start_cycle);
+    bist_window_first = start_cycle + 200;
+    bist_window_last = start_cycle + 5000;
+    if (refuse_while_busy) begin
+      start_and_read(status);
+      check_register(ADDR_BIST_STATUS, 32'h9, status, {"after a start while busy, ", what});
+    end
+    wait_bist_done(what, start_cycle, status);
+    bist_window_last = -1;
+
+    // a start refused while busy leaves refused set, which done need not clear
+    check_register(ADDR_BIST_STATUS, (want_fail == 0) ? 32'h6 : 32'h2,
+                   refuse_while_busy ? (status & 32'h7) : status, {"at done, ", what});
+    read_results(diag, status, failed);
+    check_register(ADDR_BIST_FAIL, want_fail, failed, {"after the run, ", what});
+    if (diag !== want_diag)
+      fail($sformatf("BIST %s: BIST_DIAG %s, expected %s", what, diag_text(diag), diag_text(want_diag)));
+    sfa_fault_pkg::armed = 1'b0;
+  endtask
+
+  // Every macro once the first failure, on a read that expects all ones
+  // (value 0) or all zeros (value 1). The words differ, for WORD. Half the
+  // macros fail at bit 127, so that a compare bit below it that misreads
+  // shows in BIT. The other half fail at a bit of their own below 127, since
+  // 127 is also what the lowest-bit tree gives when nothing fails, and a bit
+  // register that is reloaded after the failure would go unseen there. The
+  // two sweeps swap the halves.
+  task automatic sweep_macros(input logic value);
+    int word;
+    int bit_index;
+    for (int m = 0; m < 32; m++) begin
+      word = (37 * m + 5) % 256;
+      bit_index = (m % 2 == int'(value)) ? 127 : (9 * m + 2) % 127;
+      clear_faults();
+      add_stuck(m, word, bit_index, value);
+      diag_run($sformatf("sweep, stuck-at-%b at macro %0d, word %0d, bit %0d", value, m, word, bit_index),
+               value ? 1 : 2, 0);
+    end
+  endtask
+
+  task automatic run_bist_diag();
+    int failing_reads;
+    logic [31:0] want_diag;
+    logic [31:0] want_fail;
+
+    check_fault_models();
+
+    clear_faults();
+    diag_run("clean", -1, 0);
+
+    // stuck-at cells
+    clear_faults();
+    add_stuck(13, 8'h5A, 77, 1'b0);
+    diag_run("stuck-at-0 at macro 13, word 0x5A, bit 77", 2, 0, 1'b1);
+    clear_faults();
+    add_stuck(0, 8'h00, 0, 1'b1);
+    diag_run("stuck-at-1 at macro 0, word 0, bit 0", 1, 0);
+
+    // lowest failing bit inside the tree, every bit below it passing
+    clear_faults();
+    add_stuck(23, 8'h41, 83, 1'b1);
+    diag_run("stuck-at-1 at macro 23, word 0x41, bit 83", 1, 0);
+
+    // Macros 9 and 22 fail on the same read, with 22 holding the lowest
+    // failing bit; macro 2 fails on a later read at a lower word.
+    clear_faults();
+    add_stuck(22, 8'hC3, 6, 1'b1);
+    add_stuck(9, 8'hC3, 101, 1'b1);
+    add_stuck(9, 8'hC3, 70, 1'b1);
+    add_stuck(2, 8'h10, 127, 1'b0);
+    diag_run("macros 9 and 22 on one read, macro 2 later", 1, 0);
+
+    // coupling faults that only a later element sees
+    clear_faults();
+    add_coupling(17, 8'hB0, 33, 1'b1, 1'b0, 8'h31, 90, 1'b1);
+    diag_run("word 0xB0 rising sets word 0x31 of macro 17", 3, 0);
+    clear_faults();
+    add_coupling(4, 8'h20, 3, 1'b1, 1'b0, 8'hE7, 64, 1'b0);
+    diag_run("word 0x20 rising clears word 0xE7 of macro 4", 4, 0);
+    clear_faults();
+    add_coupling(26, 8'h07, 120, 1'b0, 1'b0, 8'h80, 0, 1'b1);
+    diag_run("word 0x07 falling sets word 0x80 of macro 26", 5, 0);
+
+    // Element 5 reads back to back: macro 26 fails at word 0x80, then again
+    // at 0x81 with a lower bit, together with the lower macro 3.
+    clear_faults();
+    add_coupling(26, 8'h07, 120, 1'b0, 1'b0, 8'h80, 100, 1'b1);
+    add_coupling(26, 8'h07, 120, 1'b0, 1'b0, 8'h81, 3, 1'b1);
+    add_coupling(3, 8'h07, 120, 1'b0, 1'b0, 8'h81, 0, 1'b1);
+    diag_run("word 0x07 falling sets words 0x80 and 0x81 of macro 26 and 0x81 of macro 3", 5, 0);
+
+    // coupling faults that only the checkerboard sees
+    clear_faults();
+    add_coupling(11, 8'h44, 18, 1'b0, 1'b1, 8'h45, 50, 1'b1);
+    diag_run("checkerboard write to word 0x44 sets word 0x45 of macro 11", 2, 1);
+
+    // seen only by the last read of the run: word 255 of element 5, checkerboard
+    clear_faults();
+    add_coupling(31, 8'h12, 40, 1'b0, 1'b1, 8'hFF, 126, 1'b0);
+    march_expect(want_diag, want_fail, failing_reads);
+    if (failing_reads != 1 || want_diag[7:0] != 8'hFF)
+      fail($sformatf("last-read case: the model gives %0d failing reads, the first %s", failing_reads,
+                     diag_text(want_diag)));
+    diag_run("checkerboard write to word 0x12 clears word 255 of macro 31", 5, 1);
+
+    sweep_macros(1'b0);
+  endtask
+
+  // core_rst_n falls, then STATUS and BIST_DIAG are read in turn from the
+  // next hclk cycle; once STATUS shows the core in reset, BIST_DIAG is 0.
+  task automatic core_reset_reads(input string what);
+    int in_reset = -1;
+    int cleared = -1;
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    ahb_acquire();
+    for (int i = 0; i < 16; i++) set_transfer(i, (i % 2 == 0) ? ADDR_STATUS : ADDR_BIST_DIAG, 1'b0);
+    ahb_sequence(16);
+    ahb_release();
+    for (int i = 0; i < 16; i += 2) begin
+      if (in_reset < 0 && sequence_rdata[i][0] === 1'b1) in_reset = i;
+      if (cleared < 0 && sequence_rdata[i + 1] === 32'h0) cleared = i + 1;
+      if (in_reset >= 0 && sequence_rdata[i + 1] !== 32'h0)
+        fail($sformatf("BIST_DIAG %h in transfer %0d of the core reset %s, after STATUS showed the reset in transfer %0d",
+                       sequence_rdata[i + 1], i + 1, what, in_reset));
+    end
+    $display("core reset %s: STATUS[0] from transfer %0d, BIST_DIAG 0 from transfer %0d", what, in_reset, cleared);
+    if (in_reset < 0) fail($sformatf("STATUS never showed the core reset %s", what));
+  endtask
+
+  // hresetn low for four hclk cycles; the results read from the first cycle after
+  task automatic fabric_reset_reads(input string what);
+    logic [31:0] diag;
+    logic [31:0] status;
+    logic [31:0] failed;
+    ahb_acquire();
+    @(negedge hclk);
+    hresetn = 1'b0;
+    ahb_idle();
+    repeat (4) @(negedge hclk);
+    ahb_release();
+    read_results(diag, status, failed, 1'b1);
+    check_cleared({"in the first cycle after hresetn, ", what}, diag, status, failed);
+  endtask
+
+  task automatic wait_core_cycle(input int cycle);
+    while (core_cycle < cycle) @(negedge core_clk);
+  endtask
+
+  task automatic run_bist_reset();
+    logic [31:0] diag;
+    logic [31:0] status;
+    logic [31:0] failed;
+    int start_cycle;
+
+    check_fault_models();
+    load_case("workload");
+    play_until(first_pixel_index());
+
+    // A start that the core refuses clears the result before it. The rows
+    // are then dropped with a core reset, so that the core is idle again.
+    clear_faults();
+    add_stuck(5, 8'h21, 3, 1'b1);
+    diag_run("stuck-at-1 at macro 5, word 0x21, bit 3", 1, 0);
+    @(negedge core_clk);
+    start_output_check();
+    play_rows(8);
+    repeat (100) @(negedge core_clk);
+    start_bist("with rows held", 32'h1, start_cycle);
+    for (int poll = 0; poll < 200; poll++) begin
+      read_bist(status);
+      if (!status[0]) break;
+    end
+    read_results(diag, status, failed);
+    check_cleared("after a start that the core refused", diag, status, failed, 32'hFFFF_FFFF, 32'h8);
+    @(negedge core_clk);
+    out_mode = OUT_FORBIDDEN;
+    core_rst_n = 1'b0;
+    repeat (40) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    wait_configured();
+
+    // core reset after a finished run, a start while the core is in reset, and
+    // the results from the first cycle after core_rst_n rises
+    clear_faults();
+    add_stuck(28, 8'h9E, 111, 1'b0);
+    diag_run("stuck-at-0 at macro 28, word 0x9E, bit 111", 2, 0);
+    core_reset_reads("after a finished run");
+    read_results(diag, status, failed);
+    check_cleared("in core reset", diag, status, failed, 32'h7);
+    start_bist("while the core is in reset", 32'h8, start_cycle);
+    repeat (20) @(negedge core_clk);
+    read_results(diag, status, failed, 1'b0, 1'b1);
+    check_register(ADDR_BIST_DIAG, 32'h0, diag, "in the first cycle after core_rst_n rises");
+    check_register(ADDR_BIST_FAIL, 32'h0, failed, "in the first cycle after core_rst_n rises");
+    wait_configured();
+
+    // core reset in the middle of a run, after its first failure, then a new start
+    clear_faults();
+    add_coupling(19, 8'h33, 90, 1'b1, 1'b0, 8'hC8, 12, 1'b0);
+    arm_faults();
+    start_bist("before a core reset in the run", 32'h1, start_cycle);
+    wait_core_cycle(start_cycle + 3000);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (40) @(negedge core_clk);
+    read_results(diag, status, failed, 1'b0, 1'b1);
+    check_cleared("after a core reset in a run", diag, status, failed, 32'h7);
+    wait_core_cycle(start_cycle + 6500);
+    read_results(diag, status, failed);
+    check_cleared("after the end of a run cut by a core reset", diag, status, failed, 32'h7);
+    sfa_fault_pkg::armed = 1'b0;
+    wait_configured();
+    diag_run("word 0x33 rising clears word 0xC8 of macro 19, after a core reset", 4, 0);
+
+    // fabric reset in the middle of a run, after its first failure, then a new start
+    clear_faults();
+    add_coupling(7, 8'hF0, 100, 1'b1, 1'b0, 8'h31, 127, 1'b1);
+    arm_faults();
+    start_bist("before a fabric reset in the run", 32'h1, start_cycle);
+    wait_core_cycle(start_cycle + 2000);
+    fabric_reset_reads("in a run");
+    wait_core_cycle(start_cycle + 6500);
+    read_results(diag, status, failed);
+    check_cleared("after the end of a run cut by a fabric reset", diag, status, failed);
+    sfa_fault_pkg::armed = 1'b0;
+    diag_run("word 0xF0 rising sets word 0x31 of macro 7, after a fabric reset", 3, 0);
+
+    // fabric reset after a finished run
+    clear_faults();
+    add_stuck(31, 8'hFF, 127, 1'b1);
+    diag_run("stuck-at-1 at macro 31, word 255, bit 127", 1, 0);
+    fabric_reset_reads("after a finished run");
+
+    // Bit 0 of word 0x40 fails first. The bit register of macro 12 must then
+    // hold through the passing reads that follow, which would give 127.
+    clear_faults();
+    add_stuck(12, 8'h40, 0, 1'b0);
+    diag_run("stuck-at-0 at macro 12, word 0x40, bit 0", 2, 0);
+
+    // the other half of the sweep, here to share the time between the two runs
+    sweep_macros(1'b1);
+  endtask
+
   initial begin
     video_history[0] = '0;
     video_history[1] = '0;
@@ -1041,6 +1526,8 @@
       end
       "fabric_reset": run_fabric_reset();
       "bist": run_bist();
+      "bist_diag": run_bist_diag();
+      "bist_reset": run_bist_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
