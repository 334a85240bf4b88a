--- a/tb/bonito_tb.sv
+++ b/tb/bonito_tb.sv
@@ -38,17 +38,19 @@
     localparam logic [7:0] ADDR_INPUT       = 8'h09;
     localparam logic [7:0] ADDR_PHASOR      = 8'h20;
 
-    // ECO 1 makes stepping 2 of the 40-gate block, whose ID revision
-    // field reads 0x02. The other gate counts stay at stepping 1.
-    localparam int          STEPPING        = (BUILD_GATES == 40) ? 2 : 1;
+    // ECO 1 makes stepping 2 of the 40-gate block, and ECO 2 stepping 3,
+    // whose ID revision field reads 0x03 and whose SCALE has BIN_SHIFT in
+    // bit 16. The other gate counts stay at stepping 1.
+    localparam int          STEPPING        = (BUILD_GATES == 40) ? 3 : 1;
     localparam logic [23:0] ID_UPPER        = {16'h5244, 8'(STEPPING)};
-    localparam logic [31:0] ID_STEPPING_2   = 32'h5244_0228;
+    localparam logic [31:0] ID_STEPPING_3   = 32'h5244_0328;
     localparam logic [31:0] SCALE_RESET     = 32'h0000_1F05;
     localparam logic [31:0] PHASOR_RESET    = 32'h07FF_0000;
     localparam logic [31:0] RANGE_MASK      = 32'h0000_0FFF;
-    localparam logic [31:0] SCALE_MASK      = 32'h0000_1F0F;
+    localparam logic [31:0] SCALE_MASK      = (STEPPING == 3) ? 32'h0001_1F0F : 32'h0000_1F0F;
     localparam logic [31:0] PHASOR_MASK     = 32'h0FFF_0FFF;
     localparam logic [31:0] IQ_SWAP         = 32'h0000_0001;
+    localparam logic [31:0] BIN_SHIFT       = 32'h0001_0000;
 
     localparam logic [31:0] FLAG_OVERRUN    = 32'h1;
     localparam logic [31:0] FLAG_SYNC       = 32'h2;
@@ -254,8 +256,10 @@
     localparam int CASE_MIXED    = 3;
     localparam int CASE_SWAPPED  = 4;
     localparam int CASE_IQ_SWAP  = 5;
-    localparam int CASES         = 6;
-    localparam int SLOTS         = 13;
+    localparam int CASE_SHIFTED  = 6;
+    localparam int CASE_BOTH     = 7;
+    localparam int CASES         = 8;
+    localparam int SLOTS         = 19;
 
     logic [23:0] sample_store [0:SLOTS*PAIRS-1];
     logic [31:0] map_store    [0:SLOTS*MAX_BEATS-1];
@@ -276,21 +280,27 @@
             CASE_SATURATE: return "saturate";
             CASE_SWAPPED:  return "eco1/targets_swapped";
             CASE_IQ_SWAP:  return "eco1/targets_iq_swap";
+            CASE_SHIFTED:  return "eco2/targets_bin_shift";
+            CASE_BOTH:     return "eco1/targets_swapped";
             default:       return "mixed";
         endcase
     endfunction
 
     // The exchanged samples must give the released targets maps, so those
-    // maps are read from the targets case itself.
+    // maps are read from the targets case itself. Read with IQ_SWAP and
+    // BIN_SHIFT both 1, they must give the maps of the BIN_SHIFT case.
     function automatic string map_case_name(input int case_index);
         if (case_index == CASE_SWAPPED)
             return case_name(CASE_TARGETS);
+        if (case_index == CASE_BOTH)
+            return case_name(CASE_SHIFTED);
         return case_name(case_index);
     endfunction
 
     function automatic int case_frames(input int case_index);
         case (case_index)
