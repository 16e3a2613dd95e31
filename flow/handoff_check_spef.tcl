set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)

# HAND-OFF NETLIST AND PARASITICS
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_DIR)/fsr_chip.v
link_design fsr_chip
read_spef $::env(HANDOFF_DIR)/fsr_chip_$corner.spef

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report

# A driver without parasitics counts as open only where its net has a load.
# The unused read ports of the SRAMs, the spare outputs of tie cells and the
# analog pads' padres pins, whose nets end on the PHY's supply pins, drive
# nets with nothing to annotate.
set section ""
set open {}
set loadless 0
set partial 0
foreach line [split $report \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {$section eq "partial"} {
    incr partial
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports $name]
  }
  set net [get_nets -of_objects $driver]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $driver && [get_property $pin direction] in {input inout}} {
      lappend loads $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port ne $driver && [get_property $port direction] in {output inout}} {
      lappend loads $port
    }
  }
  if {$net ne "" && [llength $loads] == 0} {
    incr loadless
  } else {
    lappend open $name
  }
}
puts "Hand-off $corner: $loadless drivers of nets without loads, [llength $open] unannotated drivers with loads, $partial partly annotated"
if {[llength $open] > 0 || $partial > 0} {
  error "Hand-off $corner: [llength $open] nets with loads lack parasitics (such as [lrange $open 0 4]) and $partial have them in part"
}
