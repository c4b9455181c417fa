# Synthesis of one level: gatesyn tools/synth.tcl, with the settings in the environment (tools/flow.mk)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Slow-corner libraries: LVT first, since the first file gives the units, and the macros last
set libraries {}
foreach vt {L R SL} {
  set flavor [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
foreach macro $::env(SYNTH_MACROS) {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : ""}]
foreach {block view lef} $blocks {
  lappend libraries $view
}
read_liberty $libraries

# Wires of the kit
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
foreach macro $::env(SYNTH_MACROS) {
  read_lef -library $platform/lef/$macro.lef
}
foreach {block view lef} $blocks {
  read_lef -library $lef
}

# Cells left out
# Small drives crowd the pins; DFFHQx4 has no scan twin; flops and latches come from LVT only,
# with a positive edge and no asynchronous pins, so that each flop has an SDFH twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written, with their own polarity, for the check of registers against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

# Hardened blocks stay instances, timed by their views
foreach {block view lef} $blocks {
  read_rtl -blackbox $block
}
read_rtl -top $top $::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Nets that the floorplan places by name stay as written
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

synthesize -stages $out/1_synth.stages
report_results
report_cell_usage > $out/1_synth.cells.txt
report_cell_usage -flat > $out/1_synth.cells_flat.txt
report_design_area > $out/1_synth.area.txt
report_checks -path_count 20 > $out/1_synth.timing.txt
write_netlist $out/1_synth.v
