# Rows around the SRAMs

# Cut the rows under each SRAM and its halo
cut_rows -halo_width_x $::env(BTF_SRAM_HALO) -halo_width_y $::env(BTF_SRAM_HALO)
