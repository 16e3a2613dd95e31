# COMPARED PORTS
# The SDRAM, SPI and PHY ports and the scan enable. The clock inputs have no
# arcs of their own, and rst_n and irq are bounded by max-delay exceptions,
# which a model can't carry.
proc compared_ports {} {
  return [get_ports {sdram_* spi_cs_n spi_mosi spi_miso phy_* scan_en}]
}

# PORT ARCS
# One worst path for each data edge at the port, setup and hold, inputs and
# outputs apart. Each gives its slack and the phase of its capturing clock
# edge within a clk_core period, which tells a check on the falling clk_core
# edge from one on a rising edge even where the slacks agree.
proc port_arcs {ports core_period} {
  set arcs {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach side {in out} {
      if {$side eq "in" && $direction eq "output"} continue
      if {$side eq "out" && $direction eq "input"} continue
      foreach delay {max min} {
        foreach transition {rise fall} {
          if {$side eq "in"} {
            set path [find_timing_paths -${transition}_from $port -path_delay $delay]
          } else {
            set path [find_timing_paths -${transition}_to $port -path_delay $delay]
          }
          if {$path eq ""} continue
          set phase [expr {fmod([[$path target_clk_edge] time] * 1e9, $core_period)}]
          if {$core_period - $phase < 0.001} {
            set phase 0.0
          }
          lappend arcs [list "$name $side $delay $transition" [expr {[$path slack] * 1e9}] $phase]
        }
      }
    }
  }
  return $arcs
}
