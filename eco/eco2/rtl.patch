--- a/rtl/bonito.v
+++ b/rtl/bonito.v
@@ -104,6 +104,7 @@
     wire        clk_config;
     wire        config_enable;
     wire        iq_swap;
+    wire        bin_shift;
     wire        run;
     wire [11:0] range_start;
     wire [3:0]  derot_shift;
@@ -153,6 +154,7 @@
         .fft_mask          (fft_mask),
         .config_enable     (config_enable),
         .iq_swap           (iq_swap),
+        .bin_shift         (bin_shift),
         .code_write        (code_write),
         .code_address      (code_address),
         .code_data         (code_data),
@@ -363,6 +365,12 @@
     // Back end
     // ----------------------------------------------------------------------
 
+    // SCALE.BIN_SHIFT inverts bit 4 of each beat's bin on the port, so
+    // that zero Doppler is bin 16; the beat counter keeps its own bit.
+    wire [4:0] beat_bin;
+
+    assign map_bin = {beat_bin[4] ^ bin_shift, beat_bin[3:0]};
+
     bonito_back_end #(
         .GATES (GATES)
     ) u_back (
@@ -391,7 +399,7 @@
         .frame_done        (frame_done),
         .map_data          (map_data),
         .map_gate          (map_gate),
-        .map_bin           (map_bin),
+        .map_bin           (beat_bin),
         .map_valid         (map_valid),
         .map_ready         (map_ready)
     );
--- a/rtl/bonito_reg_file.v
+++ b/rtl/bonito_reg_file.v
@@ -25,6 +25,7 @@
     output wire [4:0]   fft_mask,
     output wire         config_enable,
     output wire         iq_swap,
+    output wire         bin_shift,
 
     // code loading
     output wire         code_write,
@@ -104,6 +105,7 @@
     reg [4:0]  fft_mask_q;
     reg [7:0]  code_address_q;
     reg        iq_swap_q;
+    reg        bin_shift_q;
     reg [3:0]  flags_q;
     reg [15:0] delivered_q;
     reg [15:0] dropped_q;
@@ -170,6 +172,7 @@
             fft_mask_q     <= 5'h1F;
             code_address_q <= 8'd0;
             iq_swap_q      <= 1'b0;
+            bin_shift_q    <= 1'b0;
         end else begin
             if (write_range) begin
                 range_start_q <= held_write_data[11:0];
@@ -177,6 +180,7 @@
             if (write_scale) begin
                 derot_shift_q <= held_write_data[3:0];
                 fft_mask_q    <= held_write_data[12:8];
+                bin_shift_q   <= held_write_data[16];
             end
             if (write_caddr) begin
                 code_address_q <= held_write_data[7:0];
@@ -194,6 +198,7 @@
     assign derot_shift = derot_shift_q;
     assign fft_mask    = fft_mask_q;
     assign iq_swap     = iq_swap_q;
+    assign bin_shift   = bin_shift_q;
 
     assign code_write   = write_cdata;
     assign code_address = code_address_q;
@@ -220,12 +225,12 @@
             read_value = {4'd0, phasor_read_data[23:12], 4'd0, phasor_read_data[11:0]};
         end else begin
             case (held_address)
-                ADDR_ID:          read_value = {16'h5244, 8'h02, GATE_COUNT};
+                ADDR_ID:          read_value = {16'h5244, 8'h03, GATE_COUNT};
                 ADDR_CTRL:        read_value = {31'd0, run_q};
                 ADDR_STATUS:      read_value = status;
                 ADDR_FLAGS:       read_value = {28'd0, flags_q};
                 ADDR_RANGE_START: read_value = {20'd0, range_start_q};
-                ADDR_SCALE:       read_value = {19'd0, fft_mask_q, 4'd0, derot_shift_q};
+                ADDR_SCALE:       read_value = {15'd0, bin_shift_q, 3'd0, fft_mask_q, 4'd0, derot_shift_q};
                 ADDR_CODE_ADDR:   read_value = {24'd0, code_address_q};
                 ADDR_FRAMES:      read_value = {dropped_q, delivered_q};
                 ADDR_INPUT:       read_value = {31'd0, iq_swap_q};
