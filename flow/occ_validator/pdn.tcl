# ============================================================================
# pdn.tcl : M8/M9 mesh over strip rails and bank straps
# ============================================================================

# ---- Nets ------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Standard cells and mesh -----------------------------------------------
# M5 straps of 0.12 um left 3.5% of drop in the strip's cells (run T18), as
# each carries its rows' current up to 10 um to the next M8 strap of its
# net, so they are 0.504 um wide.
# Cell rows reach M8 through M5 straps alone, so that M4 and M6 stay free for
# the strip's east-west buses. The stacked vias from M5 to M8 are held to two
# rows of cuts for the same reason.
# M8 and M9 carry the eight banks' current to the bumps. With a strap of
# 1.6 um for each net every 20 um the static drop was 5.2% (run T13), so
# the straps are 2 um wide, the widest allowed, and M9 has one for each net
# every 10 um. M8 keeps its 20 um pitch, since each M8 strap brings a row of
# stacked vias down to M5 that M6 and M7 wires must pass around.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.504 -spacing 0.216 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 8.000 -pitch 20.00 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 3.000 -pitch 10.00 -offset 2.000

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
# V8 cuts at the generated pitch stand too close for sign-off, hence 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---- Banks -----------------------------------------------------------------
# Each bank brings its supply up on M6 straps. M7 straps over the bank join
# them to the M8 mesh. V6 and V7 cuts at the generated pitch stand closer
# than the deck allows, hence the wider cut pitch.
define_pdn_grid -name bank -macro -cells occ_bank -voltage_domains CORE -halo 0

add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 6.256 -pitch 13.60 -offset 3.400

add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078
