source [file join [file dirname [info script]] layout.tcl]
set target "spares $::env(TARGET_LEVEL)"
set least_share 0.015
set reach_um 120.0
set scan_pins {SCD SCE}

if {[catch {
  set block [read_layout $::env(TARGET_DB) [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : {}}]]
  set dbu [$block getDbUnitsPerMicron]

  proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  }
  proc is_tie {master} {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT"} { return 0 }
      if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$outputs > 0}
  }
  proc is_spare {inst} { string match spare_* [$inst getName] }

  # spares that an ECO has taken into the logic, from its table (cell, master, ..., kind)
  set used [dict create]
  if {[info exists ::env(TARGET_SPARES_USED)] && $::env(TARGET_SPARES_USED) ne ""} {
    set in [open $::env(TARGET_SPARES_USED)]
    gets $in
    while {[gets $in line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields end] eq "spare"} { dict set used [lindex $fields 0] 0 }
    }
    close $in
    if {![dict size $used]} { finish FAIL "no used spare listed in $::env(TARGET_SPARES_USED)" }
  }

  # cells, spare clusters (spare_N_* in cluster N), their ties and flip-flops
  # The ties hold the spares' inputs low and are no spare logic, so they count toward cell area only.
  set cell_area 0.0
  set spare_area 0.0
  set tie_area 0.0
  set spares {}
  set ties {}
  set clusters [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![counted_cell $master]} continue
    set area [area_um2 $master $dbu]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $used [$inst getName]]} {
      dict set used [$inst getName] 1
    } elseif {[is_spare $inst] && [is_tie $master]} {
      set tie_area [expr {$tie_area + $area}]
      lappend ties $inst
    } elseif {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
      set spare_area [expr {$spare_area + $area}]
      lappend spares $inst
      dict lappend clusters $cluster $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {![llength $spares]} { finish FAIL "no spare gate or flip-flop (spare_N_*) in [$block getName]" }
  dict for {name found} $used {
    if {!$found} { finish FAIL "used spare $name is not in [$block getName]" }
  }
  if {[dict size $used]} { puts "spares used by the ECO and left out: [join [dict keys $used] {, }]" }

  # tie-off, fanout and scan
  set faults [dict create open {} untied {} fanout {} scan {}]
  foreach inst [concat $spares $ties] {
    set tie [is_tie [$inst getMaster]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin "[$inst getName]/[$mterm getName]"
      set net [$iterm getNet]
      set scan [expr {[$mterm getName] in $scan_pins}]
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { if {[string match scan_* [$bterm getName]]} { set scan 1 } }
        foreach other [$net getITerms] {
          if {![is_spare [$other getInst]] && [[$other getMTerm] getName] in $scan_pins} { set scan 1 }
        }
      }
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL"} { dict lappend faults open $pin; continue }
        if {[$net getSigType] in {POWER GROUND}} continue
        set tied [expr {![llength [$net getBTerms]]}]
        set drivers 0
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} continue
          incr drivers
          if {![is_tie [[$other getInst] getMaster]]} { set tied 0 }
        }
        if {!$tied || !$drivers} { dict lappend faults [expr {$scan ? "scan" : "untied"}] "$pin on [$net getName]" }
      } elseif {$net ne "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other eq $iterm || ![$other isInputSignal]} continue
          if {$tie && [is_spare [$other getInst]] && ![is_tie [[$other getInst] getMaster]]} continue
          incr loads
        }
        if {$loads} { dict lappend faults [expr {$scan ? "scan" : "fanout"}] "$pin drives $loads loads on [$net getName]" }
      }
    }
  }
  set labels {open "inputs open" untied "inputs not tied off" fanout "outputs with functional fanout" scan "scan connections"}
  set failed {}
  dict for {kind pins} $faults {
    if {![llength $pins]} continue
    puts "FAIL [llength $pins] [dict get $labels $kind]: [join [lrange $pins 0 4] {, }]"
    lappend failed "[llength $pins] [dict get $labels $kind]"
  }

  # share of cell area
  set share [expr {$spare_area / $cell_area}]
  set tied_share [expr {($spare_area + $tie_area) / $cell_area}]
  puts [format "spare cells: %d in %d clusters, %.0f of %.0f um2 cell area, %.2f %% (at least %.1f %%)" \
    [llength $spares] [dict size $clusters] $spare_area $cell_area [expr {100 * $share}] [expr {100 * $least_share}]]
  puts [format "tie cells: %d, %.0f um2 more, %.2f %% of cell area with the spares (not counted)" \
    [llength $ties] $tie_area [expr {100 * $tied_share}]]
  if {$share < $least_share} { lappend failed [format "spare cells %.2f %% of cell area without ties" [expr {100 * $share}]] }

  # reach: each flip-flop to the nearest cluster's centroid
  set centroids {}
  set spread 0.0
  dict for {cluster members} $clusters {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      lassign [centre $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    lappend centroids [list $cx $cy]
    foreach inst $members {
      lassign [centre $inst] x y
      set spread [expr {max($spread, hypot($x - $cx, $y - $cy))}]
    }
  }
  set farthest 0.0
  set far {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set nearest Inf
    foreach point $centroids {
      lassign $point cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_flop [$inst getName]
    }
    if {$nearest > $reach_um} { lappend far [$inst getName] }
  }
  if {![llength $flops]} { finish FAIL "no flip-flop found in [$block getName]" }
  puts [format "flip-flops: %d, farthest %.1f um from a cluster centroid (%s), at most %.0f um; cells lie up to %.1f um from their cluster's centroid" \
    [llength $flops] $farthest $farthest_flop $reach_um $spread]
  if {[llength $far]} {
    puts "FAIL [llength $far] flip-flops over $reach_um um from a spare cluster: [join [lrange $far 0 4] {, }]"
    lappend failed [format "%d flip-flops over %.0f um from a cluster (farthest %.1f um)" [llength $far] $reach_um $farthest]
  }

  set figures [format "%.2f %% of cell area in %d clusters without %d ties (%.2f %% with them), farthest flip-flop %.1f um" \
    [expr {100 * $share}] [dict size $clusters] [llength $ties] [expr {100 * $tied_share}] $farthest]
  if {[dict size $used]} { append figures ", [dict size $used] used by the ECO left out" }
  if {[llength $failed]} { finish FAIL "[join $failed {; }] ($figures)" }
  finish PASS "$figures, every spare tied off with no fanout and no scan connection"
} message]} {
  finish FAIL "could not run: $message"
}
