foreach lef $::env(EXTRACT_LEFS) { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# Extraction takes each cut's resistance from the database, and the LEF
# written from the layout tool's database holds the estimation values.
source [file join [file dirname [info script]] cut_resistance.tcl]
set_kit_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
