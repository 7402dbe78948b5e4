# no rows under the macros or their halos
cut_rows -halo_width_x $::env(CPM_SRAM_HALO) -halo_width_y $::env(CPM_SRAM_HALO)
