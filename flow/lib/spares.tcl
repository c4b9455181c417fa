# Spare cells for metal-only changes
#
# Clusters of spare gates stand on fixed sites. A grid puts one near the middle of each square of
# the core that holds rows, and a further cluster goes wherever a stretch of row is still
# beyond reach, so that every site of every row lies within reach of a cluster. Rows that end at the
# side of a block of the given masters are left out, and so are the rows of exclusive regions above
# the given depth. Each cluster holds one
# cell of each master in the list and its own tie cell, which holds every input low. Outputs stay open.
# Cells are named spare_<cluster>_<index>, the tie cell spare_<cluster>_tie and its net
# spare_<cluster>_low. They are fixed and marked do-not-touch, so that placement and repair leave them
# alone.

proc insert_spares {masters tie_master pitch reach beside region_depth} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu $::site_width]
  set row_step [ord::microns_to_dbu $::row_height]
  set pitch [ord::microns_to_dbu $pitch]
  set reach [ord::microns_to_dbu $reach]
  set step [ord::microns_to_dbu 1.0]

  # Hard placement blockages
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Edges of the blocks whose side rows are left out
  set block_edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $beside} continue
    set box [$inst getBBox]
    lappend block_edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set gap [ord::microns_to_dbu 2.0]

  # Exclusive regions, whose groups must take the spares placed in them. Only their lowest rows,
  # to the given depth, get spares.
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set region_depth [ord::microns_to_dbu $region_depth]

  # Rows by height, and the placeable points: one a micron along every fourth row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set samples {}
  foreach y [lsort -integer [dict keys $rows]] {
    if {($y / $row_step) % 4 != 0} continue
    foreach segment [dict get $rows $y] {
      lassign $segment x_min x_max
      set side 0
      foreach edges $block_edges {
        lassign $edges left right bottom top
        if {$y >= $bottom && $y < $top && (abs($x_max - $left) <= $gap || abs($x_min - $right) <= $gap)} {
          set side 1
        }
      }
      if {$side} continue
      for {set x [expr {$x_min + $step / 2}]} {$x < $x_max} {incr x $step} {
        set free 1
        foreach box $blocked {
          lassign $box bx1 by1 bx2 by2
          if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
            set free 0
            break
          }
        }
        foreach entry $regions {
          lassign $entry region rx1 ry1 rx2 ry2
          if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 + $region_depth && $y < $ry2} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend samples [list $x $y]
        }
      }
    }
  }

  # Grid: the core in equal squares no wider than the pitch, and in each the point nearest its middle
  set core [$block getCoreArea]
  set pitch_x [expr {double([$core dx]) / ceil(double([$core dx]) / $pitch)}]
  set pitch_y [expr {double([$core dy]) / ceil(double([$core dy]) / $pitch)}]
  set nearest {}
  foreach point $samples {
    lassign $point x y
    set cell [list [expr {int(($x - [$core xMin]) / $pitch_x)}] [expr {int(($y - [$core yMin]) / $pitch_y)}]]
    set middle_x [expr {[$core xMin] + ([lindex $cell 0] + 0.5) * $pitch_x}]
    set middle_y [expr {[$core yMin] + ([lindex $cell 1] + 0.5) * $pitch_y}]
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {![dict exists $nearest $cell] || $distance < [lindex [dict get $nearest $cell] 0]} {
      dict set nearest $cell [list $distance $x $y]
    }
  }
  set centers {}
  foreach cell [lsort -dictionary [dict keys $nearest]] {
    lappend centers [lrange [dict get $nearest $cell] 1 2]
  }

  # More clusters where a point is still beyond reach, found in buckets a reach wide
  set buckets {}
  foreach center $centers {
    lassign $center x y
    dict lappend buckets [list [expr {$x / $reach}] [expr {$y / $reach}]] $center
  }
  set added 0
  foreach point $samples {
    lassign $point x y
    set bucket_x [expr {$x / $reach}]
    set bucket_y [expr {$y / $reach}]
    set covered 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bucket_x + $dx}] [expr {$bucket_y + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach center [dict get $buckets $key] {
          if {hypot($x - [lindex $center 0], $y - [lindex $center 1]) <= $reach} {
            set covered 1
            break
          }
        }
        if {$covered} break
      }
      if {$covered} break
    }
    if {!$covered} {
      lappend centers $point
      dict lappend buckets [list $bucket_x $bucket_y] $point
      incr added
    }
  }

  # Sites taken by the cells already placed (taps and end caps), by row
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }

  # Clusters: cells side by side from left of the point, on its row and then the rows nearest it,
# with the rule's padding round the cells that need it
  set cluster_masters [concat [list $tie_master] $masters]
  set padded [padded_masters]
  set width 0
  foreach name $cluster_masters {
    incr width [[$db findMaster $name] getWidth]
    if {$name in $padded} {
      incr width [expr {2 * $site}]
    }
  }
  set cluster 0
  set cells 0
  foreach center $centers {
    lassign $center center_x center_y
    set heights [lsort -integer [dict keys $rows]]
    set heights [lsort -command [list apply {{target a b} {
      expr {abs($a - $target) - abs($b - $target)}
    }} $center_y] $heights]
    set placements {}
    set index 0
    foreach y $heights {
      if {abs($y - $center_y) > $reach / 4} break
      foreach segment [dict get $rows $y] {
        lassign $segment x_min x_max orient
        if {$center_x < $x_min || $center_x >= $x_max} continue
        set x [expr {max($x_min, $center_x - $width / 2)}]
        set x [expr {$x_min + (($x - $x_min) / $site) * $site}]
        set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        while {$index < [llength $cluster_masters]} {
          set master [$db findMaster [lindex $cluster_masters $index]]
          set padding [expr {[$master getName] in $padded ? $site : 0}]
          set right [expr {$x + [$master getWidth] + 2 * $padding}]
          if {$right > $x_max || $x - $center_x > $width} break
          set clash 0
          foreach interval $used {
            lassign $interval left end
            if {$x < $end && $right > $left} {
              set clash 1
              set x [expr {$x_min + (($end - $x_min + $site - 1) / $site) * $site}]
              break
            }
          }
          if {$clash} continue
          lappend placements [list $master [expr {$x + $padding}] $y $orient]
          lappend used [list $x $right]
          set x $right
          incr index
        }
        dict set taken $y $used
      }
      if {$index == [llength $cluster_masters]} break
    }
    if {$index < [llength $cluster_masters]} {
      error [format "spares: no room for cluster %d at (%.2f, %.2f)" $cluster \
        [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]]
    }

    # Tie cell first, then one cell of each master with its inputs on the tie net
    set net [odb::dbNet_create $block spare_${cluster}_low]
    set index 0
    foreach placement $placements {
      lassign $placement master x y orient
      if {$index == 0} {
        set name spare_${cluster}_tie
      } else {
        set name spare_${cluster}_$index
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      foreach iterm [$inst getITerms] {
        if {$index == 0 && [$iterm isOutputSignal]} {
          $iterm connect $net
        } elseif {$index > 0 && [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      foreach entry $regions {
        lassign $entry region rx1 ry1 rx2 ry2
        if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
          $region addInst $inst
          break
        }
      }
      incr index
      incr cells
    }
    $net setDoNotTouch 1
    incr cluster
  }
  puts [format "spares: %d clusters of %d cells, %d of them added beyond the grid, %d cells" \
    $cluster [llength $cluster_masters] $added $cells]
}
