# ============================================================================
# occ_validator_shift.sdc : scan shift constraints of the top
# ============================================================================

set shift_period 10000

# ---- Clocks ----------------------------------------------------------------
create_clock -name clk     -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---- Variation -------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- Test ports ------------------------------------------------------------
# Shift: every chain shifts, and test_mode bypasses both reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---- Drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]
set outside_max     [expr {0.50 * $shift_period}]

# ---- Scan chains -----------------------------------------------------------
# Chain 39 shifts the top's reg_clk flops, every other chain clk flops.
set clk_chain_in  {}
set clk_chain_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend clk_chain_in  "scan_in\[$bit\]"
  lappend clk_chain_out "scan_out\[$bit\]"
}

set_input_delay  {*}$clk_outside -max $outside_max [get_ports $clk_chain_in]
set_input_delay  {*}$clk_outside -min 0            [get_ports $clk_chain_in]
set_output_delay {*}$clk_outside -max $outside_max [get_ports $clk_chain_out]
set_output_delay {*}$clk_outside -min 0            [get_ports $clk_chain_out]

set_input_delay  {*}$reg_clk_outside -max $outside_max [get_ports {scan_in[39]}]
set_input_delay  {*}$reg_clk_outside -min 0            [get_ports {scan_in[39]}]
set_output_delay {*}$reg_clk_outside -max $outside_max [get_ports {scan_out[39]}]
set_output_delay {*}$reg_clk_outside -min 0            [get_ports {scan_out[39]}]

# ---- Functional ports ------------------------------------------------------
set clk_in  [get_ports {treq_valid treq_data[*] trsp_ready mrd_valid mrd_data[*] mwr_ready mrq_ready}]
set clk_out [get_ports {treq_ready trsp_valid trsp_data[*] mrd_ready mwr_valid mwr_data[*] mrq_valid mrq_addr[*] mrq_tag[*]}]

set_input_delay  {*}$clk_outside -max $outside_max $clk_in
set_input_delay  {*}$clk_outside -min 0            $clk_in
set_output_delay {*}$clk_outside -max $outside_max $clk_out
set_output_delay {*}$clk_outside -min 0            $clk_out

set reg_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_clk_outside -max $outside_max $reg_in
set_input_delay  {*}$reg_clk_outside -min 0            $reg_in
set_output_delay {*}$reg_clk_outside -max $outside_max $reg_out
set_output_delay {*}$reg_clk_outside -min 0            $reg_out

# ---- Resets ----------------------------------------------------------------
# With the synchronizers bypassed, each reset port drives its reset tree
# directly. Assertion is asynchronous to the tester's clocks, so the tree is
# bounded to one shift period and not checked for hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# ---- Clock crossings -------------------------------------------------------
# The two domains stay asynchronous in shift, and no chain crosses between
# them. Functional crossings keep the bound of one period and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
