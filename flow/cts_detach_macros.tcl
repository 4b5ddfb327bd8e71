# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked apart from the registers. Their clock pins leave the
# clock net while the tree is built, and POST_CTS_TCL hangs them back on the register tree.
set ::detached_macros {}
set core_clock [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_clock} {
    error "macro [$inst getName] is not on the core clock's net"
  }
  lappend ::detached_macros [$inst getName]
  $pin disconnect
}
puts "[llength $::detached_macros] macro clock pins taken off the clock net"
