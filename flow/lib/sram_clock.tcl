# SRAM clocks from a buffer beside each clock pin

# The SRAMs' clock pins sit at the far end of their pin edges, so a tree buffer in the rows below
# drives a long wire to them, with a slow edge, and the SRAM is clocked after the registers that
# drive its inputs, which the SRAMs' 50 ps of hold then pays for in hold buffers. After the tree is
# built, each SRAM gets a buffer of its own beside its clock pin. Behind a clock gate that clocks
# only SRAMs, these buffers take the gate's output in place of the tree's buffers, and the gate is
# sized up for the wire. On the open tree, the buffer takes the net that lies `levels` buffers
# above the pin, so that the SRAM is clocked that many stages ahead of the leaf registers.

# Buffers of the clock tree that lead to a pin, from the pin's own driver upwards, and the net at
# the top of that chain
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [list $chain $net $driver]
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# The input pins that a net reaches through buffers
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set loads [concat $loads [buffered_loads [[$inst findITerm Y] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Removes buffers whose output drives nothing, and their nets, up the chain
proc remove_idle_buffers {chain} {
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} return
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $buffer
  }
}

# The region whose box holds a point, or NULL
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

proc clock_srams_early {masters buffer_cell gate_cell levels} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set buffer_master [$db findMaster $buffer_cell]
  set micron [$block getDbUnitsPerMicron]
  set inset [expr {round(2.0 * $micron)}]
  set row [expr {round(0.270 * $micron)}]
  set gates [dict create]
  set count 0
  set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $masters} { set inst } else continue }]
  foreach inst $srams {
    set pin [$inst findITerm clk]
    lassign [clock_chain $pin] chain top source

    # Behind a gate that clocks SRAMs alone the buffer takes the gate's output, else the net the
    # given number of buffers up the chain
    set gated 0
    if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} {
      set gated 1
      foreach load [buffered_loads $top] {
        if {![[[$load getInst] getMaster] isBlock]} {
          set gated 0
        }
      }
    }
    if {$gated} {
      set feed $top
      dict set gates [$source getName] $source
    } else {
      set index [expr {min($levels, [llength $chain]) - 1}]
      set feed [[[lindex $chain $index] findITerm A] getNet]
    }

    # A buffer two microns inside the rows from the pin, and in the pin's region if it has one
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    if {2 * $x < [$box xMin] + [$box xMax]} {
      set x [expr {$x - $inset}]
    } else {
      set x [expr {$x + $inset}]
    }
    set y [expr {min($y, [[$block getCoreArea] yMax] - $row)}]
    set index [incr count]
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y / $row * $row}]
    $buffer setPlacementStatus PLACED
    set region [region_at $x $y]
    if {$region ne "NULL"} {
      $region addInst $buffer
    }
    remove_idle_buffers $chain
    puts "SRAM clock: [$inst getName] from [$feed getName] through [$buffer getName]"
  }

  # Gates now drive the wires to the buffers beside their SRAMs
  dict for {name gate} $gates {
    $gate swapMaster [$db findMaster $gate_cell]
    puts "SRAM clock: gate $name is $gate_cell"
  }
  global_connect
}
