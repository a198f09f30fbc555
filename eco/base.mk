# The release whose routed top the functional ECO changes: release 1.4.
# Empty builds the top from its own synthesis instead.
ECO_BASE ?= 57946a7967c7df9e2cc4e2fd450132f6e09f0701

# SHA-256 of the final DEFs of the release run (record Release 1.4), which
# the rebuilt base must match
ECO_BASE_TOP_DEF_SHA256 = 7b502d36e82e1fb9e931298f7c3b4ed7c75acdb7821e4707693686f7ddc9d51e
ECO_BASE_LANE_DEF_SHA256 = 024b972d86623e03f176445318c03e4738e750ce4f6ab6ee87758f6277c46fe6
