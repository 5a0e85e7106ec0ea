source [file join [file dirname [info script]] util.tcl]

load_stage floorplan 0

# SCAN FLOP SWAP
# The library's scan_replace crashes on ASAP7, so each flop is rebuilt as its scan twin under the
# same name. SE joins scan_en and SI stays open until the chains are stitched by location.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { fail "no scan_en net" }
set twin {}
foreach {plain scan} $scan_cells { dict set twin $plain $scan }

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base corner]} continue
  if {![dict exists $twin $base]} continue
  set scan_master [$db findMaster [dict get $twin $base]_$corner]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![string match DFFASR* [$master getName]]} {
    puts "Error: [$inst getName] ([$master getName]) has no scan twin"
    incr remaining
  }
}
puts "Swapped $swapped flops for scan flops"
if {$remaining} { fail "$remaining flops were not swapped" }

read_constraints
check_constraints scan
save_stage scan
