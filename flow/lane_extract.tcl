# The kit's rules, as sign-off reads them. The corners scale capacitance by
# the spread of the kit's other rule sets, as sign-off does.
read_db $::env(EXTRACT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source [file join [file dirname [info script]] cut_resistance.tcl]
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
