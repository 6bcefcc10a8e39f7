# Rows cut round the macros, with their halos as keep-outs for cells

set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
