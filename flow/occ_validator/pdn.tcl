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
# the strip's east-west buses.
# M8 and M9 carry the eight banks' current to the bumps. M9 has a 2 um
# strap, the widest allowed, for each net every 6 um, at the 1 um spacing
# that wide M9 needs; with one every 10 um the drop was 4.5% (run T19).
# In the strip, M8 has a strap for each net every 10 um. The spine's data
# registers draw up to 4 W/mm2 in a band across the strip, and with a strap
# every 20 um their current ran up to 10 um along M5 and through one via
# stack for each 216 um2: those cells fell 1.84% below VDD with every M8 and
# M9 crossing taken as a bump (run T20). On a copy of T20 with the straps
# doubled, sign-off's drop analysis read 1.08%. Each strap brings a row of
# stacked vias down to M5 that M6 and M7 wires pass around. The offset puts
# a VSS strap over the strip's lowest rows, whose repeaters drew their
# current 15 um along M5 from the next strap (T19).
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.504 -spacing 0.216 -pitch 10.80 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 3.000 -pitch 10.00 -offset 7.500
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch  6.00 -offset 3.000

# The stack from a rail to an M5 strap takes two columns of cuts. With cuts
# across the strap's width its M3 pad closed about 13 M3 tracks under each
# strap, and 20 of the 22 tracks of overflow in run T22 lay there. A cut
# pitch of 0.06 um gives these stacks names of their own: at the default
# pitch they took the names of the bank's own stacks, whose cells the GDS
# merge then drew over with the top's wider ones, and the bank's layout no
# longer matched its library (run V6).
# The stacks from M5 to M8 keep two rows of cuts. With one row, which frees
# an M6 track at each crossing, the strip's lowest rows dropped 11.1 mV
# (1.58%, run V7) against at most 5.6 mV before.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5} -max_columns 2 -cut_pitch {0.060 0.060}
add_pdn_connect -grid top -layers {M5 M8} -max_rows 2 -cut_pitch 0.078
# V8 cuts at the generated pitch stand too close for sign-off, hence 0.114 um.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---- Banks ---------------------------------------------------------------
# Each bank brings its supply up on M6 straps. M7 straps over the bank join
# them to M8. Sign-off takes a bank's current at the middle of each of its
# M6 straps, so a group of four M7 straps (VDD, VSS, VDD, VSS) stands over
# the bank's center line, where 69 mA a bank would otherwise run up to
# 4.4 um along a 0.288 um M6 strap to the nearest M7 strap (run T19).
# Signals are not routed on M8, so over the banks it carries a strap for
# each net every 6.08 um, which leaves 1.04 um to the strip's first strap.
# V6 and V7 cuts at the generated pitch stand closer than the deck allows,
# hence the wider cut pitch.
define_pdn_grid -name bank -macro -cells occ_bank -voltage_domains CORE -halo 0

add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 6.256 -pitch 13.60 -offset  3.400
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.200 -pitch  1.488 -offset 67.896 \
  -number_of_straps 2 -starts_with POWER
add_pdn_stripe -grid bank -layer M8 -width 2.000 -spacing 1.040 -pitch  6.08 -offset  1.380

add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M8 M9} -cut_pitch 0.114
