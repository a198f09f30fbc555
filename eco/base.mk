# The release whose routed top the functional ECO changes: the release 1.4
# candidate on main. Empty builds the top from its own synthesis instead.
ECO_BASE ?= 9d4f91b594e6e1fd3bea1ebb84bcb402b53d6042

# SHA-256 of the final DEFs of that commit's own build, which the rebuilt
# base must match
ECO_BASE_TOP_DEF_SHA256 = 6a63ed56bcec49c12ec4be8f9e80788efcd0286da09e8a57ae8fabfd8bb0f5ef
ECO_BASE_LANE_DEF_SHA256 = 7b5204559c58996ebe54b696a88502ddd3438aad3fa091bc8b1fb41df4506817
