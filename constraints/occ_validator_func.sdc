# ============================================================================
# occ_validator_func.sdc : functional mode constraints of the top
# ============================================================================

set clk_period     1000
set reg_clk_period 5000

# ---- Clocks ----------------------------------------------------------------
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ---- Variation -------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- Test ports ------------------------------------------------------------
# Sign-off holds scan_en and test_mode low in this mode. The flow leaves them
# free, so that the shift paths are timed and repaired for hold as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ---- Drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside     [at_mean_arrival clk]
set reg_clk_outside [at_mean_arrival reg_clk]

# ---- Transport engine ------------------------------------------------------
set transport_in  [get_ports {treq_valid treq_data[*] trsp_ready}]
set transport_out [get_ports {treq_ready trsp_valid trsp_data[*]}]
set transport_max [expr {0.40 * $clk_period}]

set_input_delay  {*}$clk_outside -max $transport_max $transport_in
set_input_delay  {*}$clk_outside -min 0              $transport_in
set_output_delay {*}$clk_outside -max $transport_max $transport_out
set_output_delay {*}$clk_outside -min 0              $transport_out

# ---- Memory controller -----------------------------------------------------
set memory_in  [get_ports {mrd_valid mrd_data[*] mwr_ready mrq_ready}]
set memory_out [get_ports {mrd_ready mwr_valid mwr_data[*] mrq_valid mrq_addr[*] mrq_tag[*]}]
set memory_max [expr {0.50 * $clk_period}]

set_input_delay  {*}$clk_outside -max $memory_max $memory_in
set_input_delay  {*}$clk_outside -min 0           $memory_in
set_output_delay {*}$clk_outside -max $memory_max $memory_out
set_output_delay {*}$clk_outside -min 0           $memory_out

# ---- Register port ---------------------------------------------------------
set register_in  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$reg_clk_outside -max 2000 $register_in
set_input_delay  {*}$reg_clk_outside -min 0    $register_in
set_output_delay {*}$reg_clk_outside -max 2000 $register_out
set_output_delay {*}$reg_clk_outside -min 0    $register_out

# ---- Scan ------------------------------------------------------------------
# scan_en and test_mode are static in every mode and get no delay, so that
# their fanout is not timed through the reset bypass and the scan muxes.
# Chain 39 holds the reg_clk flops of the top alone, so its ports count from
# reg_clk. Every other chain shifts on clk, the banks' chains included.
set clk_chain_in  {}
set clk_chain_out {}
for {set bit 0} {$bit < 39} {incr bit} {
  lappend clk_chain_in  "scan_in\[$bit\]"
  lappend clk_chain_out "scan_out\[$bit\]"
}
set scan_in_ports      [get_ports $clk_chain_in]
set scan_out_ports     [get_ports $clk_chain_out]
set reg_scan_in_ports  [get_ports {scan_in[39]}]
set reg_scan_out_ports [get_ports {scan_out[39]}]
set scan_max           [expr {0.10 * $clk_period}]
set reg_scan_max       [expr {0.10 * $reg_clk_period}]

set_input_delay  {*}$clk_outside -max $scan_max $scan_in_ports
set_input_delay  {*}$clk_outside -min 0         $scan_in_ports
set_output_delay {*}$clk_outside -max $scan_max $scan_out_ports
set_output_delay {*}$clk_outside -min 0         $scan_out_ports

set_input_delay  {*}$reg_clk_outside -max $reg_scan_max $reg_scan_in_ports
set_input_delay  {*}$reg_clk_outside -min 0             $reg_scan_in_ports
set_output_delay {*}$reg_clk_outside -max $reg_scan_max $reg_scan_out_ports
set_output_delay {*}$reg_clk_outside -min 0             $reg_scan_out_ports

# Scan data moves only in shift, at 10,000 ps a cycle, so the paths of the
# clk chain ports get ten cycles for setup, with hold on the launching edge.
# Proof: scan_in reaches only the SI pins of the top's scan flops and the
# banks' scan_in pins, and an SI pin is captured only while scan_en is 1.
# scan_out is driven only by the last flop of a chain or a bank's scan_out,
# and no functional logic reads it. scan_en is 1 only in shift, where the
# tester clocks at 10,000 ps or slower (the shift constraints time these
# paths at that period), so no value launched or captured through these
# ports within a shorter time is ever used. Chain 39 meets one reg_clk
# period and needs no such exception.
set_multicycle_path 10 -setup -from $scan_in_ports
set_multicycle_path 9  -hold  -from $scan_in_ports
set_multicycle_path 10 -setup -to $scan_out_ports
set_multicycle_path 9  -hold  -to $scan_out_ports

# ---- Resets ----------------------------------------------------------------
# Both resets assert asynchronously and are released through synchronizers,
# whose asynchronous pins are the only register pins that they reach outside
# test mode. That wire is bounded to one period of the domain's clock, with
# no hold check. The bypass in test mode is bounded by the shift constraints.
set reset_pins [all_registers -async_pins]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to $reset_pins
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n] -to $reset_pins
set_false_path -hold -from [get_ports reg_rst_n]

# ---- Clock crossings -------------------------------------------------------
# clk and reg_clk are asynchronous. Request and acknowledge cross through
# two-flop synchronizers and the address and data are held while they do,
# so every crossing is bounded to one clk period (the shortest time to the
# first synchronizer stage). Hold across the crossing is not checked.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
