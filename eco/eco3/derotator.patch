--- a/rtl/bonito_derotator.v
+++ b/rtl/bonito_derotator.v
@@ -75,6 +75,8 @@
     reg         collecting_q;
     reg         parity_q;
     reg         pass_active_q;
+    reg  [5:1]  valid_q;
+    wire        derot_active;
     reg         pass_bank_q;
     reg  [4:0]  pass_pulse_q;
     reg         slot_valid_q;
@@ -89,11 +91,14 @@
     wire        next_pulse   = pulse_ready && (pulse_index != 5'd0) && collecting_q && !cancel_match
                                && (pulse_frame == parity_q);
 
-    // The pass of the previous pulse still running here means pulse 0 is
-    // waiting for the reader, so the frame is dropped.
-    wire        drop         = next_pulse && pass_active_q;
-    wire        pass_start   = frame_start || (next_pulse && !pass_active_q);
-    wire        frame_commit = next_pulse && !pass_active_q && (pulse_index == 5'd31);
+    // A pass stays busy until the last profile it issued is written, since
+    // the corner turn takes the pulse of each write from the running pass.
+    // The previous pass still busy here means pulse 0 is not yet fully
+    // written, so the frame is dropped.
+    wire        pass_busy    = pass_active_q || derot_active;
+    wire        drop         = next_pulse && pass_busy;
+    wire        pass_start   = frame_start || (next_pulse && !pass_busy);
+    wire        frame_commit = next_pulse && !pass_busy && (pulse_index == 5'd31);
 
     // pulse 0 may overwrite gate g once the reader has finished it
     wire        last_slot    = (hyp_q == 2'd3) && (block_q == 3'd7);
@@ -170,7 +175,6 @@
     // block sum is read once for each hypothesis. psum_data of a slot
     // arrives two cycles after it, the products one cycle later, and the
     // profile sum one cycle after that.
-    reg  [5:1]  valid_q;
     reg  [1:0]  hyp_pipe_q   [1:5];
     reg  [5:0]  gate_pipe_q  [1:5];
     reg  [2:0]  block_pipe_q [1:2];
@@ -184,7 +188,7 @@
             valid_q <= {valid_q[4:1], slot_valid_q};
     end
 
-    wire        derot_active = slot_valid_q || (valid_q != 5'd0);
+    assign derot_active = slot_valid_q || (valid_q != 5'd0);
     wire        derot_clk;
 
     bonito_clock_gate u_gate (
