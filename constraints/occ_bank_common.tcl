# ============================================================================
# occ_bank_common.tcl : clock, variation and port budgets of the bank
# ============================================================================

# The mode file sets clk_period (ps) before sourcing this one.

# ---- Clock -----------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ---- Variation -------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they carry twice the derate.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late  -cell_delay 1.10 $memory_cells

# ---- Drivers and loads -----------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port is registered on both sides of the bank's edge. The outside
# share covers the top's register and up to 250 um of wire to a far bank.
set outside_max [expr {0.65 * $clk_period}]

# ---- Spine and decisions ---------------------------------------------------
set spine_in [get_ports {op_valid op_kind[*] op_batch[*] op_last op_mask[*]
                         op_stripe[*] op_line[*] op_addr[*] op_data[*]
                         dec_valid dec_commit dec_batch[*]}]

set_input_delay {*}$outside -max $outside_max $spine_in
set_input_delay {*}$outside -min 0            $spine_in

# ---- Votes, results and credits --------------------------------------------
set result_out [get_ports {vote_valid vote_batch[*] vote_mismatch vote_held
                           res_valid res_kind res_batch[*] res_line[*]
                           res_version[*] res_held res_wait res_ticket[*]
                           rel_valid cr_op cr_lock[*] cr_slot[*] clr_busy}]

set_output_delay {*}$outside -max $outside_max $result_out
set_output_delay {*}$outside -min 0            $result_out

# A south bank's results cross the bank above it on M7 to the strip, which
# holds the first cell that the top can place: about 130 um of wire, 32 fF
# as extracted in the top's run T12.
set_load 35 $result_out

# ---- Drain, north edge -----------------------------------------------------
set drain_in  [get_ports {drn_credit acc_valid acc_south}]
set drain_out [get_ports {drn_valid drn_data[*] drn_addr[*] drn_batch[*]
                          drn_south}]

set_input_delay  {*}$outside -max $outside_max $drain_in
set_input_delay  {*}$outside -min 0            $drain_in
set_output_delay {*}$outside -max $outside_max $drain_out
set_output_delay {*}$outside -min 0            $drain_out

# The drain outputs of a south bank feed the bank above across the channel,
# where the inputs allow a slew of only about 300 ps. At 4 fF they were
# driven too weakly for that in the top's run T13.
set_load 15 $drain_out

# ---- Drain from the bank below, south edge ---------------------------------
set south_in  [get_ports {sin_valid sin_data[*] sin_addr[*] sin_batch[*]}]
set south_out [get_ports {sin_credit sacc_valid}]

set_input_delay  {*}$outside -max $outside_max $south_in
set_input_delay  {*}$outside -min 0            $south_in
set_output_delay {*}$outside -max $outside_max $south_out
set_output_delay {*}$outside -min 0            $south_out

# ---- Reset and strapping ---------------------------------------------------
# rst_n comes from the top's reset pipeline and bank_id is tied at the top.
# Both enter a register at the edge like every other input.
set control_in [get_ports {rst_n bank_id[*]}]

set_input_delay {*}$outside -max $outside_max $control_in
set_input_delay {*}$outside -min 0            $control_in

# ---- Scan ------------------------------------------------------------------
set scan_in_ports  [get_ports {scan_en test_mode scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $outside_max $scan_in_ports
set_input_delay  {*}$outside -min 0            $scan_in_ports
set_output_delay {*}$outside -max $outside_max $scan_out_ports
set_output_delay {*}$outside -min 0            $scan_out_ports

# A south bank's chains leave it on the north edge and run to the strip.
set_load 35 $scan_out_ports
