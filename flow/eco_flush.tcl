source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set output $::env(ECO_OUTPUT)

# Reads a tab-separated file with a header into a list of dicts.
proc read_table {path} {
  set file [open $path]
  set header [split [gets $file] "\t"]
  set rows {}
  while {[gets $file line] >= 0} {
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# SPARES
# An unused spare has no output on a net. A spare is taken by kind, nearest to a point, and is then used.
set ::unused {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+_(.*)$} [$inst getName] -> kind] || $kind eq "TIELOx1"} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free} {
    dict set ::unused [$inst getName] $kind
  }
}
puts "unused spares before the change: [dict size $::unused]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_spare {kinds x y} {
  set best {}
  dict for {name kind} $::unused {
    set rank [lsearch $kinds $kind]
    if {$rank < 0} {
      continue
    }
    lassign [centre [$::block findInst $name]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $rank < [lindex $best 2])} {
      set best [list $distance $name $rank]
    }
  }
  if {$best eq ""} {
    error "no spare of $kinds left"
  }
  dict unset ::unused [lindex $best 1]
  return [$::block findInst [lindex $best 1]]
}

# Rewires a pin, and marks the nets on both sides for routing.
set ::touched {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  dict set ::touched $name $net
  return $net
}

# Where spares go, for the record.
set ::uses {}
proc record {inst role} {
  lassign [centre $inst] x y
  lappend ::uses [list [$inst getName] [[$inst getMaster] getName] [format %.2f [expr {$x / 1000.0}]] \
    [format %.2f [expr {$y / 1000.0}]] $role]
}

# TIMING OF THE SPARE-CELL DATABASE
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_INPUT_SPEF)

global_route -start_incremental

# FLUSH REGISTER
# wcumissforce changes when its register's next state differs from its state. The register has only QN, so the
# XOR of D and QN is low in the cycle of a change. Its inverse is registered in a spare flop, whose QN (keep) runs
# to the micro-TLB and is low for one cycle after the change. The spare flop is on no scan chain, so scan_en holds
# its input at 0: it then holds 0 after every shift, and does not clear the valid bits in the capture cycle.
set memctl [find_inst {u_regs.memctl_wc_miss_force$_SDFFE_PP0P_}]
lassign [centre $memctl] mx my
set compare [take_spare XOR2x1 $mx $my]
join_pin $compare A [[$memctl findITerm D] getNet]
join_pin $compare B [[$memctl findITerm QN] getNet]
set keep_next [new_net eco_keep_next]
join_pin $compare Y $keep_next
record $compare "keep_next, D xor QN of memctl_wc_miss_force"
lassign [centre $compare] cx cy
set invert [take_spare NOR2x1 $cx $cy]
join_pin $invert A $keep_next
join_pin $invert B [[$memctl findITerm SE] getNet]
set flush_next [new_net eco_flush_next]
join_pin $invert Y $flush_next
record $invert "flush_next, D of the flush register, low while scan_en is high"
set pending [take_spare DFFHQNx1 $cx $cy]
join_pin $pending D $flush_next
set keep [new_net eco_keep]
join_pin $pending QN $keep
record $pending "flush register, QN is keep, clocked from [[[$pending findITerm CLK] getNet] getName]"
set trunk_driver [take_spare BUFx4 {*}[centre $pending]]
join_pin $trunk_driver A $keep
set keep_trunk [new_net eco_keep_trunk]
join_pin $trunk_driver Y $keep_trunk
record $trunk_driver "keep, trunk to the micro-TLB"

# CLEAR THROUGH THE SCAN MUX
# A gate in front of a valid bit's D pin would lengthen its worst path, so the clear goes through the flop's scan
# mux instead.
set valid_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_utlb\.valid\\\[[0-9]+\\\]\$_SDFF_PP0_$} [$inst getName]]} {
    lappend valid_flops $inst
  }
}
if {[llength $valid_flops] != $::env(UTLB_ENTRIES)} {
  error "[llength $valid_flops] micro-TLB valid flops found, not $::env(UTLB_ENTRIES)"
}
set xs {}
set ys {}
foreach flop $valid_flops {
  lassign [centre $flop] x y
  lappend xs $x
  lappend ys $y
}
set vx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set vy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set scan_enable [[[lindex $valid_flops 0] findITerm SE] getNet]

