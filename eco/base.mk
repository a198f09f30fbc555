# The release whose routed top the functional ECO changes. Empty builds the
# top from its own synthesis instead.
ECO_BASE ?=
