set lef_list [open $::env(FLOW_RESULTS)/3_place.lefs]
foreach lef [split [string trim [read $lef_list]] "\n"] {
  read_lef $lef
}
close $lef_list
read_def $::env(FLOW_RESULTS)/3_place.def

# Cells, macros and pads only, so that the placement shows through the grid.
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} $::env(FLOW_REPORTS)/3_place.png
