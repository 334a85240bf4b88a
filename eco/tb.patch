--- a/tb/bonito_tb.sv
+++ b/tb/bonito_tb.sv
@@ -35,14 +35,20 @@
     localparam logic [7:0] ADDR_CODE_ADDR   = 8'h06;
     localparam logic [7:0] ADDR_CODE_DATA   = 8'h07;
     localparam logic [7:0] ADDR_FRAMES      = 8'h08;
+    localparam logic [7:0] ADDR_INPUT       = 8'h09;
     localparam logic [7:0] ADDR_PHASOR      = 8'h20;
 
-    localparam logic [23:0] ID_UPPER        = 24'h52_4401;
+    // ECO 1 makes stepping 2 of the 40-gate block, whose ID revision
+    // field reads 0x02. The other gate counts stay at stepping 1.
+    localparam int          STEPPING        = (BUILD_GATES == 40) ? 2 : 1;
+    localparam logic [23:0] ID_UPPER        = {16'h5244, 8'(STEPPING)};
+    localparam logic [31:0] ID_STEPPING_2   = 32'h5244_0228;
     localparam logic [31:0] SCALE_RESET     = 32'h0000_1F05;
     localparam logic [31:0] PHASOR_RESET    = 32'h07FF_0000;
     localparam logic [31:0] RANGE_MASK      = 32'h0000_0FFF;
     localparam logic [31:0] SCALE_MASK      = 32'h0000_1F0F;
     localparam logic [31:0] PHASOR_MASK     = 32'h0FFF_0FFF;
+    localparam logic [31:0] IQ_SWAP         = 32'h0000_0001;
 
     localparam logic [31:0] FLAG_OVERRUN    = 32'h1;
     localparam logic [31:0] FLAG_SYNC       = 32'h2;
@@ -246,11 +252,14 @@
     localparam int CASE_WRAP     = 1;
     localparam int CASE_SATURATE = 2;
     localparam int CASE_MIXED    = 3;
-    localparam int SLOTS         = 7;
+    localparam int CASE_SWAPPED  = 4;
+    localparam int CASE_IQ_SWAP  = 5;
+    localparam int CASES         = 6;
+    localparam int SLOTS         = 13;
 
     logic [23:0] sample_store [0:SLOTS*PAIRS-1];
     logic [31:0] map_store    [0:SLOTS*MAX_BEATS-1];
-    logic [31:0] config_store [0:4*CONFIG_WORDS-1];
+    logic [31:0] config_store [0:CASES*CONFIG_WORDS-1];
 
     // Cases of the 40-gate block lie in tests/cases, those of other gate
     // counts in a folder of their own below it.
@@ -265,15 +274,25 @@
             CASE_TARGETS:  return "targets";
             CASE_WRAP:     return "wrap";
             CASE_SATURATE: return "saturate";
+            CASE_SWAPPED:  return "eco1/targets_swapped";
+            CASE_IQ_SWAP:  return "eco1/targets_iq_swap";
             default:       return "mixed";
         endcase
     endfunction
 
+    // The exchanged samples must give the released targets maps, so those
+    // maps are read from the targets case itself.
+    function automatic string map_case_name(input int case_index);
+        if (case_index == CASE_SWAPPED)
+            return case_name(CASE_TARGETS);
+        return case_name(case_index);
+    endfunction
+
     function automatic int case_frames(input int case_index);
         case (case_index)
-            CASE_TARGETS: return 3;
-            CASE_WRAP:    return 2;
-            default:      return 1;
+            CASE_TARGETS, CASE_SWAPPED, CASE_IQ_SWAP: return 3;
+            CASE_WRAP:                                return 2;
+            default:                                  return 1;
         endcase
     endfunction
 
@@ -282,6 +301,8 @@
             CASE_TARGETS:  return frame;
             CASE_WRAP:     return 3 + frame;
             CASE_SATURATE: return 5;
+            CASE_SWAPPED:  return 7 + frame;
+            CASE_IQ_SWAP:  return 10 + frame;
             default:       return 6;
         endcase
     endfunction
@@ -328,14 +349,16 @@
 
     task automatic load_case(input int case_index);
         string folder;
+        string map_folder;
         int    slot;
-        folder = {case_root(), case_name(case_index), "/"};
+        folder     = {case_root(), case_name(case_index), "/"};
+        map_folder = {case_root(), map_case_name(case_index), "/"};
         check_case_size({folder, "case.txt"});
         read_hex_file({folder, "config.hex"}, 0, case_index * CONFIG_WORDS, case_index * CONFIG_WORDS + CONFIG_WORDS - 1);
         for (int frame = 0; frame < case_frames(case_index); frame++) begin
             slot = slot_of(case_index, frame);
             read_hex_file($sformatf("%ssamples_%0d.hex", folder, frame), 1, slot * PAIRS, slot * PAIRS + PAIRS - 1);
