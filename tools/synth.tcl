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

# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The analog pad's only arc runs from its pad pin back to itself, with tables
# that synthesis refuses to map, and both its pins are inout, which leaves the
# lanes and analog supplies with two drivers each and no reference for the
# equivalence check. Synthesis reads a copy in which the pad is a passive cell.
# The netlist is the same, since nothing digital passes the pad.
set text [read_text $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set start [string first "cell (sg13g2_IOPadAnalog)" $text]
set depth 0
for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
    switch -- [string index $text $end] {
        "\{" { incr depth }
        "\}" { if {[incr depth -1] == 0} break }
    }
}
set passive {cell (sg13g2_IOPadAnalog) {
    area : 14400;
    dont_use : true;
    pad_cell : true;
    pin (pad) { direction : input; is_pad : true; capacitance : 0; }
    pin (padres) { direction : input; capacitance : 0; }
  }}
write_text $out_dir/sg13g2_io_slow.lib [string replace $text $start $end $passive]
read_liberty $out_dir/sg13g2_io_slow.lib

read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis leaves out connections to supply pins, and then fails its own
# check of the mapped netlist where the analog supply pads join the PHY. It
# reads the PHY's supply pins as plain pins, which keeps those nets as the RTL
# writes them.
set text [read_text $phy_lib]
regsub -all {pg_pin \((\w+)\) \{[^\}]*\}} $text {pin (\1) { direction : inout; }} text
write_text $out_dir/sdi_phy_slow.lib $text
read_liberty $out_dir/sdi_phy_slow.lib

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Pads would otherwise serve as buffers. The rest is what the platform bars,
# less the scan clock gate, which the clock gates are built from.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# SETTINGS
set_thread_count 4
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# DESIGN
read_rtl -top fsr_chip -parameter SLOT_ENTRIES=$slot_entries -blackbox sdi_phy -ignore_assertions $sources
read_sdc $sdc_file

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
# The equivalence check compares pads and the PHY at their pins. Their pad,
# lane and supply pins become one-way here, or the reference would see two
# drivers on every net between a port, a pad and the PHY.
file mkdir $out_dir/equiv_views
set text [read_text $out_dir/sg13g2_io_slow.lib]
regsub -all {\n\s*(function|three_state) :[^\n]*} $text {} text
regsub -all {(pin \(pad\) \{\s*direction : )"?inout"?;} $text {\1input;} text
set text [string map {"padres) \{ direction : input" "padres) \{ direction : output"} $text]
write_text $out_dir/equiv_views/io.lib $text
regsub -all {direction : inout;} [read_text $out_dir/sdi_phy_slow.lib] {direction : input;} text
write_text $out_dir/equiv_views/phy.lib $text
foreach source $sources {
    set text [read_text $source]
    if {[regexp {module\s+sdi_phy\M} $text]} {
        regsub -all {\minout\M} $text input text
        write_text $out_dir/equiv_views/sdi_phy.sv $text
    }
}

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
