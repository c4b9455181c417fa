# Abstract and timing views of a hardened block for the level above, one corner per session,
# timed by the block's SDC without its driving cells

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl

set corner [lindex $corners 0]
set views $build/views
read_db $build/$::env(VIEW_STAGE).odb
read_sdc $views/$design.sdc
source $platform/setRC.tcl

if {[llength [[ord::get_db_block] getNets]] && [[lindex [[ord::get_db_block] getNets] 0] getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# The abstract closes every layer that the block uses. Its M7 blockages are left out of it: the
# level above blocks the same tracks over its whole outline and may route on the others.
if {$corner eq "ss"} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
