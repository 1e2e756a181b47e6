# the constraints of one mode on a placed database: every name matches an
# object and every endpoint is constrained
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)

set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query real_$query
  proc $query {args} [format {
    set found [real_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "%1$s $args" }
    return $found
  } $query]
}
read_sdc $::env(CHECK_SDC)

set faults {}
foreach query $unmatched { lappend faults "constraint matches nothing: $query" }
if {![check_setup -unconstrained_endpoints -verbose]} { lappend faults "unconstrained endpoints" }

foreach fault $faults { puts "FAIL: $fault" }
puts "constraints in mode $::env(SDC_MODE): [llength $faults] faults"
exit [expr {[llength $faults] > 0}]
