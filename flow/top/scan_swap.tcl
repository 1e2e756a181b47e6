# mux-D scan: every flip-flop of the top becomes its scan twin under the
# same name, with the scan enable on scan_en and the scan input left for the
# stitching after the first placement
source $::env(SCAN_MAP_TCL)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_map [[$inst getMaster] getName]]} { lappend plain $inst }
}

foreach inst $plain {
  set name [$inst getName]
  set master [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
}
puts "scan: [llength $plain] flip-flops swapped to scan flip-flops"

source $::env(GATE_TEST_ENABLE_TCL)
