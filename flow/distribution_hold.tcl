# HOLD ON THE PLANNED TREES
# The planned distribution trees (flow/distribution.tcl) are shallow, so
# their pins may see a change sooner than the clock trees' latency allows:
# scan_en at the scan enable pins in shift mode, and a domain's reset at its
# registers' removal checks. Repair may not touch the trees, so this stage,
# once the clock trees stand, puts delay cells at each tree's root, one at a
# time, until the worst hold slack on its pins reaches the margin, as long as
# setup on them keeps its own margin. Every pin of a tree then gets the same
# delay, and the tree stays as planned. Sourced by flow/cts_repair.tcl with
# both modes loaded; the modes and their corners are given by the caller.
proc tree_pins {tag} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet "dist_${tag}_*"]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[string match dist_* [get_name [get_cells -of_objects $pin]]]} continue
    lappend pins $pin
  }
  return $pins
}

proc worst_slack {pins delay checks} {
  set worst ""
  foreach {mode corner} $checks {
    set_mode $mode
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  set_mode func
  return $worst
}

proc settle_tree_hold {hold_checks setup_checks hold_margin setup_margin} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set most 12
  foreach inst [$block getInsts] {
    if {![regexp {^dist_(.+)_p([01])_1_1$} [$inst getName] -> tag parity]} continue
    # Both parities of one net share a root net; the tree is taken once.
    if {$parity == 1 && [$block findInst "dist_${tag}_p0_1_1"] ne "NULL"} continue
    set pins [concat [tree_pins "${tag}_p0"] [tree_pins "${tag}_p1"]]
    set roots [lmap name [list "dist_${tag}_p0_1_1" "dist_${tag}_p1_1_1"] {
      set root [$block findInst $name]
      if {$root eq "NULL"} continue
      set root
    }]
    set root_net [[[lindex $roots 0] findITerm A] getNet]
    set hold [worst_slack $pins min $hold_checks]
    set setup [worst_slack $pins max $setup_checks]
    if {$hold eq ""} {
      puts [format "Distribution hold: %-28s %5d pins, no hold check" $tag [llength $pins]]
      continue
    }
    set first_hold $hold
    set added 0
    while {$hold < $hold_margin && $setup > $setup_margin && $added < $most} {
      incr added
      set cell [odb::dbInst_create $block $delay_master "dist_${tag}_delay_$added"]
      set net [odb::dbNet_create $block "dist_${tag}_delayed_$added"]
      $root_net setDoNotTouch 0
      [$cell findITerm A] connect $root_net
      [$cell findITerm X] connect $net
      foreach root $roots {
        $root setDoNotTouch 0
        set input [$root findITerm A]
        $input disconnect
        $input connect $net
        $root setDoNotTouch 1
      }
      $cell setLocation {*}[[lindex $roots 0] getLocation]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      $net setDoNotTouch 1
      $root_net setDoNotTouch 1
      set root_net $net
      estimate_parasitics -placement
      set hold [worst_slack $pins min $hold_checks]
      set setup [worst_slack $pins max $setup_checks]
    }
    puts [format "Distribution hold: %-28s %5d pins, hold %.3f ns, then %.3f with %d delay cells at the root, setup %.3f" \
      $tag [llength $pins] $first_hold $hold $added $setup]
  }
}
