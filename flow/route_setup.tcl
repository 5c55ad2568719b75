# ==============================================================================
# route_setup.tcl  Routing resources before global routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Capacity withheld from each layer for the detailed router. met1 loses most to
# the cell pins and rails, met4 to the supply straps.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal met1-met4 -clock met3-met4

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
