# No row stays under a macro or within its halo, so the PHY keep-out holds
# no Metal1 rail either. The kit has no tap or end cap cells.
cut_rows -halo_width_x $::env(PHY_KEEP_OUT) -halo_width_y $::env(PHY_KEEP_OUT)
