# Abstract of a hardened block for the level above

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl

# The abstract's obstruction covers each layer whole, pins included, so the level above can reach a
# pin only through a short. Each pin gets a window through its own layer's obstruction, one spacing
# wider than the pin on each side and from the obstruction's lower edge to one spacing above the pin.
# A neighbouring track stays covered, so no metal of the block lies in a window but the pin's own.
# Each track that the block keeps empty gets a window of the same kind over the whole outline.
proc subtract_rect {rects hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set result {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend result $rect
      continue
    }
    if {$hole_x0 > $x0} {
      lappend result [list $x0 $y0 $hole_x0 $y1]
    }
    if {$hole_x1 < $x1} {
      lappend result [list $hole_x1 $y0 $x1 $y1]
    }
    set middle_x0 [expr {max($x0, $hole_x0)}]
    set middle_x1 [expr {min($x1, $hole_x1)}]
    if {$hole_y0 > $y0} {
      lappend result [list $middle_x0 $y0 $middle_x1 $hole_y0]
    }
    if {$hole_y1 < $y1} {
      lappend result [list $middle_x0 $hole_y1 $middle_x1 $y1]
    }
  }
  return $result
}

proc open_pin_windows {lef_file reserved_tracks} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
    error "no obstruction section in $lef_file"
  }

  # Obstructions by layer
  set layers {}
  set obstructions [dict create]
  foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$body]] {
    lappend layers $layer
  }
  foreach {-> layer rects} [regexp -all -inline {LAYER (\S+) ;\s+((?:RECT[^;]*;\s*)+)} [string range $text {*}$body]] {
    foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $rects] {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    }
  }

  # A window at every pin
  set windows 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $obstructions $layer]} continue
        set spacing [expr {[[$box getTechLayer] getSpacing] / $micron}]
        set bottom [tcl::mathfunc::min {*}[lmap rect [dict get $obstructions $layer] { lindex $rect 1 }]]
        set window [list [expr {[$box xMin] / $micron - $spacing}] [expr {min($bottom, [$box yMin] / $micron)}] \
          [expr {[$box xMax] / $micron + $spacing}] [expr {[$box yMax] / $micron + $spacing}]]
        dict set obstructions $layer [subtract_rect [dict get $obstructions $layer] $window]
        incr windows
      }
    }
  }

  # A window along every reserved track
  set tracks 0
  foreach track $reserved_tracks {
    lassign $track layer_name x0 x1
    if {![dict exists $obstructions $layer_name]} continue
    set rects [dict get $obstructions $layer_name]
    set spacing [expr {[[$tech findLayer $layer_name] getSpacing] / $micron}]
    set bottom [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 1 }]]
    set top [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 3 }]]
    set window [list [expr {$x0 / $micron - $spacing}] $bottom [expr {$x1 / $micron + $spacing}] $top]
    dict set obstructions $layer_name [subtract_rect $rects $window]
    incr tracks
  }

  set section ""
  foreach layer $layers {
    append section "    LAYER $layer ;\n"
    foreach rect [dict get $obstructions $layer] {
      append section [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
    }
  }
  set text [string replace $text [lindex $body 0] [lindex $body 1] [string trimright $section "\n"]]
  set file [open $lef_file w]
  puts -nonewline $file $text
  close $file
  puts "abstract: $windows pin windows and $tracks reserved track windows opened"
}

set views $build/views
read_db $build/6_final.odb

# The abstract closes every layer that the block uses, but the M7 tracks that it keeps empty stay
# open for the level above
set reserved_tracks {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend reserved_tracks [list M7 [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
open_pin_windows $views/$design.lef $reserved_tracks
