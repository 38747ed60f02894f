# ============================================================================
# picture.tcl : layout picture of the bank from its DEF
# ============================================================================

# PICTURE_DEF is the layout, PICTURE_PNG the picture. PICTURE_AREA, if set,
# zooms to {x0 y0 x1 y1} in um.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.05}]
save_image -resolution $resolution {*}$area $::env(PICTURE_PNG)
