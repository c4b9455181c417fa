# Worst slack of each launch and capture clock, endpoint counts and unconstrained endpoints, one per line

proc timing_figures {} {
  set lines {}
  foreach side {max min} {
    set worst {}
    set endpoints {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set group {}
      foreach end {startpoint_clock endpoint_clock} {
        set clock [get_property $path $end]
        lappend group [expr {$clock eq "" ? "none" : [get_name $clock]}]
      }
      set slack [get_property $path slack]
      if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
      }
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    foreach group [lsort [dict keys $worst]] {
      lappend lines [format "%s %s %s %.3f" $side {*}$group [dict get $worst $group]]
    }
    lappend lines "$side endpoints [dict size $endpoints]"
  }

  # One line for each unconstrained endpoint
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  foreach line [split [string trim $text] \n] {
    if {[string trim $line] ne "" && ![string match "Warning*" $line]} {
      lappend lines "unconstrained [string trim $line]"
    }
  }
  return $lines
}
