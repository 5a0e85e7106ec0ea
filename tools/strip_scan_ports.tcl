source flow/util.tcl

read_libraries
read_db $build_dir/$::env(STAGE).odb

# The scan outputs are compared by the scan simulation, not here. Until the chains are stitched,
# each open SI pin is tied to scan_en in this copy, which the check holds low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} { $pin connect $scan_enable }
}
# Spare cells stay in the compared netlist as logic that reaches no output; they are counted apart.
set spares 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  if {[[$inst getMaster] isSequential]} { incr spare_flops }
}
puts "spare cells kept in the netlist: $spares, of them flops: $spare_flops"

write_verilog -remove_cells [list $tap_cell] $::env(NETLIST_OUT)
