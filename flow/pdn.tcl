# ==============================================================================
# pdn.tcl  Power grid of rails, straps and stripes
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The met5 stripes stand for the chip grid and carry the block pins. They run
# east-west because the SRAM rings have their vertical sides on met4, which is
# the only layer met5 can reach them from.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 3.20 -pitch 100.0 -offset 25.0

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM rings
# ------------------------------------------------------------------------------

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
