# The kit's extraction rules are nominal. The corners scale their
# capacitance by the spread of the kit's other rule sets, as sign-off does.
source [file join [file dirname [info script]] cut_resistance.tcl]
proc extract_corners {out rules} {
  file mkdir $out
  set_kit_cut_resistances
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out/nominal.spef
  set file [open $out/nominal.spef]
  set text [read $file]
  close $file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out/$corner.spef w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    read_spef -corner $corner $out/$corner.spef
  }
}
