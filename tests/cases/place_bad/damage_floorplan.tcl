# damages a copy of the partition's floorplan database: the LLR macro is moved
# onto the upper alpha macro, and the first macro's VDD! pin leaves its net
read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $macros]
lassign [[lindex $macros 1] getLocation] x y
[lindex $macros 2] setPlacementStatus PLACED
[lindex $macros 2] setLocation $x [expr {$y + 10000}]
[lindex $macros 2] setPlacementStatus FIRM
[[lindex $macros 0] findITerm VDD!] disconnect
write_db $::env(DAMAGE_OUT)
