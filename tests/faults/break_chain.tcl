# Cuts one scan chain in the final database, for a planted fault: the scan
# data pin of the flop at position 100 of chain 5 is taken off its net, so
# that the flops behind it shift no known value.
set chains [open $::env(CHECK_CHAINS)]
set name ""
while {[gets $chains line] >= 0} {
  lassign [split $line \t] chain position element
  if {$chain eq "5" && $position eq "100"} {
    set name $element
  }
}
close $chains
if {$name eq ""} {
  error "break_chain: chain 5 has no position 100"
}
read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst $name]
if {$inst eq "NULL"} {
  error "break_chain: no instance $name"
}
set pin [$inst findITerm SCD]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
  error "break_chain: $name has no connected SCD pin"
}
puts "break_chain: [$pin getName] taken off [[$pin getNet] getName]"
$pin disconnect
write_db $::env(CHECK_DB)