-            CASE_TARGETS, CASE_SWAPPED, CASE_IQ_SWAP: return 3;
+            CASE_TARGETS, CASE_SWAPPED, CASE_IQ_SWAP,
+            CASE_SHIFTED, CASE_BOTH:                  return 3;
             CASE_WRAP:                                return 2;
             default:                                  return 1;
         endcase
@@ -303,6 +313,8 @@
             CASE_SATURATE: return 5;
             CASE_SWAPPED:  return 7 + frame;
             CASE_IQ_SWAP:  return 10 + frame;
+            CASE_SHIFTED:  return 13 + frame;
+            CASE_BOTH:     return 16 + frame;
             default:       return 6;
         endcase
     endfunction
@@ -1257,7 +1269,7 @@
     function automatic logic [31:0] sweep_pattern(input int index, input bit second);
         case (index % SWEEP_REGISTERS)
             0:       return second ? 32'h0000_05A3 : 32'h0000_0A5C;
-            1:       return second ? 32'h0000_0A03 : 32'h0000_150A;
+            1:       return second ? 32'h0000_0A03 : 32'h0001_150A & SCALE_MASK;
             default: return second ? phasor_pattern(19) : ~phasor_pattern(19) & PHASOR_MASK;
         endcase
     endfunction
@@ -1755,7 +1767,7 @@
         start_block();
 
         group_begin("config writes while running");
