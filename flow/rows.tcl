# No row stays under a macro or within its halo, so the PHY keep-out holds
# no Metal1 rail either. Rails reach 0.22 um past the end of their row, so
# the halo is 1 um wider than the keep-out. The kit has no tap or end cap
# cells.
set halo [expr {$::env(PHY_KEEP_OUT) + 1.0}]
cut_rows -halo_width_x $halo -halo_width_y $halo
