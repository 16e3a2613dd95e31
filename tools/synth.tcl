lassign $argv out_dir slot_entries phy_lib sdc_file
set sources [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# LIBRARIES
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Replaces the first Liberty group from offset on that begins with head,
# braces and all.
proc replace_group {text head replacement {offset 0}} {
    set start [string first $head $text $offset]
    set depth 0
    for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        switch -- [string index $text $end] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} break }
        }
    }
    string replace $text $start $end $replacement
}

# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# ANALOG VIEWS
# The lanes and analog supplies run from inout ports through the analog pads
# to inout pins of the PHY, which leaves each such net with two drivers, no
# stages for the equivalence check and no reference at all. The analog pad's
# only arc, from its pad pin back to itself, also has tables that synthesis
# refuses to map. So synthesis and the equivalence check read the analog pad
# as a cell that drives the PHY, and the PHY's analog pins as inputs. The
# netlist is the same, since nothing digital passes these pins.
file mkdir $out_dir/views
set text [read_text $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set passive {cell (sg13g2_IOPadAnalog) {
    area : 14400;
    dont_use : true;
    pad_cell : true;
    pin (pad) { direction : input; is_pad : true; capacitance : 0; }
    pin (padres) { direction : output; }
  }}
set text [replace_group $text "cell (sg13g2_IOPadAnalog)" $passive]

# The data pads' pad pins are inout too, which again leaves the equivalence
# check without stages, so synthesis reads them as plain inputs. Synthesis
# then does not time the path from each data register through its pad, which
# is a register straight into the pad, and sign-off times it with the pads'
# own views.
foreach cell {sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA} {
    set offset [string first "cell ($cell)" $text]
    set text [replace_group $text "pin (pad)" "pin (pad) { direction : input; is_pad : true; }" $offset]
}
write_text $out_dir/views/sg13g2_io_slow.lib $text
read_liberty $out_dir/views/sg13g2_io_slow.lib

read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis also leaves out connections to supply pins and then fails its own
# check where the analog supply pads join the PHY, so the PHY's supply pins
# become plain pins too.
set text [read_text $phy_lib]
regsub -all {pg_pin \((\w+)\) \{[^\}]*\}} $text {pin (\1) { direction : input; }} text
regsub -all {direction : inout;} $text {direction : input;} text

# The constraints cut the clock arcs of the lock flags, which are asynchronous
# levels, and synthesis reads the flags without them to match.
foreach flag {RX0_LOCKED RX1_LOCKED RX2_LOCKED TX_LOCKED} {
    set text [replace_group $text "pin ($flag)" "pin ($flag) { direction : output; }"]
}
write_text $out_dir/views/sdi_phy_slow.lib $text
read_liberty $out_dir/views/sdi_phy_slow.lib

set sources [lmap source $sources {
    set text [read_text $source]
    if {![regexp {module\s+sdi_phy\M} $text]} {
        set source
    } else {
        regsub -all {\minout\M} $text input text
        write_text $out_dir/views/sdi_phy.sv $text
        set source $out_dir/views/sdi_phy.sv
    }
}]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads would otherwise serve as buffers. The rest is what the platform bars,
# less the scan clock gate that the RTL's clock gate wrappers hold.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SETTINGS
set_thread_count 4
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top fsr_chip -parameter SLOT_ENTRIES=$slot_entries -blackbox sdi_phy -ignore_assertions $sources
read_sdc $sdc_file

# The PHY's analog supplies keep their names from the RTL, since the sign-off
# configuration gives their feed points by net.
set_dont_touch [get_nets {phy_avdd_rx phy_avss_rx phy_avdd_tx phy_avss_tx}]

# The sign-off timer does not follow a path out of a bidirectional pad and
# back into the same pad, and the controller never captures read data while
# it drives the data pads, so synthesis leaves that loop out too.
set_false_path -through [get_pins u_pad_sdram_dq_*/c2p*] -through [get_pins u_pad_sdram_dq_*/p2c]

# Synthesis does not trace the forwarded SDRAM clock through its inverter and
# output pad, so it gets their delay at the slow corner as a source latency.
# Sign-off measures the real one.
set_clock_latency -source 5.0 [get_clocks clk_sdram]

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/fsr_chip.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# EQUIVALENCE VIEWS
# The equivalence check compares the pads at their pins. Their pad pins
# become inputs here, or the reference would see two drivers on every net
# between a port and its pad.
set text [read_text $out_dir/views/sg13g2_io_slow.lib]
regsub -all {\n\s*(function|three_state) :[^\n]*} $text {} text
regsub -all {(pin \(pad\) \{\s*direction : )"?inout"?;} $text {\1input;} text
write_text $out_dir/views/sg13g2_io_boxes.lib $text

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
file delete $out_dir/timing.txt
foreach clock [all_clocks] {
    report_checks -to $clock -path_count 3 >> $out_dir/timing.txt
}

# CELL COUNT
# Logic cells hold registers, clock gates and gates. Buffers that synthesis
# adds, tie cells, pads and macros are counted apart.
set counts [dict create logic 0 registers 0 clock_gates 0 synthesis_buffers 0 ties 0 pads 0 macros 0]
set types [dict create]
foreach cell [get_cells -hierarchical *] {
    set type [get_property $cell ref_name]
    set leaf [lindex [split [get_full_name $cell] /] end]
    if {[string match sg13g2_IOPad* $type]} {
        set kind pads
    } elseif {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[string match sg13g2_tie* $type]} {
        set kind ties
    } elseif {[get_property $cell is_buffer] && ![string match u_* $leaf]} {
        set kind synthesis_buffers
    } else {
        set kind logic
        dict incr types $type
        if {[string match sg13g2_*lgcp* $type]} {
            dict incr counts clock_gates
        } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $type]} {
            dict incr counts registers
        }
    }
    dict incr counts $kind
}
set report [open $out_dir/cells.txt w]
puts $report "slot_entries $slot_entries"
dict for {kind count} $counts {
    puts $report "$kind $count"
}
puts $report ""
foreach type [lsort [dict keys $types]] {
    puts $report "[format %-24s $type] [dict get $types $type]"
}
close $report
