set lef_list [open $::env(FLOW_RESULTS)/3_place.lefs]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list
read_def $::env(FLOW_RESULTS)/6_final.def

# Signal wiring over the cells, with the grid left out.
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(FLOW_REPORTS)/6_final.png
