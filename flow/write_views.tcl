# One corner a session, because with several loaded the fast view would take
# the slow clock-to-output and hide hold misses at the top.
set corner $::env(VIEWS_CORNER)
set name $::env(VIEWS_DESIGN)
set out $::env(VIEWS_DIR)
file mkdir $out

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)

# The timing model would count a driving cell into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
read_sdc $::env(VIEWS_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
