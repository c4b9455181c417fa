# Netlist of a placed database for the equivalence check, without the scan outputs, which the
# reference lacks, and without cells that have no logic

source flow/$::env(BLOCK)/setup.tcl
source flow/lib/kit.tcl
read_db $::env(EQUIVALENCE_DB)

set block [ord::get_db_block]
foreach chain $scan_chains {
  odb::dbBTerm_destroy [$block findBTerm [lindex $chain 1]]
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER* DECAP*} $::env(EQUIVALENCE_NETLIST)
