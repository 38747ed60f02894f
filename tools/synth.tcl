# ============================================================================
# synth.tcl : synthesis of one level with gatesyn
# ============================================================================

# Settings come from the environment, as tools/flow.mk and tools/flow_top.mk
# give them: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_THREADS,
# PLATFORM_DIR, and for a level with hardened blocks SYNTH_MACRO_LIBS and
# SYNTH_MACRO_LEFS.

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM

set_thread_count $::env(SYNTH_THREADS)

# ---- Libraries -------------------------------------------------------------
# Slow corner, LVT and RVT. The memories come last, because the first
# library sets the units (ps, fF).
foreach vt {L R} {
  read_liberty [list \
    $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz]
}
read_liberty [list $nldm/fakeregfile_128x64.lib $nldm/fakeram7_64x256.lib]

# Hardened blocks stay black boxes, timed by their own views (SYNTH_MACRO_LIBS,
# SYNTH_MACRO_LEFS). The RTL then leaves out their sources.
set macro_libs [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}]
set macro_lefs [expr {[info exists ::env(SYNTH_MACRO_LEFS)] ? $::env(SYNTH_MACRO_LEFS) : {}}]
if {[llength $macro_libs]} {
  read_liberty $macro_libs
}

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeregfile_128x64.lef \
  $platform/lef/fakeram7_64x256.lef \
  {*}$macro_lefs]
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, and the scan flops are put in after the
# floorplan, so neither may be chosen here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ---- Design ----------------------------------------------------------------
# SYNTH_PARAMETERS (name=value ..) is for trial builds only; the flow
# builds the RTL's own defaults.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $top -include rtl {*}$parameters {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity for the equivalence check, and
# equal or constant ones stay, as the RTL has them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules only group the cells for the per-module count; logic is
# still optimised across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates come from the RTL's wrapper and stay, also those that are
# always enabled.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ---- Build -----------------------------------------------------------------
file mkdir $out
synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt

write_netlist -flat -paths $out/$top.v
