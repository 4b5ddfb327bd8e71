# The kit's Liberty has timing groups on output pins, which the timer ignores with a warning for each.
suppress_msg 1212

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design dtlb
read_sdc $::env(VIEW_SDC)

# An empty file would load without a warning.
set clocks [all_clocks]
if {![llength $clocks]} {
  puts "FAIL $::env(VIEW_SDC) creates no clock"
  exit 1
}
puts "read $::env(VIEW_SDC) on $::env(VIEW_NETLIST): clocks [lmap clock $clocks { get_name $clock }]"
