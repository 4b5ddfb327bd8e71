source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARES_INPUT_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output $::env(SPARES_OUTPUT)

# SPARE MIX
# Each cluster holds these cells and a tie cell. All are LVT, the flavour of the block's critical paths, so that a
# spare put into such a path is no slower than the cells around it.
set ::flavour L
set cluster_cells {
  INVx2 INVx2 BUFx4 NAND2x1 NOR2x1 AND2x2 AND2x2 OR2x2 AOI21x1 OAI21x1 AO21x1 OA21x2 OA21x2 XOR2x1 DFFHQNx1
}
set tie_cell TIELOx1
set cluster_count $::env(SPARES_CLUSTERS)

proc master_of {name} {
  set master [[ord::get_db] findMaster "${name}_ASAP7_75t_$::flavour"]
  if {$master eq "NULL"} {
    error "no master ${name}_ASAP7_75t_$::flavour"
  }
  return $master
}

# LOGIC CELLS
# Fill, decaps and taps are physical only. Fill may give way to a spare, the rest may not.
proc is_fill {master} {
  return [regexp {^(DECAP|FILLER)} [$master getName]]
}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend logic [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
puts "logic cells: [llength $logic]"

# CLUSTER CENTRES
# The logic is cut in two along the longer side of its bounding box, at the point that splits the clusters in
# proportion, until each part holds one cluster. A cluster goes to the median point of its part, so that clusters
# follow the density of the logic.
proc split_parts {points count} {
  if {$count == 1} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    return [list [list [lindex $xs $middle] [lindex $ys $middle] [llength $points]]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}
set centres [split_parts $logic $cluster_count]

# KEEP-OUTS
# No spare goes into a placement blockage (the crossing boxes and the soft channel blockages) or within the macro
# halo.
set halo [expr {round($::env(SPARES_HALO) * $dbu)}]
set ::keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# FREE SITES
# A row's free stretches are those not taken by a logic cell, a tap or a keep-out. Fill is counted as free.
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set ::rows [lsort -integer -index 0 $::rows]
set ::row_height [[[lindex $::rows 0 3] getSite] getHeight]
set ::site_width [[[lindex $::rows 0 3] getSite] getWidth]
array set ::taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill $master]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
    lappend ::taken($y) [list [$box xMin] [$box xMax]]
  }
}
proc free_stretches {y x0 x1} {
  set stretches {}
  set start $x0
  set cells [expr {[info exists ::taken($y)] ? [lsort -integer -index 0 $::taken($y)] : {}}]
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$y + $::row_height > $ky0 && $y < $ky1} {
      lappend cells [list $kx0 $kx1]
    }
  }
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell cx0 cx1
    set end [expr {min($cx0, $x1)}]
    if {$end > $start} {
      lappend stretches [list $start $end]
    }
    set start [expr {max($start, $cx1)}]
  }
  if {$start < $x1} {
    lappend stretches [list $start $x1]
  }
  return $stretches
}

