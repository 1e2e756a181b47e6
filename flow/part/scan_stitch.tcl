# scan chains by location: the scan flip-flops are read in a serpentine over
# bands of rows, and the sequence is cut into SCAN_CHAINS chains of equal length
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(60 * $dbu)}]

# a buffer beside a scan port, because the flow buffers the ports before
# the chains exist
proc port_buffer {block bterm name} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # scan input port to the first flip-flop
  set input [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$input getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $port_net
  }
  set buffer [port_buffer $block $input "scan_in_buf_$chain"]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous

  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SCD] connect $previous
    set previous [net_of $block [$inst findITerm Q] "scan_q_[$inst getName]"]
  }

  # the RTL ties the scan output low: the tie goes and the last flip-flop
  # drives the port through a buffer
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    } elseif {[$tied getName] eq [$output getName]} {
      # a tied net that serves other pins must not keep the port's name,
      # or the netlist ties the port as well
      $tied rename "scan_out_tied_$chain"
    }
  }
  set buffer [port_buffer $block $output "scan_out_buf_$chain"]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  puts "scan: chain $chain holds [llength $members] flip-flops"
}