# SI GATES
# The SI net of a valid flop also carries function where the previous flop in the chain feeds logic. Its AND gate
# then goes next to that net's other pins, so that the net gains no more than a short stub, and the most critical
# drivers choose first. An SI net of its own is cut at the flop.
proc take_spare_near {kinds points} {
  set best {}
  dict for {name kind} $::unused {
    set rank [lsearch $kinds $kind]
    if {$rank < 0} {
      continue
    }
    lassign [centre [$::block findInst $name]] sx sy
    set distance 1e12
    foreach point $points {
      lassign $point x y
      set distance [expr {min($distance, abs($sx - $x) + abs($sy - $y))}]
    }
    if {$best eq "" || $distance < [lindex $best 0] || ($distance == [lindex $best 0] && $rank < [lindex $best 2])} {
      set best [list $distance $name $rank]
    }
  }
  if {$best eq ""} {
    error "no spare of $kinds left"
  }
  dict unset ::unused [lindex $best 1]
  return [$::block findInst [lindex $best 1]]
}

proc pin_slack {iterm} {
  set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slack_max]
}

# Where the driver itself is critical, an inverter on the net whose output has slack is tapped instead, through a
# NOR with block (the inverse of pass).
set margin $::env(ECO_SI_MARGIN)
set jobs {}
foreach flop $valid_flops {
  set chain [[$flop findITerm SI] getNet]
  set source [$chain getFirstOutput]
  set points {}
  set tap {}
  foreach iterm [$chain getITerms] {
    if {[$iterm getInst] eq $flop} {
      continue
    }
    lappend points [centre [$iterm getInst]]
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INV* [[$load getMaster] getName]]} {
      set inverter_out [$load findITerm Y]
      set slack [pin_slack $inverter_out]
      if {$slack ne "INF" && $slack >= $margin && ($tap eq "" || $slack > [lindex $tap 0])} {
        set tap [list $slack [$inverter_out getNet] [centre $load]]
      }
    }
  }
  if {$source eq "NULL" || [llength [$chain getITerms]] <= 2} {
    lappend jobs [list 1e9 $flop $chain [list [centre $flop]] {}]
  } else {
    set slack [pin_slack $source]
    lappend jobs [list $slack $flop $chain $points [expr {$slack < $margin ? $tap : {}}]]
  }
}
set data_pin {AND2x2 A OA21x2 A1 AO21x1 A1}
set pass_pin {AND2x2 B OA21x2 B AO21x1 A2}
set si_gates {}
set nor_gates {}
foreach job [lsort -real -index 0 $jobs] {
  lassign $job slack flop chain points tap
  set scan_in [new_net eco_scan_in_[expr {[llength $si_gates] + [llength $nor_gates]}]]
  if {$tap ne ""} {
    lassign $tap tap_slack inverted tap_point
    set gate [take_spare_near {NOR2x1 AOI21x1} [list $tap_point]]
    if {[string match NOR2x1* [[$gate getMaster] getName]]} {
      join_pin $gate A $inverted
      lappend nor_gates [list $gate B]
    } else {
      join_pin $gate A1 $inverted
      join_pin $gate A2 $inverted
      lappend nor_gates [list $gate B]
    }
    record $gate "SI of [$flop getName], from the inverse [$inverted getName] ([format %.1f $tap_slack] ps), driver slack [format %.1f $slack] ps"
  } else {
    set gate [take_spare_near {AND2x2 OA21x2 AO21x1} $points]
    regexp {^spare_[0-9]+_[0-9]+_(.*)$} [$gate getName] -> kind
    join_pin $gate [dict get $data_pin $kind] $chain
    lappend si_gates [list $gate $kind $flop]
    record $gate "SI of [$flop getName], driver slack [expr {$slack >= 1e9 ? "-" : [format %.1f $slack]}] ps"
  }
  join_pin $gate Y $scan_in
  join_pin $flop SI $scan_in
}

