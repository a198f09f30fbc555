# The kit has no tap or end cells. Rows stop 10 um short of every macro, so
# that pins of the macros keep a routing margin.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
