# No row stays under a macro or within its halo. Around the PHY the rows stop
# where the grid's opening begins, a strap width beyond the keep-out, so that
# no Metal1 rail is left there without straps above it. The kit has no tap
# or end cap cells.
set halo [expr {$::env(PHY_KEEP_OUT) + $::env(PDN_STRAP_WIDTH)}]
cut_rows -halo_width_x $halo -halo_width_y $halo