-            read_hex_file($sformatf("%smap_%0d.hex", folder, frame), 2, slot * MAX_BEATS, slot * MAX_BEATS + beats - 1);
+            read_hex_file($sformatf("%smap_%0d.hex", map_folder, frame), 2, slot * MAX_BEATS, slot * MAX_BEATS + beats - 1);
         end
         note($sformatf("case %s loaded from %s, %0d frames", case_name(case_index), folder, case_frames(case_index)));
     endtask
@@ -1054,6 +1077,7 @@
         reg_expect(ADDR_CODE_ADDR, 32'h0, what);
         reg_expect(ADDR_CODE_DATA, 32'h0, what);
         reg_expect(ADDR_FRAMES, 32'h0, what);
+        reg_expect(ADDR_INPUT, 32'h0, what);
         for (int k = 0; k < 32; k++)
             reg_expect(ADDR_PHASOR + k, PHASOR_RESET, what);
     endtask
@@ -2039,7 +2063,7 @@
     logic [31:0] pattern_list [0:3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0000};
 
     function automatic bit mapped(input int address);
-        return address <= 8 || (address >= 32 && address < 64);
+        return address <= 8 || (STEPPING == 2 && address == ADDR_INPUT) || (address >= 32 && address < 64);
     endfunction
 
     task automatic run_regs();
@@ -2153,6 +2177,171 @@
     endtask
 
     // ======================================================================
+    // Run: IQ_SWAP on the data path
+    // ======================================================================
+
+    task automatic need_stepping_2();
+        if (STEPPING != 2) begin
+            fail($sformatf("run %s needs stepping 2, the bench was built for %0d gates", test_name, BUILD_GATES));
+            finish_run();
+        end
+    endtask
+
+    function automatic int maps_differing(input int slot_a, input int slot_b);
+        int count = 0;
+        for (int k = 0; k < beats; k++)
+            if (map_store[slot_a * MAX_BEATS + k] !== map_store[slot_b * MAX_BEATS + k])
+                count++;
+        return count;
+    endfunction
+
+    task automatic run_iq_swap();
+        int differing;
+        need_stepping_2();
+        load_case(CASE_TARGETS);
+        load_case(CASE_SWAPPED);
+        load_case(CASE_IQ_SWAP);
+        configure(CASE_TARGETS);
+
+        group_begin("IQ_SWAP set while idle");
+        reg_write_word(ADDR_INPUT, IQ_SWAP);
+        reg_expect(ADDR_INPUT, IQ_SWAP, "INPUT after IQ_SWAP = 1 while idle");
+        reg_expect(ADDR_FLAGS, 32'h0, "FLAGS after an INPUT write while idle");
+        start_block();
+        group_end();
+
+        group_begin("exchanged samples, IQ_SWAP = 1");
+        queue_frame(slot_of(CASE_SWAPPED, 0), 1'b1, GAP_NONE, "targets_swapped/0 against targets/0");
+        queue_idle(IDLE_CYCLES);
+        wait_stream();
+        drain(20000);
+        if (frames_checked != 1)
+            fail($sformatf("%0d frames checked, expected 1", frames_checked));
+        group_end();
+
+        // Every value of the swapped reading is checked, so the frame can
+        // pass only if it differs from the released map where the files do.
+        group_begin("released samples, IQ_SWAP = 1");
+        differing = maps_differing(slot_of(CASE_IQ_SWAP, 1), slot_of(CASE_TARGETS, 1));
+        note($sformatf("targets_iq_swap/1 differs from targets/1 in %0d of %0d values", differing, beats));
+        if (differing < beats / 2)
+            fail($sformatf("targets_iq_swap/1 differs from targets/1 in %0d values only", differing));
+        queue_frame(slot_of(CASE_IQ_SWAP, 1), 1'b1, GAP_NONE, "targets/1 read with IQ_SWAP = 1");
+        stop_after_last_pair();
+        drain(20000);
+        wait_idle("after the swapped frames");
+        if (frames_checked != 2)
+            fail($sformatf("%0d frames checked, expected 2", frames_checked));
+        group_end();
+
+        group_begin("IQ_SWAP cleared while idle");
+        reg_write_word(ADDR_INPUT, 32'h0);
+        reg_expect(ADDR_INPUT, 32'h0, "INPUT after IQ_SWAP = 0 while idle");
+        start_block();
+        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2 after IQ_SWAP cleared");
+        queue_idle(100);
+        wait_stream();
+        drain(20000);
+        if (frames_checked != 3)
+            fail($sformatf("%0d frames checked, expected 3", frames_checked));
+        expect_counts(32'h0, 3, 0);
+        group_end();
+    endtask
+
+    // ======================================================================
+    // Run: INPUT register
+    // ======================================================================
+
+    task automatic expect_input_rejected(input string what);
+        reg_write_word(ADDR_INPUT, IQ_SWAP);
+        reg_expect(ADDR_INPUT, 32'h0, {"INPUT written ", what});
+        reg_expect(ADDR_FLAGS, FLAG_CONFIG, {"FLAGS after an INPUT write ", what});
+        clear_flags();
+    endtask
+
+    task automatic run_input_config();
+        logic [31:0] data;
+        int          open_tag;
+        need_stepping_2();
+
+        group_begin("INPUT reset value and field");
+        reg_expect(ADDR_ID, ID_STEPPING_2, "ID of stepping 2");
+        reg_expect(ADDR_INPUT, 32'h0, "INPUT reset value");
+        reg_write_word(ADDR_INPUT, 32'hFFFF_FFFF);
+        reg_expect(ADDR_INPUT, IQ_SWAP, "INPUT after all-ones write");
+        reg_write_word(ADDR_INPUT, ~IQ_SWAP);
+        reg_expect(ADDR_INPUT, 32'h0, "INPUT after all ones but IQ_SWAP");
+        expect_reset_values("after INPUT writes");
+        group_end();
+
+        // A register reset leaves the core side alone, a core reset clears it
+        group_begin("INPUT across resets");
+        reg_write_word(ADDR_INPUT, IQ_SWAP);
+        @(posedge clk_reg);
+        #5.0;
+        rst_reg_n = 1'b0;
+        reg_reset_pulse(10);
+        reg_expect_now(ADDR_INPUT, IQ_SWAP, "INPUT after a register reset");
+        @(posedge clk_reg);
+        #4.0;
+        rst_core_n = 1'b0;
+        repeat (12) @(posedge clk_reg);
+        #6.1;
+        rst_core_n = 1'b1;
+        reg_expect_now(ADDR_INPUT, 32'h0, "INPUT after a core reset");
+        group_end();
+
+        load_case(CASE_TARGETS);
+        configure(CASE_TARGETS);
+        start_block();
+
+        group_begin("INPUT write while waiting");
+        expect_input_rejected("while waiting for a frame");
+        group_end();
+
+        // The rejected write must leave IQ_SWAP at 0 for the open frame and
+        // the one after it, which both have to match the released maps.
+        group_begin("INPUT write while a frame is open");
+        open_tag = next_tag;
+        queue_frame(slot_of(CASE_TARGETS, 0), 1'b1, GAP_NONE, "targets/0 with an INPUT write");
+        queue_frame(slot_of(CASE_TARGETS, 1), 1'b1, GAP_NONE, "targets/1 after the INPUT write");
+        wait (stream_tag == open_tag && stream_pair >= 3 * PULSE_PAIRS);
+        expect_input_rejected("while a frame is open");
+        reg_read_word(ADDR_STATUS, data);
+        if (data[4:0] !== 5'b11000 || data[12:8] < 5'd3)
+            fail($sformatf("STATUS %08h after the INPUT write, expected the frame still open", data));
+        wait (frames_checked == 1);
+        group_end();
+
+        // The sink holds the next frame in the back end after the stop.
+        group_begin("INPUT write behind a stop");
+        ready_mode = READY_LOW;
+        stop_after_last_pair();
+        expect_input_rejected("with a frame held at the map");
+        reg_read_word(ADDR_STATUS, data);
+        if (data[0] !== 1'b0 || data[4] !== 1'b1)
+            fail($sformatf("STATUS %08h with a frame held at the map, expected BACK_BUSY and not IDLE", data));
+        ready_mode = READY_HIGH;
+        drain(20000);
+        wait_idle("after the held frame");
+        if (frames_checked != 2)
+            fail($sformatf("%0d frames checked, expected 2", frames_checked));
+        group_end();
+
+        group_begin("frame after the rejected writes");
+        reg_expect(ADDR_INPUT, 32'h0, "INPUT once idle");
+        start_block();
+        queue_frame(slot_of(CASE_TARGETS, 2), 1'b1, GAP_NONE, "targets/2 after the INPUT writes");
+        queue_idle(100);
+        wait_stream();
+        drain(20000);
+        if (frames_checked != 3)
+            fail($sformatf("%0d frames checked, expected 3", frames_checked));
+        expect_counts(32'h0, 3, 0);
+        group_end();
+    endtask
+
+    // ======================================================================
     // Reset and run selection
     // ======================================================================
 
@@ -2198,7 +2387,7 @@
             fail($sformatf("ID gives %0d gates, the bench was built for %0d", gates, BUILD_GATES));
             finish_run();
         end
-        note($sformatf("GATES = %0d", gates));
+        note($sformatf("GATES = %0d, stepping %0d", gates, STEPPING));
         group_end();
 
         if (test_name == "workload")
@@ -2221,6 +2410,10 @@
             run_edges();
         else if (test_name == "regs")
             run_regs();
+        else if (test_name == "iq_swap")
+            run_iq_swap();
+        else if (test_name == "input_config")
+            run_input_config();
         else
             fail($sformatf("unknown test %s", test_name));
 
--- a/tb/bonito_xcheck_tb.sv
+++ b/tb/bonito_xcheck_tb.sv
@@ -14,7 +14,7 @@
     localparam int BUILD_GATES = 40;
 `endif
 
-    localparam logic [31:0] ID_VALUE = {24'h52_4401, 8'(BUILD_GATES)};
+    localparam logic [31:0] ID_VALUE = {24'h52_4402, 8'(BUILD_GATES)};
 
     // ======================================================================
     // Ports
