set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)

# HAND-OFF LAYOUT AND PARASITICS
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_def $::env(HANDOFF_DIR)/fsr_chip.def
read_spef $::env(HANDOFF_DIR)/fsr_chip_$corner.spef

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report

# A driver without parasitics counts as open only where its net has a load.
# The unused read ports of the SRAMs and the spare outputs of tie cells drive
# nets of one pin and no metal, which have nothing to annotate.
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
  set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
  set ports [get_ports -quiet -of_objects $net]
  if {$net ne "" && [llength $loads] + [llength $ports] == 0} {
    incr loadless
  } else {
    lappend open $name
  }
}
puts "Hand-off $corner: $loadless drivers of nets without loads, [llength $open] unannotated drivers with loads, $partial partly annotated"
if {[llength $open] > 0 || $partial > 0} {
  error "Hand-off $corner: nets with loads lack parasitics: [lrange $open 0 9]"
}
