# The kit's rules, as sign-off reads them. The corners scale capacitance by
# the spread of the kit's other rule sets, as sign-off does.
read_db $::env(EXTRACT_ODB)
source [file join [file dirname [info script]] extract_layout.tcl]
extract_layout $::env(EXTRACT_SPEF) $::env(EXTRACT_RULES)
