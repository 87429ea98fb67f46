# ============================================================================
# picture.tcl  Picture of the placed hub from its DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)


# Supply straps would hide the cells. A picture without signal wires shows
# the placement alone.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(PICTURE_CELLS_ONLY)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width 2000 {*}$options $::env(PICTURE_FILE)
