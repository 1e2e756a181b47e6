# Scan chains by location. Chain c starts at scan_in[c], which already drives chain c % 2 of
# partition c / 2, and goes on from that partition's scan output through a share of the top's
# scan flip-flops, read in a serpentine over bands of rows, to scan_out[c].
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {int(60 * $dbu)}]
set chains $::env(TOP_SCAN_CHAINS)

proc place_beside {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

# clock port behind a register, through clock buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    set net NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  utl::error FLW 431 "no clock port found behind [[$iterm getInst] getName]"
}

# port that drives a pin, through the flow's port and repair buffers and inverter pairs
proc input_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# first stages of synchronizers
proc first_stage {inst} {
  regexp {\.meta\M|_reset\.stage\[0\]} [$inst getName]
}

# A first stage must neither end a chain nor follow a latch or a partition: it trades places with
# the nearest member inside that is not one, since first stages can sit next to each other.
proc keep_first_stages_inside {members} {
  set count [llength $members]
  if {$count < 3} { return $members }
  foreach {index step} [list [expr {$count - 1}] -1 0 1] {
    if {![first_stage [lindex $members $index]]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < $count} {incr other $step} {
      if {![first_stage [lindex $members $other]]} {
        set held [lindex $members $index]
        lset members $index [lindex $members $other]
        lset members $other $held
        break
      }
    }
  }
  if {[first_stage [lindex $members 0]] || [first_stage [lindex $members end]]} {
    utl::error FLW 432 "a synchronizer's first stage stays at the end of a chain segment"
  }
  return $members
}

# scan flip-flops by clock, in serpentine order
set domains {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 433 "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $port [list $row $key [$inst getName] $inst]
}
foreach port [dict keys $domains] {
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $domains $port]]]] {
    lappend sorted [lindex $entry 3]
  }
  dict set domains $port $sorted
}
set core_flops [dict get $domains clk]
set ring_flops [dict get $domains ring_clk]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set length [expr {($total + $chains - 1) / $chains}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sccc_part"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_2]

for {set chain 0} {$chain < $chains} {incr chain} {
  set partition [lindex $partitions [expr {$chain / 2}]]
  set part_chain [expr {$chain % 2}]

  # the partition chain hangs on its port already
  set part_in [$partition findITerm "scan_in\[$part_chain\]"]
  if {[input_port $part_in] ne "scan_in\[$chain\]"} {
    set net [$part_in getNet]
    set driver [driver_of $net]
    set from [expr {$driver eq "" ? "no cell" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    utl::error FLW 434 "[$partition getName]/scan_in\[$part_chain\] is driven by $from on [$net getName], not from scan_in\[$chain\]"
  }
  set part_out [$partition findITerm "scan_out\[$part_chain\]"]

  # this chain's share of the top's flip-flops, read from the end nearer the partition
  set first [expr {$chain * $length}]
  set members [lrange $core_flops $first [expr {min(($chain + 1) * $length, [llength $core_flops]) - 1}]]
  if {[llength $members] > 1} {
    lassign [centre $part_out] px py
    lassign [centre [lindex $members 0]] ax ay
    lassign [centre [lindex $members end]] bx by
    if {hypot($bx - $px, $by - $py) < hypot($ax - $px, $ay - $py)} {
      set members [lreverse $members]
    }
  }

  # the ring's flip-flops sit in the middle of the last chain, between two lockup latches, so
  # that both ends of every chain are on clk; each latch is open while its launching clock is
  # low and holds the bit for half a period
  set pieces [list [keep_first_stages_inside $members]]
  if {$chain == $chains - 1 && [llength $ring_flops] > 0} {
    set half [expr {[llength $members] / 2}]
    set ring_flops [keep_first_stages_inside $ring_flops]
    set pieces [list [keep_first_stages_inside [lrange $members 0 [expr {$half - 1}]]] \
      {lockup clk} $ring_flops {lockup ring_clk} [keep_first_stages_inside [lrange $members $half end]]]
  }

  set previous [net_of $block $part_out "scan_part_[$partition getName]_$part_chain"]
  set count 0
  set last ""
  foreach piece $pieces {
    if {[lindex $piece 0] eq "lockup"} {
      set clock [lindex $piece 1]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$clock"]
      place_beside $latch {*}[$last getLocation]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$block findBTerm $clock] getNet]
      set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_${chain}_$clock"]
      place_beside $tie {*}[$last getLocation]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$clock"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous [odb::dbNet_create $block "scan_lockup_q_${chain}_$clock"]
      [$latch findITerm Q] connect $previous
      puts "scan: chain $chain passes [$latch getName] out of $clock"
      continue
    }
    foreach inst $piece {
      [$inst findITerm SCD] connect $previous
      set previous [net_of $block [$inst findITerm Q] "scan_q_[$inst getName]"]
      set last $inst
      incr count
    }
  }

  # the RTL ties the scan output low: the tie goes, and the chain drives the port through
  # a buffer beside the port
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$chain"]
  place_beside $buffer {*}[centre [lindex [$output getBPins] 0]]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm X] connect $port_net
  $output connect $port_net
  puts "scan: chain $chain holds [$partition getName] chain $part_chain and $count flip-flops"
}
