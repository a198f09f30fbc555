# The release whose routed top a functional ECO changes. Empty builds the top
# from its own synthesis, as release 1.5 does: release 1.4.1's change on the
# spare cells of release 1.4 is part of the RTL since then. The scripts stay
# for the next change on release 1.5's base, which names its commit and the
# SHA-256 of its final DEFs here.
ECO_BASE ?=
ECO_BASE_TOP_DEF_SHA256 =
ECO_BASE_LANE_DEF_SHA256 =
