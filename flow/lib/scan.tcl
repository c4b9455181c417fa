# Scan insertion on the placed netlist: SDFH flops in place of DFFHQN, then chains by location

# Every DFFHQN becomes the SDFH of the same drive, under the same name, with SE on scan_en.
# SDFH has QN only, like DFFHQN, so the logic is unchanged and the chains invert at each flop.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped"
}

# A net that reaches nothing goes, with its driver where that is a tie, buffer or inverter, and so on
# up the driver's input. Synthesis ties the scan outputs low through such cells.
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The clock port that reaches a flop's clock pin through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [lindex [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set iterm } else continue }] 0]
    if {$input eq ""} break
    set net [$input getNet]
  }
  return ""
}

# A chain's end as a net and a point: a port, or an output pin of a hardened block
proc chain_end {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    return [list [$iterm getNet] $x]
  }
  set bterm [$block findBTerm $name]
  return [list [$bterm getNet] [[$bterm getBBox] xMin]]
}

# Scan chains by location. Each chain is {start end clock}: it begins at the port or block output
# start, ends at the port end, and takes a share of the flops of its clock. The flops of a clock are
# cut by x into equal shares for its chains, west to east in the order given. A chain runs up and
# down columns, an even number of them, from the side of its start to the side of its end. The
# second stage of each synchronizer follows its first, so that the first feeds nothing else. Ties
# that held an end low go.
proc stitch_scan_chains {chains column_width} {
  set block [ord::get_db_block]
  set column [expr {int($column_width * [$block getDbUnitsPerMicron])}]

  # Flops by clock, second synchronizer stages aside
  set by_clock [dict create]
  set second_stages [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {^(.*sync.*)stage2(.*)$} $name -> head tail]} {
      dict set second_stages "${head}stage1$tail" $inst
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend by_clock [clock_source $inst] [list $x $y $name $inst]
  }

  set shares [dict create]
  foreach chain $chains {
    dict lappend shares [lindex $chain 2] $chain
  }
  dict for {clock members} $shares {
    set flops [lsort -integer -index 0 [lsort -index 2 [dict get $by_clock $clock]]]
    set total [llength $flops]
    set count [llength $members]
    set index 0
    foreach chain $members {
      lassign $chain start end
      set share [lrange $flops [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      incr index

      # Columns, west to east or east to west
      set span [expr {[lindex $share end 0] - [lindex $share 0 0]}]
      set columns [expr {max(2, 2 * round($span / (2.0 * $column)))}]
      set parts {}
      for {set part 0} {$part < $columns} {incr part} {
        set cut [lrange $share [expr {$part * [llength $share] / $columns}] [expr {($part + 1) * [llength $share] / $columns - 1}]]
        lappend parts [lsort -integer -index 1 $cut]
      }
      lassign [chain_end $start] start_net start_x
      lassign [chain_end $end] tied end_x
      if {$start_x > $end_x} {
        set parts [lreverse $parts]
      }

      # Up one column and down the next, each synchronizer's stages together
      set order {}
      set part_index 0
      foreach part $parts {
        if {$part_index % 2} {
          set part [lreverse $part]
        }
        foreach entry $part {
          set flop [lindex $entry 3]
          lappend order $flop
          if {[dict exists $second_stages [$flop getName]]} {
            lappend order [dict get $second_stages [$flop getName]]
          }
        }
        incr part_index
      }

      # Wiring: a block output keeps its net, and the port that it drove moves to the chain's end
      if {$start_net eq "NULL"} {
        set start_net [odb::dbNet_create $block $start]
        [$block findBTerm $start] connect $start_net
      }
      foreach bterm [$start_net getBTerms] {
        if {[$bterm getName] eq $end} {
          $bterm disconnect
          set tied "NULL"
        }
      }

      # A net that keeps the name of the port that left it would be renamed by the netlist writer,
      # and the parasitics would then no longer match it
      if {[$start_net getName] eq $end} {
        $start_net rename [regsub -all {[/\[\]]} $start _]
      }
      set previous $start_net
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
        }
        set previous [$output getNet]
      }
      set out_term [$block findBTerm $end]
      if {[$out_term getNet] ne "NULL"} {
        $out_term disconnect
      }
      $out_term connect $previous
      remove_dead_drivers $tied
      puts "scan: chain $start to $end has [llength $order] flops of $clock in $columns columns"
    }
  }
}
