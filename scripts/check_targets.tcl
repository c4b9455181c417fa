# Holds a level's final database to the targets of the requirements that sign-off does not measure:
# the SLVT share, the partition's starting utilization, the placed cells of all levels against the
# estimate, and the rule checks of every routed database. Run in the router with BLOCK, BUILD_DIR and
# CHECK_DB set, and at a level with hardened blocks with CHECK_BLOCK_DBS naming their final
# databases; ends with an error on any miss.

source flow/$::env(BLOCK)/setup.tcl

set misses {}
proc result {target text met} {
  puts "target $target: $text: [expr {$met ? "met" : "missed"}]"
  if {!$met} {
    lappend ::misses $target
  }
}

# Placed function cells by threshold voltage, taps and fill aside, spares apart, hardened blocks and
# SRAMs by master
proc count_cells {block} {
  set counts [dict create L 0 R 0 SL 0 spares 0 macros {} unknown {}]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
    } elseif {[$master isBlock]} {
      dict set counts macros $name [expr {[dict exists $counts macros $name] ? [dict get $counts macros $name] + 1 : 1}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      dict incr counts $flavor
    } else {
      dict lappend counts unknown $name
    }
  }
  return $counts
}

proc cells {counts} {
  expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}
}

if {![file exists $::env(CHECK_DB)]} {
  error "targets: no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set level [count_cells $block]
if {[llength [dict get $level unknown]]} {
  error "targets: masters of no known threshold voltage: [lsort -unique [dict get $level unknown]]"
}
puts [format "cells: %s, %d placed function cells, LVT %d, RVT %d, SLVT %d; %d spares; macros %s" [$block getName] \
  [cells $level] [dict get $level L] [dict get $level R] [dict get $level SL] [dict get $level spares] [dict get $level macros]]

# SLVT share of this level
set slvt_limit 0.25
set share [expr {double([dict get $level SL]) / [cells $level]}]
result slvt [format "%s %.1f%% of %d cells, limit %.0f%%" [$block getName] [expr {100 * $share}] [cells $level] \
  [expr {100 * $slvt_limit}]] [expr {$share <= $slvt_limit}]

# Starting utilization, counted as the floorplan check counts it: function cells over the rows outside
# the pin channels between facing macros, spares aside. Unlike the floorplan check, it grants no exemption where a
# macro below the band sets the height. On a final database the tree and repair buffers count too, so
# the figure lies a few points above the placed one.
if {[info exists utilization]} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $channel_masters} {
      lappend macros $inst
    }
  }
  set channels {}
  foreach west $macros {
    set west_box [$west getBBox]
    set east ""
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$west_box xMax]} continue
      if {[$west_box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$west_box yMin]} continue
      if {$east eq "" || [$other_box xMin] < [[$east getBBox] xMin]} {
        set east $other
      }
    }
    if {$east eq "" || [$west getOrient] ne "MY" || [$east getOrient] ne "R0"} continue
    set east_box [$east getBBox]
    lappend channels [list [$west_box xMax] [$east_box xMin] [expr {max([$west_box yMin], [$east_box yMin])}]]
  }

  set cell_area 0.0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_width [$row_box dx]
    foreach channel $channels {
      lassign $channel left right bottom
      if {[$row_box yMin] >= $bottom} {
        set overlap [expr {min([$row_box xMax], $right) - max([$row_box xMin], $left)}]
        set row_width [expr {$row_width - max(0, $overlap)}]
      }
    }
    set row_area [expr {$row_area + $row_width * double([$row_box dy])}]
  }
  set used [expr {$cell_area / $row_area}]
  puts [format "utilization: %.1f%% with the spares' %.1f um2, %.1f%% without" [expr {100 * ($cell_area + $spare_area) / $row_area}] \
    [expr {$spare_area / $micron / $micron}] [expr {100 * $used}]]
  result utilization [format "%.1f%% of %.0f um2 outside macros, keep-outs and %d channels, target %.0f%% within 2 points" \
    [expr {100 * $used}] [expr {$row_area / $micron / $micron}] [llength $channels] [expr {100 * $utilization}]] \
    [expr {abs($used - $utilization) <= 0.02}]
}

