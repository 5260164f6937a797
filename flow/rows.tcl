# IHP has no tap or end cap cells, so the rows are only cut around the macros.
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
