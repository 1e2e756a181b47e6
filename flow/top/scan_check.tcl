# Each chain is traced back from scan_out[c] to scan_in[c] through scan flip-flops, lockup
# latches, partition chains and the buffers that repair adds. The check fails unless every
# chain passes its own partition chain, every scan flip-flop lies on exactly one chain, the
# clock changes only behind a lockup latch, and no chain segment ends on a synchronizer's
# first stage.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chains $::env(TOP_SCAN_CHAINS)
set faults 0

proc fault {message} {
  incr ::faults
  puts "scan check: $message"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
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
  return ""
}

# single-input cells pass the chain on; inverters are counted
proc input_port {net} {
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return [$port getName] }
  }
  return ""
}

proc through {net inverted_name} {
  upvar $inverted_name inverted
  while {$net ne "NULL" && [input_port $net] eq ""} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list $net ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input [$inst findITerm A]
    set inputs 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} { incr inputs }
    }
    if {$input eq "NULL" || $inputs != 1} {
      return [list $net $driver]
    }
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    set net [$input getNet]
  }
  return [list $net ""]
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set inverted 0
  set length 0
  set previous_clock ""
  set latched 0
  set partition ""
  set last_member ""
  set done 0
  for {set step 0} {$step < 100000 && !$done} {incr step} {
    lassign [through $net inverted] net driver
    if {$net eq "NULL"} {
      fault "chain $chain is open"
      break
    }
    if {$driver eq ""} {
      set name [input_port $net]
      if {$name ne "scan_in\[$chain\]"} { fault "chain $chain starts at $name" }
      set done 1
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "sccc_part"} {
      set part_chain [string range [[$driver getMTerm] getName] 9 end-1]
      set partition "[$inst getName] chain $part_chain"
      if {$partition ne "u_part[expr {$chain / 2}] chain [expr {$chain % 2}]"} {
        fault "chain $chain passes $partition"
      }
      if {$last_member ne "" && [regexp {\.meta\M|_reset\.stage\[0\]} $last_member]} {
        fault "chain $chain has $last_member right after a partition"
      }
      set net [[$inst findITerm "scan_in\[$part_chain\]"] getNet]
      set previous_clock clk
      continue
    }
    if {[$master findMTerm SCD] ne "NULL"} {
      set name [$inst getName]
      if {![dict exists $scan_flops $name]} { fault "chain $chain meets $name twice" }
      if {[dict get $scan_flops $name]} { fault "$name lies on two chains" }
      dict set scan_flops $name 1
      set clock [clock_port [$inst findITerm CLK]]
      if {$previous_clock ne "" && $clock ne $previous_clock && !$latched} {
        fault "chain $chain changes from $clock to $previous_clock at $name without a lockup latch"
      }
      if {$length == 0 && [regexp {\.meta\M|_reset\.stage\[0\]} $name]} {
        fault "chain $chain ends on the first stage $name"
      }
      set previous_clock $clock
      set latched 0
      set last_member $name
      incr length
      set net [[$inst findITerm SCD] getNet]
      continue
    }
    if {[$master findMTerm GATE_N] ne "NULL"} {
      set latched 1
      set net [[$inst findITerm D] getNet]
      continue
    }
    fault "chain $chain passes [$inst getName] ([$master getName])"
    break
  }
  if {$inverted} { fault "chain $chain inverts" }
  if {$partition eq ""} { fault "chain $chain passes no partition chain" }
  puts "scan check: chain $chain holds $partition and $length flip-flops"
}

dict for {name seen} $scan_flops {
  if {!$seen} { fault "$name lies on no chain" }
}
if {$faults} {
  utl::error FLW 436 "scan check: $faults faults"
}
puts "scan check: [dict size $scan_flops] scan flip-flops on $chains chains"