# SELECT AND PASS
# SE is raised by flush as well as by scan_en, and SI passes while keep or scan_en is high, so a valid flop loads 0
# in the cycle after a change and shifts as before.
set flush_inverter [take_spare INVx2 $vx $vy]
join_pin $flush_inverter A $keep_trunk
set flush [new_net eco_flush]
join_pin $flush_inverter Y $flush
record $flush_inverter "flush, from keep"
set shift_or_flush [take_spare OR2x2 $vx $vy]
join_pin $shift_or_flush A $scan_enable
join_pin $shift_or_flush B $flush
set select [new_net eco_scan_select]
join_pin $shift_or_flush Y $select
record $shift_or_flush "SE of the valid flops, scan_en or flush"
foreach flop $valid_flops {
  join_pin $flop SE $select
}
set shift_or_keep [take_spare {OR2x2 AO21x1} $vx $vy]
if {[string match OR2x2* [[$shift_or_keep getMaster] getName]]} {
  join_pin $shift_or_keep A $scan_enable
  join_pin $shift_or_keep B $keep_trunk
} else {
  join_pin $shift_or_keep A1 $keep_trunk
  join_pin $shift_or_keep A2 $keep_trunk
  join_pin $shift_or_keep B $scan_enable
}
set pass [new_net eco_scan_pass]
join_pin $shift_or_keep Y $pass
record $shift_or_keep "pass for SI, scan_en or keep"
foreach entry $si_gates {
  lassign $entry gate kind flop
  join_pin $gate [dict get $pass_pin $kind] $pass
}
if {[llength $nor_gates]} {
  set blocker [take_spare {NOR2x1 AOI21x1} $vx $vy]
  if {[string match NOR2x1* [[$blocker getMaster] getName]]} {
    join_pin $blocker A $scan_enable
    join_pin $blocker B $keep_trunk
  } else {
    join_pin $blocker A1 $keep_trunk
    join_pin $blocker A2 $keep_trunk
    join_pin $blocker B $scan_enable
  }
  set scan_block [new_net eco_scan_block]
  join_pin $blocker Y $scan_block
  record $blocker "block for the NOR taps, neither scan_en nor keep"
  foreach entry $nor_gates {
    join_pin {*}$entry $scan_block
  }
}

# REVISION
# ID.revision bit 0 (read data bit 16) reads 1 for the ID pair at an even address. The read data register loads
# on access_done, the select of its data mux, which is taken from bit 24 of the same register (the revision's 0x0100).
set decodes {}
foreach row [read_table $::env(ECO_DECODES)] {
  dict set decodes [dict get $row role] [find_net [dict get $row net]]
}
set bit24 [find_inst {u_reg_port.core_rdata[24]$_DFFE_PP_}]
set mux [[[[$bit24 findITerm D] getNet] getFirstOutput] getInst]
if {![string match AO32* [[$mux getMaster] getName]]} {
  error "the data mux of core_rdata\[24\] is [[$mux getMaster] getName], not an AO32"
}
set done [[$mux findITerm A2] getNet]
set bit16 [find_inst {u_reg_port.core_rdata[16]$_DFFE_PP_}]
lassign [centre $bit16] x y
set select [take_spare NOR2x1 $x $y]
join_pin $select A [dict get $decodes pair_not_id]
join_pin $select B [dict get $decodes address_0]
set id_read [new_net eco_id_read]
join_pin $select Y $id_read
record $select "ID pair at an even address"
set merge [take_spare AO21x1 $x $y]
join_pin $merge A1 $done
join_pin $merge A2 $id_read
join_pin $merge B [[$bit16 findITerm D] getNet]
set revision [new_net eco_revision_bit]
join_pin $merge Y $revision
join_pin $bit16 D $revision
record $merge "core_rdata\[16\] next state with the revision bit"

# ROUTING
# The nets whose pins changed keep their wires, and the router joins their new pins and clears what now shorts to
# a pin of another net. Destroying and routing them whole moved their neighbours as well, and took paths nearby
# 3 to 10 ps below the target (runs eco-14 and eco-15).
puts "[dict size $::touched] nets to route, [llength $::uses] spares used, [dict size $::unused] left"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# TIMING AFTER THE CHANGE
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
read_spef $output.spef
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

# RECORDS
set use_file [open $output.spares.tsv w]
puts $use_file "spare\tmaster\tx_um\ty_um\trole"
foreach use $::uses {
  puts $use_file [join $use "\t"]
}
close $use_file
set net_file [open $output.nets.tsv w]
puts $net_file "net\twire_um\tslack_ps"
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
  }
  set slack INF
  set pins [get_pins -quiet -of_objects [get_nets -quiet [string map {\\ {}} $name]] -filter "direction == input"]
  foreach pin $pins {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} {
      set slack $value
    }
  }
  puts $net_file "$name\t[format %.2f [expr {$length / 1000.0}]]\t[expr {$slack eq "INF" ? $slack : [format %.2f $slack]}]"
}
close $net_file

# Each cell's worst setup slack, for the histogram.
set slack_file [open $output.slack.tsv w]
puts $slack_file "instance\tmaster\tslack_ps"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master] && [get_lib_cells -quiet $master] ne ""} {
    set worst 1e30
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
    puts $slack_file "[$inst getName]\t$master\t[expr {$worst >= 1e29 ? "INF" : [format %.2f $worst]}]"
  }
}
close $slack_file

# DATABASE
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [find_physical_only_masters] $output.v
