# CONSTRAINTS MATCH THE NETLIST
# The constraints are read once more with the messages captured, so that a
# pattern matching no object stops the flow instead of warning.
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::redirectStringEnd]
set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  puts [join $unmatched "\n"]
  error "[llength $unmatched] constraints match nothing in the netlist"
}

# EVERY ENDPOINT CONSTRAINED
# Two kinds of endpoint have no check by nature and are let pass: ports on
# analog pads (the PHY's serial and supply pads, whose pins are all inout) and
# ports on which a clock is defined (the forwarded SDRAM clock).
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set block [ord::get_db_block]
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::redirectStringEnd]
set unconstrained {}
foreach line [split $setup_messages "\n"] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} continue
  set bterm [$block findBTerm $endpoint]
  if {$bterm ne "NULL"} {
    if {$endpoint in $clock_sources} continue
    set digital 0
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isPad]} {
        set digital 1
      }
      foreach pin [get_lib_pins -quiet */[$master getName]/*] {
        if {[get_property $pin direction] in {input output}} {
          set digital 1
        }
      }
    }
    if {!$digital} continue
  }
  lappend unconstrained $endpoint
}
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained "\n"]
  error "[llength $unconstrained] unconstrained timing endpoints"
}
puts "Constraints: every pattern matches and every endpoint is constrained"
