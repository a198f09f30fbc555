# The release whose routed top the functional ECO changes: the release 1.4
# candidate on main. Empty builds the top from its own synthesis instead.
ECO_BASE ?= 9d4f91b594e6e1fd3bea1ebb84bcb402b53d6042
