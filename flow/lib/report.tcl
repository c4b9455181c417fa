# Reports repeated at each stage from placement on

# Setup at the slow corner and hold at the fast one, with the SDC's derates and uncertainty
proc report_stage_timing {report} {
  report_checks -path_delay max -corner ss -group_path_count 20 -format end > $report
  report_checks -path_delay max -corner ss -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -corner ff -fields {fanout cap slew} -digits 1 >> $report
  puts [format "timing: setup WNS %.1f ps, TNS %.1f ps at ss; hold WNS %.1f ps at ff" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
}

# Share of each threshold voltage among the standard cells, taps and fill aside
proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} continue
    dict incr counts $flavor
    incr total
  }
  puts [format "cells: %d, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

# SRAM inputs that miss hold at the fast corner, and the delay cells that would mend them at the
# fast-corner delay of one HB1xp67 driving a few fF
proc report_sram_hold {masters} {
  set cell_delay 12.0
  set pins 0
  set failing 0
  set cells 0
  set worst 0.0
  foreach master $masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
      if {[string match */clk [get_full_name $pin]]} continue
      incr pins
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack >= 0} continue
      incr failing
      set worst [expr {min($worst, $slack)}]
      incr cells [expr {int(ceil(-$slack / $cell_delay))}]
    }
  }
  puts [format "SRAM hold: %d of %d inputs miss, worst %.1f ps, about %d delay cells" $failing $pins $worst $cells]
}

# Clock of each SRAM: slew at its clock pin, its arrival against the earliest clock of the
# registers that drive its inputs (late edges at the slow corner, early ones at the fast corner;
# positive is an SRAM clocked after its drivers), and the hold buffers in front of its inputs
proc report_sram_clocks {masters} {
  set worst_slew 0.0
  set worst_offset -1e9
  set hold_cells [dict create]
  foreach master $masters {
    foreach inst [get_cells -quiet -filter "ref_name == $master"] {
      set name [get_full_name $inst]
      set clock_pin [get_pins $name/clk]
      set inputs [get_pins -of_objects $inst -filter "direction == input && name != clk"]
      set late {}
      set early {}
      foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[get_property $start is_register_clock]} {
          lappend late [get_property $start arrival_max_rise]
          lappend early [get_property $start arrival_min_rise]
        }
      }
      set holds 0
      foreach cell [get_fanin -to $inputs -only_cells] {
        if {[string match hold* [get_full_name $cell]]} {
          dict set hold_cells [get_full_name $cell] 1
          incr holds
        }
      }
      set slew [get_property $clock_pin slew_max_rise]
      set late_offset [expr {[get_property $clock_pin arrival_max_rise] - [tcl::mathfunc::min {*}$late]}]
      set early_offset [expr {[get_property $clock_pin arrival_min_rise] - [tcl::mathfunc::min {*}$early]}]
      set worst_slew [expr {max($worst_slew, $slew)}]
      set worst_offset [expr {max($worst_offset, $late_offset, $early_offset)}]
      puts [format "SRAM clock: %s slew %.1f ps, arrival %+.1f ps late and %+.1f ps early against %d registers, %d hold buffers" \
        $name $slew $late_offset $early_offset [llength $late] $holds]
    }
  }
  puts [format "SRAM clocks: slew at most %.1f ps, arrival at most %+.1f ps after the driving registers, %d hold buffers at the inputs" \
    $worst_slew $worst_offset [dict size $hold_cells]]
}
