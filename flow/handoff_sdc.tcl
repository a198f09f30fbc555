# The level's constraints in one sign-off mode, as sign-off reads them on the
# routed database, so that the port budgets are written against the clock pin
# that stands at the registers' mean arrival.
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc $::env(HANDOFF_OUT)