# Rule checks of the routed databases that this level hands on, after the ECO and final, read from
# their logs, which must be newer than the database they check. The router's own database before the
# ECO is a working copy, whose findings the ECO reads and mends.
set folder [file dirname $::env(CHECK_DB)]
set routed [lmap stage {5_eco 6_final} { file join $folder $stage.odb }]
set violations 0
set unread {}
foreach database $routed {
  set log [file rootname $database].rules.log
  if {![file exists $log]} {
    lappend unread "[file tail $log] missing"
    if {[file exists $log.tmp]} {
      set log $log.tmp
    } else {
      continue
    }
  } elseif {[file mtime $log] < [file mtime $database]} {
    lappend unread "[file tail $log] older than its database"
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {[regexp -line {^rule check: passed$} $text]} {
    set count 0
  } elseif {[regexp -line {rule check: (\d+) violations$} $text -> count]} {
    set violations [expr {$violations + $count}]
  } else {
    lappend unread "[file tail $log] has no verdict"
    continue
  }
  puts "rules: [file tail $log], $count violations"
}
if {![llength $routed]} {
  lappend unread "no routed database in $folder"
}
result rules [format "%d violations in %d routed databases%s" $violations [llength $routed] \
  [expr {[llength $unread] ? ", [join $unread {, }]" : ""}]] [expr {$violations == 0 && ![llength $unread]}]

# Placed cells of all levels against the estimate, where this level holds hardened blocks: each
# block's own database is read in turn for its cells
set estimate 122000
set blocks [expr {[info exists block_masters] ? $block_masters : {}}]
if {[llength $blocks]} {
  set total [cells $level]
  set slvt [dict get $level SL]
  set spares [dict get $level spares]
  set parts [list "[$block getName] [cells $level]"]
  set found {}
  set databases [expr {[info exists ::env(CHECK_BLOCK_DBS)] ? $::env(CHECK_BLOCK_DBS) : {}}]
  foreach database $databases {
    if {![file exists $database]} continue
    ord::clear
    read_db $database
    set counts [count_cells [ord::get_db_block]]
    set name [[ord::get_db_block] getName]
    if {[llength [dict get $counts unknown]]} {
      error "targets: masters of no known threshold voltage in $name: [lsort -unique [dict get $counts unknown]]"
    }
    dict set found $name $counts
  }
  set missing {}
  foreach master $blocks {
    set copies [expr {[dict exists $level macros $master] ? [dict get $level macros $master] : 0}]
    if {![dict exists $found $master]} {
      lappend missing $master
      continue
    }
    set counts [dict get $found $master]
    set total [expr {$total + $copies * [cells $counts]}]
    set slvt [expr {$slvt + $copies * [dict get $counts SL]}]
    set spares [expr {$spares + $copies * [dict get $counts spares]}]
    lappend parts "$copies x $master [cells $counts]"
  }
  if {[llength $missing]} {
    result instances "no final database of [join $missing {, }] among '$databases'" 0
  } else {
    set deviation [expr {100.0 * ($total - $estimate) / $estimate}]
    puts [format "target instances: %s = %d placed function cells, estimate %d, %+.1f%%" [join $parts { + }] $total $estimate $deviation]
    puts [format "spares: %d in all levels, %.1f%% of the function cells" $spares [expr {100.0 * $spares / $total}]]
    set share [expr {double($slvt) / $total}]
    result slvt-total [format "all levels %.1f%% of %d cells, limit %.0f%%" [expr {100 * $share}] $total [expr {100 * $slvt_limit}]] \
      [expr {$share <= $slvt_limit}]
  }
}

if {[llength $misses]} {
  error "targets: [llength $misses] missed ([join $misses {, }])"
}
puts "targets: met"
