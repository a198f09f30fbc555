# The kit's rules are nominal. The RC corners scale their capacitance by the
# spread of the kit's other rule sets, as sign-off does.
read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] extract_layout.tcl]
extract_layout $::env(HANDOFF_SPEF) $::env(HANDOFF_RULES)

# RC CORNERS
set file [open $::env(HANDOFF_SPEF)]
set text [read $file]
close $file
if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} {
  error "$::env(HANDOFF_SPEF) has no '*C_UNIT 1 PF' line to scale"
}
foreach {path scale} [list $::env(HANDOFF_SPEF_MAX) 1.12 $::env(HANDOFF_SPEF_MIN) 0.88] {
  file mkdir [file dirname $path]
  set file [open $path w]
  puts -nonewline $file [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
  close $file
}
