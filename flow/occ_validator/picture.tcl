# ============================================================================
# picture.tcl : image of the placed top
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(TOP_PLACED)

# Supply wires hide the cells, which need about 0.2 um a pixel to show.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(TOP_PICTURE)
