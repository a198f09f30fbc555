# The stock final stage drops the routing blockages from its DEF. Sign-off
# and the floorplan check read this one, which keeps the PLL keep-out's.
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