# PLACEMENT
# Each cluster's cells go, widest first, to the free sites nearest to its centre, within twelve rows of it.
proc nearest_site {cx cy width} {
  set best {}
  foreach entry $::rows {
    lassign $entry y x0 x1 row
    if {abs($y - $cy) > 12 * $::row_height} {
      continue
    }
    set origin [lindex [$row getOrigin] 0]
    foreach stretch [free_stretches $y $x0 $x1] {
      lassign $stretch s0 s1
      set x [expr {max($s0, min($cx - $width / 2, $s1 - $width))}]
      set x [expr {$origin + (($x - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      if {$x + $width > $s1} {
        continue
      }
      set distance [expr {abs($y - $cy) + abs($x + $width / 2 - $cx)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y $row]
      }
    }
  }
  return $best
}

# CLOCK LEAVES
# A spare flop is clocked from a leaf net of the core clock, each leaf feeding one spare at most. The flop is placed
# next to the leaf's sink nearest to its cluster, so that it adds a few microns of clock wire and one pin.
set ::sinks {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [regexp {^clknet_leaf_[0-9]+_clk$} [[$clock getNet] getName]]} {
    lassign [$inst getLocation] x y
    lappend ::sinks [list $x $y [$clock getNet]]
  }
}
set ::used_leaves {}
proc nearest_sink {cx cy} {
  set best {}
  foreach sink $::sinks {
    lassign $sink x y net
    if {[dict exists $::used_leaves [$net getName]]} {
      continue
    }
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $net]
    }
  }
  dict set ::used_leaves [[lindex $best 3] getName] 1
  return $best
}

global_route -start_incremental
set spares {}
set spare_clock {}
set cluster_index 0
foreach centre $centres {
  lassign $centre cx cy members
  set names [lsort -decreasing -command {apply {{a b} {
    expr {[[master_of $a] getWidth] - [[master_of $b] getWidth]}
  }}} [concat $cluster_cells $tie_cell]]
  set index 0
  foreach name $names {
    set master [master_of $name]
    set width [$master getWidth]
    if {$name eq "DFFHQNx1"} {
      lassign [nearest_sink $cx $cy] distance sx sy leaf
      set site [nearest_site $sx $sy $width]
    } else {
      set site [nearest_site $cx $cy $width]
    }
    if {$site eq ""} {
      error "no free site for $name of cluster $cluster_index"
    }
    lassign $site distance x y row
    set inst [odb::dbInst_create $block $master "spare_${cluster_index}_${index}_$name"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::taken($y) [list $x [expr {$x + $width}]]
    lappend spares [list $cluster_index $name $inst]
    if {$name eq "DFFHQNx1"} {
      dict set spare_clock [$inst getName] $leaf
    }
    incr index
  }
  puts [format "cluster %2d at (%.2f, %.2f) um, %d logic cells in its part" $cluster_index \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $members]
  incr cluster_index
}

# FILL UNDER THE SPARES
# Fill that overlaps a spare is removed, and the gaps that remain are filled again.
array set fill_in_row {}
foreach inst [$block getInsts] {
  if {[is_fill [$inst getMaster]]} {
    set box [$inst getBBox]
    lappend fill_in_row([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}
set removed 0
foreach spare $spares {
  set box [[lindex $spare 2] getBBox]
  set kept {}
  foreach fill $fill_in_row([$box yMin]) {
    lassign $fill f0 f1 inst
    if {$f1 > [$box xMin] && $f0 < [$box xMax]} {
      odb::dbInst_destroy $inst
      incr removed
    } else {
      lappend kept $fill
    }
  }
  set fill_in_row([$box yMin]) $kept
}
puts "fill cells removed: $removed"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIE-OFFS
# Every logic input of a cluster hangs on the cluster's tie cell, and no output is joined. A spare flop's clock
# pin joins its leaf, so that sign-off times it as a clocked register and a change can use it without a new
# clock route. Its D input is tied, so it launches and captures nothing.
set touched {}
set ties {}
foreach spare $spares {
  lassign $spare cluster name inst
  if {$name eq $tie_cell} {
    set net [odb::dbNet_create $block "spare_tie_$cluster"]
    [$inst findITerm L] connect $net
    dict set ties $cluster $net
    dict set touched [$net getName] $net
  }
}
foreach spare $spares {
  lassign $spare cluster name inst
  if {$name eq $tie_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set net [dict get $spare_clock [$inst getName]]
      $iterm connect $net
      dict set touched [$net getName] $net
    } else {
      $iterm connect [dict get $ties $cluster]
    }
  }
}
puts "[dict size $touched] nets to route"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_spares.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -verbose 1

# TIMING AFTER THE STAGE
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

# SETUP REPAIR
# Where the new wires took paths below the target, the slowest logic cell of each such path goes to a faster
# flavour of the same footprint, RVT to LVT before LVT to SLVT, and the paths are timed again. Flops, clock gates
# and synchronizers keep theirs.
set target $::env(SPARES_SETUP_TARGET)
set speedups {}
for {set round 0} {$round < 400 && [sta::worst_slack -max] < $target} {incr round} {
  set chosen {}
  foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 20 -endpoint_path_count 1] {
    set best {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(SDF|DFF|ICG|TIE)} $master] && ![regexp {_sync\.} [get_full_name $cell]] &&
            [regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
          set twin "${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]"
          set rank [expr {($flavour eq "R" ? 1000 : 0) + $arrival - $previous}]
          if {[get_lib_cells -quiet $twin] ne "" && ($best eq "" || $rank > [lindex $best 0])} {
            set best [list $rank $cell $master $twin]
          }
        }
      }
      set previous $arrival
    }
    if {$best ne "" && ![dict exists $chosen [get_full_name [lindex $best 1]]]} {
      dict set chosen [get_full_name [lindex $best 1]] [lrange $best 1 end]
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name entry} $chosen {
    lassign $entry cell master twin
    replace_cell $cell [get_lib_cells $twin]
    lappend speedups [list $name $master $twin]
  }
  puts [format "setup repair round %d: %d swaps, worst setup %.2f ps" $round [dict size $chosen] [sta::worst_slack -max]]
}
set speedup_file [open $output.speedups.tsv w]
puts $speedup_file "instance\tbefore\tafter"
foreach entry $speedups {
  puts $speedup_file [join $entry "\t"]
}
close $speedup_file
report_worst_slack -max
report_worst_slack -min
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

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
