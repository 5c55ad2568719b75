# ==============================================================================
# image.tcl  Layout picture of a placed or routed DEF
# ==============================================================================

set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_def $::env(DEF_FILE)

# The supply stripes would cover everything else, so they are always hidden,
# and a placed design is shown without nets. Cells are drawn only when they
# span a few pixels, so the picture is rendered large and scaled down later.
if {[info exists ::env(SHOW_ROUTES)] && $::env(SHOW_ROUTES)} {
  set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
} else {
  set hidden [list -display_option {Nets/* false}]
}
save_image -width 5000 {*}$hidden $::env(IMAGE_FILE)
