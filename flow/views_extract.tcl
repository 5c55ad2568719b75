# ==============================================================================
# views_extract.tcl  Hand-off parasitics at the RC corners
# ==============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The technology LEF gives the cuts no resistance. These are the contact
# resistances of the kit's Magic technology file, in ohms per cut, which the
# sign-off extraction uses too.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules

foreach rules $::env(RC_RULES) spef $::env(SPEF_FILES) {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}