-        reg_write_word(ADDR_SCALE, config_word(CASE_WRAP, 1));
+        reg_write_word(ADDR_SCALE, config_word(CASE_WRAP, 1) | BIN_SHIFT);
         reg_expect_masked(ADDR_SCALE, 32'hFFFF_FFFF, config_word(CASE_TARGETS, 1) & SCALE_MASK, "SCALE written while running");
         reg_expect(ADDR_FLAGS, FLAG_CONFIG, "FLAGS after SCALE write while running");
         clear_flags();
@@ -1778,7 +1790,7 @@
         stop_after_last_pair();
         for (int k = 0; k < 32; k++)
             reg_write_word(ADDR_PHASOR + k, config_word(CASE_WRAP, 2 + k));
-        reg_write_word(ADDR_SCALE, config_word(CASE_WRAP, 1));
+        reg_write_word(ADDR_SCALE, config_word(CASE_WRAP, 1) | BIN_SHIFT);
         reg_write_word(ADDR_RANGE_START, config_word(CASE_WRAP, 0));
         reg_read_word(ADDR_STATUS, data);
         if (data[0] !== 1'b0 || data[4] !== 1'b1)
@@ -2063,7 +2075,7 @@
     logic [31:0] pattern_list [0:3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
 
     function automatic bit mapped(input int address);
-        return address <= 8 || (STEPPING == 2 && address == ADDR_INPUT) || (address >= 32 && address < 64);
+        return address <= 8 || (STEPPING >= 2 && address == ADDR_INPUT) || (address >= 32 && address < 64);
     endfunction
 
     task automatic run_regs();
@@ -2180,9 +2192,9 @@
     // Run: IQ_SWAP on the data path
     // ======================================================================
 
-    task automatic need_stepping_2();
-        if (STEPPING != 2) begin
-            fail($sformatf("run %s needs stepping 2, the bench was built for %0d gates", test_name, BUILD_GATES));
+    task automatic need_stepping_3();
+        if (STEPPING != 3) begin
+            fail($sformatf("run %s needs stepping 3, the bench was built for %0d gates", test_name, BUILD_GATES));
             finish_run();
         end
     endtask
@@ -2197,10 +2209,12 @@
 
     task automatic run_iq_swap();
         int differing;
-        need_stepping_2();
+        need_stepping_3();
         load_case(CASE_TARGETS);
         load_case(CASE_SWAPPED);
         load_case(CASE_IQ_SWAP);
+        load_case(CASE_SHIFTED);
+        load_case(CASE_BOTH);
         configure(CASE_TARGETS);
 
         group_begin("IQ_SWAP set while idle");
@@ -2246,6 +2260,90 @@
             fail($sformatf("%0d frames checked, expected 3", frames_checked));
         expect_counts(32'h0, 3, 0);
         group_end();
+
+        // Stepping 3: SCALE.BIN_SHIFT on the map
+        group_begin("BIN_SHIFT case against targets");
+        check_shifted_case();
+        group_end();
+
+        group_begin("BIN_SHIFT set while idle");
+        reg_write_word(ADDR_CTRL, 32'h0);
+        wait_idle("before the BIN_SHIFT write");
+        reg_write_word(ADDR_SCALE, config_word(CASE_SHIFTED, 1));
+        reg_expect(ADDR_SCALE, (config_word(CASE_TARGETS, 1) & SCALE_MASK) | BIN_SHIFT, "SCALE after BIN_SHIFT = 1 while idle");
+        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after a SCALE write while idle");
+        start_block();
+        group_end();
+
+        group_begin("targets samples, BIN_SHIFT = 1");
+        ready_mode = READY_RANDOM;
+        queue_frame(slot_of(CASE_SHIFTED, 0), 1'b1, GAP_NONE, "targets/0 read with BIN_SHIFT = 1");
+        stop_after_last_pair();
+        drain(20000);
+        ready_mode = READY_HIGH;
+        wait_idle("after the shifted frame");
+        if (frames_checked != 4)
+            fail($sformatf("%0d frames checked, expected 4", frames_checked));
+        group_end();
+
+        group_begin("exchanged samples, both set");
+        reg_write_word(ADDR_INPUT, IQ_SWAP);
+        reg_expect(ADDR_INPUT, IQ_SWAP, "INPUT after IQ_SWAP = 1 with BIN_SHIFT = 1");
+        reg_expect(ADDR_SCALE, (config_word(CASE_TARGETS, 1) & SCALE_MASK) | BIN_SHIFT, "SCALE kept across a start and stop");
+        start_block();
+        queue_frame(slot_of(CASE_BOTH, 1), 1'b1, GAP_NONE, "targets_swapped/1 read with IQ_SWAP = 1 and BIN_SHIFT = 1");
+        stop_after_last_pair();
+        drain(20000);
+        wait_idle("after the frame with both set");
+        if (frames_checked != 5)
+            fail($sformatf("%0d frames checked, expected 5", frames_checked));
+        group_end();
+
+        group_begin("BIN_SHIFT cleared while idle");
+        reg_write_word(ADDR_SCALE, config_word(CASE_TARGETS, 1));
+        reg_write_word(ADDR_INPUT, 32'h0);
+        reg_expect(ADDR_SCALE, config_word(CASE_TARGETS, 1) & SCALE_MASK, "SCALE after BIN_SHIFT = 0 while idle");
+        reg_expect(ADDR_INPUT, 32'h0, "INPUT after IQ_SWAP = 0");
+        start_block();
+        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2 after BIN_SHIFT cleared");
+        queue_idle(100);
+        wait_stream();
+        drain(20000);
+        if (frames_checked != 6)
+            fail($sformatf("%0d frames checked, expected 6", frames_checked));
+        expect_counts(32'h0, 6, 0);
+        group_end();
+    endtask
+
+    // The BIN_SHIFT case must hold the targets configuration with bit 16
+    // of SCALE set, and maps in which the value of gate g and bin m of the
+    // targets map stands at bin (m + 16) mod 32. Each of its maps must also
+    // differ from the targets map at the same bin in at least half of the
+    // values, so that a beat whose bin is not shifted cannot pass.
+    task automatic check_shifted_case();
+        int wrong;
+        int differing;
+        for (int line = 0; line < CONFIG_WORDS; line++)
+            if (config_word(CASE_SHIFTED, line) !== (config_word(CASE_TARGETS, line) | ((line == 1) ? BIN_SHIFT : 32'h0)))
+                fail($sformatf("BIN_SHIFT case configuration word %0d is %08h, targets %08h",
+                               line, config_word(CASE_SHIFTED, line), config_word(CASE_TARGETS, line)));
+        for (int frame = 0; frame < 3; frame++) begin
+            wrong = 0;
+            for (int g = 0; g < gates; g++)
+                for (int m = 0; m < 32; m++)
+                    if (map_store[slot_of(CASE_SHIFTED, frame) * MAX_BEATS + g * 32 + (m + 16) % 32] !==
+                        map_store[slot_of(CASE_TARGETS, frame) * MAX_BEATS + g * 32 + m])
+                        wrong++;
+            differing = maps_differing(slot_of(CASE_SHIFTED, frame), slot_of(CASE_TARGETS, frame));
+            note($sformatf("targets_bin_shift/%0d: %0d values off the shifted targets map, %0d of %0d differ at the same bin",
+                           frame, wrong, differing, beats));
+            if (wrong != 0)
+                fail($sformatf("targets_bin_shift/%0d is not targets/%0d with bins shifted by 16 (%0d values)", frame, frame, wrong));
+            if (differing < beats / 2)
+                fail($sformatf("targets_bin_shift/%0d differs from targets/%0d in %0d values only", frame, frame, differing));
+            if (maps_differing(slot_of(CASE_BOTH, frame), slot_of(CASE_SHIFTED, frame)) != 0)
+                fail($sformatf("maps of the exchanged samples differ from targets_bin_shift/%0d", frame));
+        end
     endtask
 
     // ======================================================================
@@ -2259,13 +2357,24 @@
         clear_flags();
     endtask
 
+    // The write differs from the targets SCALE in every field, BIN_SHIFT
+    // included, and every field must read back as before.
+    localparam logic [31:0] SCALE_REFUSED = 32'h0001_0A03;
+
+    task automatic expect_scale_rejected(input string what);
+        reg_write_word(ADDR_SCALE, SCALE_REFUSED);
+        reg_expect(ADDR_SCALE, config_word(CASE_TARGETS, 1) & SCALE_MASK, {"SCALE written ", what});
+        reg_expect(ADDR_FLAGS, FLAG_CONFIG, {"FLAGS after a SCALE write ", what});
+        clear_flags();
+    endtask
+
     task automatic run_input_config();
         logic [31:0] data;
         int          open_tag;
-        need_stepping_2();
+        need_stepping_3();
 
         group_begin("INPUT reset value and field");
-        reg_expect(ADDR_ID, ID_STEPPING_2, "ID of stepping 2");
+        reg_expect(ADDR_ID, ID_STEPPING_3, "ID of stepping 3");
         reg_expect(ADDR_INPUT, 32'h0, "INPUT reset value");
         reg_write_word(ADDR_INPUT, 32'hFFFF_FFFF);
         reg_expect(ADDR_INPUT, IQ_SWAP, "INPUT after all-ones write");
@@ -2274,14 +2383,28 @@
         expect_reset_values("after INPUT writes");
         group_end();
 
+        group_begin("SCALE.BIN_SHIFT reset and field");
+        reg_write_word(ADDR_SCALE, 32'hFFFF_FFFF);
+        reg_expect(ADDR_SCALE, 32'h0001_1F0F, "SCALE after all-ones write");
+        reg_write_word(ADDR_SCALE, ~BIN_SHIFT);
+        reg_expect(ADDR_SCALE, 32'h0000_1F0F, "SCALE after all ones but BIN_SHIFT");
+        reg_write_word(ADDR_SCALE, BIN_SHIFT);
+        reg_expect(ADDR_SCALE, BIN_SHIFT, "SCALE after BIN_SHIFT alone");
+        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after SCALE writes while idle");
+        reg_write_word(ADDR_SCALE, SCALE_RESET);
+        expect_reset_values("after SCALE writes");
+        group_end();
+
         // A register reset leaves the core side alone, a core reset clears it
-        group_begin("INPUT across resets");
+        group_begin("INPUT and BIN_SHIFT across resets");
+        reg_write_word(ADDR_SCALE, SCALE_RESET | BIN_SHIFT);
         reg_write_word(ADDR_INPUT, IQ_SWAP);
         @(posedge clk_reg);
         #5.0;
         rst_reg_n = 1'b0;
         reg_reset_pulse(10);
         reg_expect_now(ADDR_INPUT, IQ_SWAP, "INPUT after a register reset");
+        reg_expect(ADDR_SCALE, SCALE_RESET | BIN_SHIFT, "SCALE after a register reset");
         @(posedge clk_reg);
         #4.0;
         rst_core_n = 1'b0;
@@ -2289,35 +2412,40 @@
         #6.1;
         rst_core_n = 1'b1;
         reg_expect_now(ADDR_INPUT, 32'h0, "INPUT after a core reset");
+        reg_expect(ADDR_SCALE, SCALE_RESET, "SCALE after a core reset");
         group_end();
 
         load_case(CASE_TARGETS);
         configure(CASE_TARGETS);
         start_block();
 
-        group_begin("INPUT write while waiting");
+        group_begin("INPUT, SCALE writes while waiting");
         expect_input_rejected("while waiting for a frame");
+        expect_scale_rejected("while waiting for a frame");
         group_end();
 
-        // The rejected write must leave IQ_SWAP at 0 for the open frame and
-        // the one after it, which both have to match the released maps.
-        group_begin("INPUT write while a frame is open");
+        // The rejected writes must leave IQ_SWAP and BIN_SHIFT at 0 for the
+        // open frame and the one after it, which both have to match the
+        // released maps.
+        group_begin("INPUT, SCALE writes in an open frame");
         open_tag = next_tag;
-        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0 with an INPUT write");
-        queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_NONE, "targets/1 after the INPUT write");
+        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0 with INPUT and SCALE writes");
+        queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_NONE, "targets/1 after the INPUT and SCALE writes");
         wait (stream_tag == open_tag && stream_pair >= 3 * PULSE_PAIRS);
         expect_input_rejected("while a frame is open");
+        expect_scale_rejected("while a frame is open");
         reg_read_word(ADDR_STATUS, data);
         if (data[4:0] !== 5'b11000 || data[12:8] < 5'd3)
-            fail($sformatf("STATUS %08h after the INPUT write, expected the frame still open", data));
+            fail($sformatf("STATUS %08h after the INPUT and SCALE writes, expected the frame still open", data));
         wait (frames_checked == 1);
         group_end();
 
         // The sink holds the next frame in the back end after the stop.
-        group_begin("INPUT write behind a stop");
+        group_begin("INPUT, SCALE writes behind a stop");
         ready_mode = READY_LOW;
         stop_after_last_pair();
         expect_input_rejected("with a frame held at the map");
+        expect_scale_rejected("with a frame held at the map");
         reg_read_word(ADDR_STATUS, data);
         if (data[0] !== 1'b0 || data[4] !== 1'b1)
             fail($sformatf("STATUS %08h with a frame held at the map, expected BACK_BUSY and not IDLE", data));
@@ -2330,6 +2458,7 @@
 
         group_begin("frame after the rejected writes");
         reg_expect(ADDR_INPUT, 32'h0, "INPUT once idle");
+        reg_expect(ADDR_SCALE, config_word(CASE_TARGETS, 1) & SCALE_MASK, "SCALE once idle");
         start_block();
         queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2 after the INPUT writes");
         queue_idle(100);
--- a/tb/bonito_xcheck_tb.sv
+++ b/tb/bonito_xcheck_tb.sv
@@ -14,7 +14,7 @@
     localparam int BUILD_GATES = 40;
 `endif
 
-    localparam logic [31:0] ID_VALUE = {24'h52_4402, 8'(BUILD_GATES)};
+    localparam logic [31:0] ID_VALUE = {24'h52_4403, 8'(BUILD_GATES)};
 
     // ======================================================================
     // Ports
