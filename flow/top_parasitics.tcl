# The kit's rules are nominal, and the corners scale their capacitance by
# the spread of the kit's other rule sets, as sign-off does.
source [file join [file dirname [info script]] extract_layout.tcl]

proc extract_corners {out rules {corners {slow fast}}} {
  extract_layout $out/nominal.spef $rules

  # RC CORNERS
  set file [open $out/nominal.spef]
  set text [read $file]
  close $file
  if {[string first "\n*C_UNIT 1 PF\n" $text] < 0} { error "$out/nominal.spef has no '*C_UNIT 1 PF' line to scale" }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open $out/$corner.spef w]
    puts -nonewline $file [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $scale PF\n"] $text]
    close $file
  }
  read_corners $out $corners
}

proc read_corners {folder corners} {
  foreach corner $corners {
    read_spef -corner $corner $folder/$corner.spef
  }
}
