# ==============================================================================
# eco_settings.tcl  Place-and-route tool settings of the ECO rounds
# ==============================================================================

# Setup repair of the rounds may size, buffer, clone and swap like pins, but
# never rebuild a cone of logic.
set ::eco_setup_args {-skip_remap}
