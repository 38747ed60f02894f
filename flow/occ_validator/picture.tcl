# ============================================================================
# picture.tcl : image of the top from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Supply wires hide the cells, which need about 0.2 um a pixel to show.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
