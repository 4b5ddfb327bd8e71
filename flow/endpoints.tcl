# FAILING ENDPOINTS
# Writes the worst setup path of every endpoint of the slow corner whose slack is below the limit (ps), with its
# logic depth, for scripts/timing_classes.py. The depth counts the combinational cells between launch and capture.
proc write_failing_endpoints {file {limit 0}} {
  set out [open $file w]
  puts $out "slack_ps\tstartpoint\tendpoint\tdepth\tbuffers"
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    set depth 0
    set buffers 0
    set points [get_property $path points]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[regexp {^(DFF|SDF|ICG|fakeram)} $cell]} {
        continue
      }
      incr depth
      if {[regexp {^(BUF|INV|HB)} $cell]} {
        incr buffers
      }
    }
    puts $out [format "%.1f\t%s\t%s\t%d\t%d" [expr {[get_property $path slack]}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $depth $buffers]
  }
  close $out
  puts "[llength $paths] endpoints below $limit ps written to $file"
}
