--- a/rtl/bonito.v
+++ b/rtl/bonito.v
@@ -103,6 +103,7 @@
 
     wire        clk_config;
     wire        config_enable;
+    wire        iq_swap;
     wire        run;
     wire [11:0] range_start;
     wire [3:0]  derot_shift;
@@ -151,6 +152,7 @@
         .derot_shift       (derot_shift),
         .fft_mask          (fft_mask),
         .config_enable     (config_enable),
+        .iq_swap           (iq_swap),
         .code_write        (code_write),
         .code_address      (code_address),
         .code_data         (code_data),
@@ -270,6 +272,7 @@
         .smp_valid        (smp_valid),
         .smp_pulse        (smp_pulse),
         .smp_frame        (smp_frame),
+        .iq_swap          (iq_swap),
         .pair_valid       (pair_valid),
         .pair_pulse       (pair_pulse),
         .pair_frame       (pair_frame),
--- a/rtl/bonito_broadcast.v
+++ b/rtl/bonito_broadcast.v
@@ -15,6 +15,9 @@
     input  wire                   smp_pulse,
     input  wire                   smp_frame,
 
+    // I and Q exchanged on the sample pins
+    input  wire                   iq_swap,
+
     // registered pair to the sequencer
     output wire                   pair_valid,
     output wire                   pair_pulse,
@@ -48,6 +51,9 @@
     // Pin registers
     // ----------------------------------------------------------------------
 
+    // The exchange swaps the two 6-bit lanes of each sample.
+    wire [23:0] pin_lanes = iq_swap ? {smp_data[17:12], smp_data[23:18], smp_data[5:0], smp_data[11:6]} : smp_data;
+
     reg [23:0] pin_data_q;
     reg        pin_valid_q;
     reg        pin_pulse_q;
@@ -64,7 +70,7 @@
             pin_pulse_q <= smp_pulse;
             pin_frame_q <= smp_frame;
             if (smp_valid) begin
-                pin_data_q <= smp_data;
+                pin_data_q <= pin_lanes;
             end
         end
     end
--- a/rtl/bonito_reg_file.v
+++ b/rtl/bonito_reg_file.v
@@ -24,6 +24,7 @@
     output wire [3:0]   derot_shift,
     output wire [4:0]   fft_mask,
     output wire         config_enable,
+    output wire         iq_swap,
 
     // code loading
     output wire         code_write,
@@ -60,6 +61,7 @@
     localparam [7:0] ADDR_CODE_ADDR   = 8'h06;
     localparam [7:0] ADDR_CODE_DATA   = 8'h07;
     localparam [7:0] ADDR_FRAMES      = 8'h08;
+    localparam [7:0] ADDR_INPUT       = 8'h09;
 
     localparam [7:0] GATE_COUNT = GATES;
 
@@ -101,6 +103,7 @@
     reg [3:0]  derot_shift_q;
     reg [4:0]  fft_mask_q;
     reg [7:0]  code_address_q;
+    reg        iq_swap_q;
     reg [3:0]  flags_q;
     reg [15:0] delivered_q;
     reg [15:0] dropped_q;
@@ -111,6 +114,7 @@
                         (held_address == ADDR_SCALE) |
                         (held_address == ADDR_CODE_ADDR) |
                         (held_address == ADDR_CODE_DATA) |
+                        (held_address == ADDR_INPUT) |
                         is_phasor;
 
     wire idle = ~run_q & seq_stopped & ~front_busy & ~back_busy;
@@ -124,6 +128,7 @@
     wire write_scale = config_write & (held_address == ADDR_SCALE);
     wire write_caddr = config_write & (held_address == ADDR_CODE_ADDR);
     wire write_cdata = config_write & (held_address == ADDR_CODE_DATA);
+    wire write_input = config_write & (held_address == ADDR_INPUT);
 
     // ----------------------------------------------------------------------
     // Control, flags and counters
@@ -156,7 +161,7 @@
     // Configuration
     // ----------------------------------------------------------------------
 
-    assign config_enable = write_range | write_scale | write_caddr | write_cdata;
+    assign config_enable = write_range | write_scale | write_caddr | write_cdata | write_input;
 
     always @(posedge clk_config or negedge rst_n) begin
         if (!rst_n) begin
@@ -164,6 +169,7 @@
             derot_shift_q  <= 4'd5;
             fft_mask_q     <= 5'h1F;
             code_address_q <= 8'd0;
+            iq_swap_q      <= 1'b0;
         end else begin
             if (write_range) begin
                 range_start_q <= held_write_data[11:0];
@@ -177,6 +183,9 @@
             end else if (write_cdata) begin
                 code_address_q <= code_address_q + 8'd1;
             end
+            if (write_input) begin
+                iq_swap_q <= held_write_data[0];
+            end
         end
     end
 
@@ -184,6 +193,7 @@
     assign range_start = range_start_q;
     assign derot_shift = derot_shift_q;
     assign fft_mask    = fft_mask_q;
+    assign iq_swap     = iq_swap_q;
 
     assign code_write   = write_cdata;
     assign code_address = code_address_q;
@@ -210,7 +220,7 @@
             read_value = {4'd0, phasor_read_data[23:12], 4'd0, phasor_read_data[11:0]};
         end else begin
             case (held_address)
-                ADDR_ID:          read_value = {16'h5244, 8'h01, GATE_COUNT};
+                ADDR_ID:          read_value = {16'h5244, 8'h02, GATE_COUNT};
                 ADDR_CTRL:        read_value = {31'd0, run_q};
                 ADDR_STATUS:      read_value = status;
                 ADDR_FLAGS:       read_value = {28'd0, flags_q};
@@ -218,6 +228,7 @@
                 ADDR_SCALE:       read_value = {19'd0, fft_mask_q, 4'd0, derot_shift_q};
                 ADDR_CODE_ADDR:   read_value = {24'd0, code_address_q};
                 ADDR_FRAMES:      read_value = {dropped_q, delivered_q};
+                ADDR_INPUT:       read_value = {31'd0, iq_swap_q};
                 default:          read_value = 32'd0;
             endcase
         end
