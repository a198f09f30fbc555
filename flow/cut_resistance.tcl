# CUT RESISTANCE
# The platform's estimation settings leave every cut in the database at a
# small fraction of the kit's resistance, and extraction takes each cut's
# resistance from the database, so the kit's values are read from the
# technology LEF and set again before every extraction.
proc set_kit_cut_resistances {} {
  set path $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  set file [open $path]
  set layer ""
  set type ""
  set set_layers {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[string match #* $line]} continue
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> kind]} {
      set type $kind
    } elseif {$type eq "CUT" && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      lappend set_layers $layer $ohms
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
      set type ""
    }
  }
  close $file
  if {![llength $set_layers]} { error "cut resistance: none found in $path" }
  puts "cut resistance: $set_layers"
}
