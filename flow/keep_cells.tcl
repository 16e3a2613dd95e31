# SCAN OUTPUT BUFFERS
# The keep buffers on the scan outputs are the chains' fixed ends. Without
# dont_touch, buffer removal and dead logic removal would take them.
set keep_buffers [get_cells -quiet -hierarchical {*u_scan_out_*}]
if {[llength $keep_buffers] != $::env(SCAN_CHAINS)} {
  error "found [llength $keep_buffers] scan output buffers for $::env(SCAN_CHAINS) chains"
}
set_dont_touch $keep_buffers
