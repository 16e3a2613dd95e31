# The scan inputs' first flops miss by far in functional timing, and the
# router's repair otherwise goes by that worst end alone. This has it close
# every end that can be reached, and lets it spend area on the SDRAM output
# enables and the shift-mode scan enable, which area is cheap for here.
set_opt_config -close_reachable 1 -area_per_period 20

# The trunk nets of the planned distribution trees (flow/distribution.tcl)
# keep to Metal4 and Metal5, where the router allows it.
set distribution_trunks [get_nets -quiet dist_*_trunk_*]
if {[llength $distribution_trunks] > 0} {
  set_net_routing -layers Metal4-Metal5 $distribution_trunks
  puts "Distribution: [llength $distribution_trunks] trunk nets kept to Metal4 and Metal5"
}
