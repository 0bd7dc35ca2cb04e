--- a/tb/polcalock_tb.sv
+++ b/tb/polcalock_tb.sv
@@ -725,9 +725,9 @@
     check_read_back('{32'h0, 32'h1234, DAC_MID_SCALE, TARGET_RESET, KALMAN_RESET, 32'h0, AGC_GAIN_RESET, 32'h0, 32'h0},
                     '{32'hFFFF_FFDC, 32'h5A5A_C3A5, 32'hC3C3_2A5A, 32'hF0F0_D234, 32'hF3F5_EAF1,
                       32'hFFFF_FFFF, 32'hFFFF_F9A7, 32'hFFFF_FFAA, 32'hFFFF_FF9D},
-                    '{32'h1C, 32'hC3A5, 32'h2A5A, 32'h1234, 32'h1315_0A11, 32'h1, AGC_GAIN_RESET, 32'h2A, 32'h95},
+                    '{32'h1C, 32'hC3A5, 32'h2A5A, 32'h1234, 32'h1315_0A11, 32'h1, AGC_GAIN_RESET, 32'hAA, 32'h95},
                     "pattern");
-    check_read_back('{32'h1C, 32'hC3A5, 32'h2A5A, 32'h1234, 32'h1315_0A11, 32'h1, AGC_GAIN_RESET, 32'h2A, 32'h95},
+    check_read_back('{32'h1C, 32'hC3A5, 32'h2A5A, 32'h1234, 32'h1315_0A11, 32'h1, AGC_GAIN_RESET, 32'hAA, 32'h95},
                     '{32'h0, THRESHOLD_RESET, DAC_MID_SCALE, TARGET_RESET, KALMAN_RESET, 32'h0, AGC_GAIN_RESET,
                       32'h0, 32'h0},
                     '{32'h0, THRESHOLD_RESET, DAC_MID_SCALE, TARGET_RESET, KALMAN_RESET, 32'h0, AGC_GAIN_RESET,
@@ -1964,11 +1964,22 @@
   // Runs of later releases
   // ========================================================================
   // The bench patch of each later release replaces these two.
+  `include "lock_change_tests.svh"
+
   function automatic int release_limit(input string name);
-    return 0;
+    case (name)
+      "lock_change": return 21;
+      "lock_reset":  return 15;
+      default:       return 0;
+    endcase
   endfunction
 
   task automatic run_release_test(input string name, output bit known);
-    known = 1'b0;
+    known = 1'b1;
+    case (name)
+      "lock_change": test_lock_change();
+      "lock_reset":  test_lock_reset();
+      default:       known = 1'b0;
+    endcase
   endtask
 endmodule
--- a/tb/polcalock_tb_pkg.sv
+++ b/tb/polcalock_tb_pkg.sv
@@ -80,6 +80,7 @@
   localparam int IRQ_CELL_LOST     = 4;
   localparam int IRQ_BROKEN_FRAME  = 5;
   localparam int IRQ_BIST_REFUSED  = 6;
+  localparam int IRQ_LOCK_CHANGE   = 7;
 
   // BIST_CTRL fields
   localparam logic [31:0] BIST_ENABLE = 32'h1;
