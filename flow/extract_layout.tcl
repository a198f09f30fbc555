# The layout tool's own extractor reads the kit's rules with about 5% more
# capacitance on short nets than sign-off's extractor, which took 0.087 ns
# from the worst setup path of the routed top. Extraction therefore runs in
# OpenROAD, as sign-off's does, on a DEF and LEF written from the design as
# it stands.
set ::layout_extractor [file join [file dirname [info script]] extract.tcl]

proc extract_layout {spef rules} {
  set out [file dirname $spef]
  file mkdir $out
  file delete {*}[glob -nocomplain $out/layout*.lef] $out/layout.def $spef
  write_def $out/layout.def
  write_lef $out/layout.lef

  # The technology comes first, in layout.lef, and each library follows in a
  # file of its own.
  set ::env(EXTRACT_LEFS) [lsort -dictionary [glob $out/layout*.lef]]
  set ::env(EXTRACT_DEF) $out/layout.def
  set ::env(EXTRACT_RULES) $rules
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -no_init -threads 1 -exit $::layout_extractor >& $out/extract.log
  if {![file exists $spef]} { error "extraction wrote no $spef (see $out/extract.log)" }
}
