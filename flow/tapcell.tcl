# The kit has no tap or end cap cells, so this step only clears the rows
# under each macro and its halo.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
