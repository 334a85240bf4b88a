--- a/rtl/bonito_reg_file.v
+++ b/rtl/bonito_reg_file.v
@@ -225,7 +225,7 @@
             read_value = {4'd0, phasor_read_data[23:12], 4'd0, phasor_read_data[11:0]};
         end else begin
             case (held_address)
-                ADDR_ID:          read_value = {16'h5244, 8'h03, GATE_COUNT};
+                ADDR_ID:          read_value = {16'h5244, 8'h06, GATE_COUNT};
                 ADDR_CTRL:        read_value = {31'd0, run_q};
                 ADDR_STATUS:      read_value = status;
                 ADDR_FLAGS:       read_value = {28'd0, flags_q};
