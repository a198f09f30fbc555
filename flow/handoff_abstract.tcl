read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ABSTRACT
file mkdir [file dirname $::env(HANDOFF_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# NETLISTS
# Filler cells hold no device, so both netlists leave them out. Every other
# cell stays, antenna diodes included, because LVS of the GDS needs them.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set fillers {}
dict for {name master} $masters {
  set signals 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {[$master getType] eq "CORE_SPACER" && $signals == 0} { lappend fillers $name }
}
puts "netlists leave out: [lsort $fillers]"

file mkdir [file dirname $::env(HANDOFF_NETLIST)]
write_verilog -remove_cells $fillers $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fillers $::env(HANDOFF_NETLIST_SUPPLY)
