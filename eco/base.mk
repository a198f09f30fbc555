# The release whose routed top a functional ECO changes. Empty builds the top
# from its own synthesis, as every release since 1.5 does: release 1.4.1's
# change on the spare cells of release 1.4 is part of the RTL since then. The
# scripts stay for a later change on a released base, which names its commit
# and the SHA-256 of its final DEFs here.
ECO_BASE ?=
ECO_BASE_TOP_DEF_SHA256 =
ECO_BASE_LANE_DEF_SHA256 =
