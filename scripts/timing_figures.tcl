# Worst slack of each launch and capture clock, endpoint counts and unconstrained endpoints, one per line

proc timing_figures {} {
  set lines {}
  foreach side {max min} {
    foreach launch [all_clocks] {
      foreach capture [all_clocks] {
        set paths [find_timing_paths -path_delay $side -from $launch -to $capture -group_path_count 1]
        if {[llength $paths]} {
          set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
          lappend lines [format "%s %s %s %.3f" $side [get_name $launch] [get_name $capture] $slack]
        }
      }
    }
    set endpoints {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      dict set endpoints [get_full_name [get_property $path endpoint]] 1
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
