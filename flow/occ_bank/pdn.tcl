# ============================================================================
# pdn.tcl : bank power grid, M1 to M6
# ============================================================================

# ---- Supplies --------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Core grid -------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6 at 5.4 um. The M6 straps are the
# bank's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---- Memories --------------------------------------------------------------
# Their supply pins are M4 rails across the whole macro. The core grid's M5
# straps cross them, and these grids put the vias in.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256} \
  -orient {R0 MY MX R180} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}
