# One corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
file mkdir $out

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)

# The timing model would count a driving cell into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# The top adds its own latency up to the lane's pin.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mc_lane_$corner $out/mc_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mc_lane.lef
}
