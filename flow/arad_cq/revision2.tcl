# Register map revision 2 on the base's final database, in spare cells and metal alone

source flow/arad_cq/setup.tcl
source flow/lib/kit.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
read_db $base
read_sdc $sdc
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Nets of the base that the patch taps, found from the registers, whose names synthesis keeps, and
# from there by the gates that decode them
proc register_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision2: no register $name in the base"
  }
  return [[$inst findITerm $pin] getNet]
}

proc net_names {nets} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  return [join $names ", "]
}

# Output net of the one gate of a kind (AND3, INV and so on) whose signal inputs are exactly the
# nets given, in any order
proc gate_net {kind args} {
  set outputs {}
  foreach load [[lindex $args 0] getITerms] {
    set gate [$load getInst]
    if {![string match "${kind}x*" [[$gate getMaster] getName]]} continue
    set inputs {}
    set output NULL
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$output ne "NULL" && [lsort $inputs] eq [lsort $args]} {
      lappend outputs $output
    }
  }
  set outputs [lsort -unique $outputs]
  if {[llength $outputs] != 1} {
    error "revision2: [llength $outputs] $kind gates of [net_names $args] in the base, not one"
  }
  return [lindex $outputs 0]
}

# The input pin on net in the logic ahead of a register's D, at most four gates back
proc cone_load {register net} {
  set loads {}
  set nets [list [register_net $register D]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach cone_net $nets {
      set driver [$cone_net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] ne "NULL"} continue
      foreach iterm [[$driver getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[$iterm getNet] eq $net} {
          lappend loads $iterm
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets [lsort -unique $next]
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    error "revision2: [llength $loads] pins on [$net getName] ahead of $register, not one"
  }
  return [lindex $loads 0]
}

set error_low {}
foreach bit {0 1 2} {
  lappend error_low [register_net "u_registers.error\[$bit\]\$_SDFF_PP0_" QN]
}
set write_low [register_net {u_register_port.write_held$_DFFE_PP_} QN]
set wdata1_low [register_net {u_register_port.wdata_held[1]$_DFFE_PP_} QN]

# Address decodes of the held address a, whose registers give !a on QN: a[1] & !a[0] & a[7:4] == 0,
# !a[2] & !a[3] and !a[2] & a[3], the selects of ID (a == 0x00) and CONFIG (a == 0x01), and
# access, the one-cycle strobe of the register port (the acknowledge low and the synchronized
# request high). The patch decodes STATUS in a NAND2 of its own rather than tap the base's select,
# so that it does not depend on the layers on which the router put that net.
set address_low {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend address_low [register_net "u_register_port.addr_held\[$bit\]\$_DFFE_PP_" QN]
}
set upper_zero [gate_net AND4 {*}[lrange $address_low 4 7]]
set address_x2 [gate_net AND3 [gate_net INV [lindex $address_low 1]] [lindex $address_low 0] $upper_zero]
set address_0x [gate_net AND2 [lindex $address_low 2] [lindex $address_low 3]]
set address_8x [gate_net AND2 [lindex $address_low 2] [gate_net INV [lindex $address_low 3]]]
set select_id [gate_net AND3 $address_0x [gate_net AND2 [lindex $address_low 0] [lindex $address_low 1]] \
  $upper_zero]
set address_x1 [gate_net AND2 [lindex $address_low 1] [gate_net INV [lindex $address_low 0]]]
set select_config [gate_net AND3 $address_x1 $address_0x $upper_zero]
set select_config_low [gate_net INV $select_config]
set access [gate_net NOR2 [gate_net INV [register_net {u_register_port.core_ack$_SDFF_PP0_} QN]] \
  [register_net {u_register_port.u_request_sync.stage2$_SDFF_PP0_} QN]]

# Read data 0, 1 and 6 ahead of their core_rdata registers. Bit 0 is an AO32 whose A1 inverts
# the AND of the bit's "not selected, or 0" terms, and bits 1 and 6 each take the CONFIG select
# on one pin.
set read0_mux [[[register_net {u_register_port.core_rdata[0]$_DFFE_PP_} D] getFirstOutput] getInst]
set read0_inverter [[[$read0_mux findITerm A1] getNet] getFirstOutput]
if {![string match AO32x* [[$read0_mux getMaster] getName]] \
  || ![string match INVx* [[[$read0_inverter getInst] getMaster] getName]]} {
  error "revision2: read data 0 is not an AO32 with an inverter on A1 in the base"
}
set read0_input [[$read0_inverter getInst] findITerm A]
set read0_low [$read0_input getNet]
set read1_input [cone_load {u_register_port.core_rdata[1]$_DFFE_PP_} $select_config_low]
set read6_input [cone_load {u_register_port.core_rdata[6]$_DFFE_PP_} $select_config_low]

puts "revision2: tapped [net_names [list $address_x2 $address_0x $address_8x $select_id $select_config \
  $select_config_low $access $read0_low]]"

# The error bits' hold terms, AO331 gates with A2 = A3 = !error, found from the registers' D inputs
set hold_gates {}
foreach bit {0 1 2} {
  set register [[ord::get_db_block] findInst "u_registers.error\[$bit\]\$_SDFF_PP0_"]
  set inverter [[[$register findITerm D] getNet] getFirstOutput]
  set gate [[[[$inverter getInst] findITerm A] getNet] getFirstOutput]
  set gate [$gate getInst]
  foreach pin {A2 A3} {
    if {[[$gate findITerm $pin] getNet] ne [lindex $error_low $bit]} {
      error "revision2: [$gate getName]/$pin does not hold error\[$bit\]"
    }
  }
  lappend hold_gates $gate
}

# Gate table. Each row: name, master, and the spare's pins with their nets. A net new:NAME is made
# by the patch. Spare inputs not listed stay on the cluster's tie net.
set gates [list \
  clear_address AND2x2_ASAP7_75t_R [list A $address_x2 B $address_8x Y new:clear_address] \
  clear_write NOR2x1_ASAP7_75t_R [list A $write_low B $wdata1_low Y new:clear_write] \
  clear_errors AO32x1_ASAP7_75t_R [list A1 new:clear_address A2 new:clear_write A3 $access Y new:clear_errors] \
  error_hold_0 OR2x2_ASAP7_75t_R [list A [lindex $error_low 0] B new:clear_errors Y new:error_hold_0] \
  error_hold_1 AO21x1_ASAP7_75t_R [list A1 [lindex $error_low 1] A2 [lindex $error_low 1] B new:clear_errors \
    Y new:error_hold_1] \
  error_hold_2 AO22x1_ASAP7_75t_R [list A1 [lindex $error_low 2] A2 [lindex $error_low 2] B1 new:clear_errors \
    B2 new:clear_errors Y new:error_hold_2] \
  status_select_low NAND2x1_ASAP7_75t_R [list A $address_0x B $address_x2 Y new:status_select_low] \
  status_error_low AO32x1_ASAP7_75t_R [list A1 [lindex $error_low 0] A2 [lindex $error_low 1] \
    A3 [lindex $error_low 2] B1 new:status_select_low B2 new:status_select_low Y new:status_error_low] \
  read6_select AND2x2_ASAP7_75t_R [list A $select_config_low B new:status_error_low Y new:read6_select] \
  read1_select NOR2x1_ASAP7_75t_R [list A $select_config B $select_id Y new:read1_select] \
  read0_id_off OR2x2_ASAP7_75t_R [list A $read0_low B $select_id Y new:read0_id_off] \
]

# Pins of the base's gates that move to a new net
set moves [list \
  [[lindex $hold_gates 0] findITerm A2] new:error_hold_0 \
  [[lindex $hold_gates 0] findITerm A3] new:error_hold_0 \
  [[lindex $hold_gates 1] findITerm A2] new:error_hold_1 \
  [[lindex $hold_gates 1] findITerm A3] new:error_hold_1 \
  [[lindex $hold_gates 2] findITerm A2] new:error_hold_2 \
  [[lindex $hold_gates 2] findITerm A3] new:error_hold_2 \
  $read6_input new:read6_select \
  $read1_input new:read1_select \
  $read0_input new:read0_id_off \
]

# Every spare by master, with its place
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Cells of the base on a net, spares aside
proc net_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Cells that a gate joins: the drivers of its inputs, the loads that it will drive, and the spares
# already taken for its neighbours in the table
proc joined_cells {name connections} {
  upvar moves moves taken taken
  set cells {}
  foreach {pin net} $connections {
    if {[string match new:* $net]} {
      if {$net eq "new:$name"} {
        foreach {iterm target} $moves {
          if {$target eq $net} {
            lappend cells [$iterm getInst]
          }
        }
      } elseif {[dict exists $taken [string range $net 4 end]]} {
        lappend cells [dict get $taken [string range $net 4 end]]
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend cells [$driver getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

# Each gate takes the free spare of its master nearest to the middle of the cells that it joins
set taken {}
set report {}
foreach {name master connections} $gates {
  set cells [joined_cells $name $connections]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [center $cell] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $cells]}]
  set middle_y [expr {$sum_y / [llength $cells]}]
  set best NULL
  set best_distance 0
  foreach spare [dict get $spares $master] {
    if {[lsearch -exact [dict values $taken] $spare] >= 0} continue
    lassign [center $spare] x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "revision2: no free spare $master for $name"
  }
  dict set taken $name $best
  set farthest 0
  foreach cell $cells {
    lassign [center $cell] x y
    lassign [center $best] spare_x spare_y
    set farthest [expr {max($farthest, abs($x - $spare_x) + abs($y - $spare_y))}]
  }
  puts [format "revision2: %-17s %-20s %-12s %.1f um to the farthest of %d cells it joins" $name $master \
    [$best getName] [expr {$farthest / [$block getDbUnitsPerMicron]}] [llength $cells]]
}

# New nets
set new_nets {}
foreach {name master connections} $gates {
  foreach {pin net} $connections {
    if {[string match new:* $net] && ![dict exists $new_nets $net]} {
      set made [odb::dbNet_create $block "eco_[string range $net 4 end]"]
      dict set new_nets $net $made
    }
  }
}

# Nets whose pins change, which lose their wires below
set touched [dict values $new_nets]

# Spares: untie the listed inputs from the cluster's tie net, then connect them
foreach {name master connections} $gates {
  set spare [dict get $taken $name]
  regexp {^spare_(\d+)_} [$spare getName] -> cluster
  set tie_net [$block findNet "spare_${cluster}_low"]
  $spare setDoNotTouch 0
  $tie_net setDoNotTouch 0
  lappend touched $tie_net
  foreach {pin net} $connections {
    if {[dict exists $new_nets $net]} {
      set net [dict get $new_nets $net]
    }
    set iterm [$spare findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      if {[$iterm getNet] ne $tie_net} {
        error "revision2: [$spare getName]/$pin is not on spare_${cluster}_low"
      }
      $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
  }
  $spare setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

# Pins of the base's gates
foreach {iterm target} $moves {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts "revision2: $pin from [[$iterm getNet] getName] to eco_[string range $target 4 end]"
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $new_nets $target]
}

set touched [lsort -unique $touched]
puts "revision2: [llength $touched] nets routed again"
foreach net $touched {
  puts "revision2: net [$net getName]"
}

# Routing of the changed nets alone, on the layers that the patch may use
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -verbose 0
global_connect
check_placement -verbose

write_db $out.odb
write_def $out.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
report_stage_timing $out.timing.rpt
