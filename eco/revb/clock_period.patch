--- a/constraints/occ_bank_func.sdc
+++ b/constraints/occ_bank_func.sdc
@@ -2,7 +2,7 @@
 # occ_bank_func.sdc : functional mode constraints of the bank
 # ============================================================================
 
-set clk_period 1000
+set clk_period 952
 
 # ---- Test ports ------------------------------------------------------------
 # Sign-off holds scan_en low in this mode. The flow leaves it free, so that
--- a/constraints/occ_validator_func.sdc
+++ b/constraints/occ_validator_func.sdc
@@ -2,7 +2,7 @@
 # occ_validator_func.sdc : functional mode constraints of the top
 # ============================================================================
 
-set clk_period     1000
+set clk_period     952
 set reg_clk_period 5000
 
 # ---- Clocks ----------------------------------------------------------------
