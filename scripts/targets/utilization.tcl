source [file join [file dirname [info script]] layout.tcl]
set level $::env(TARGET_LEVEL)
set target "utilization $level"

# starting utilization by level, met when it rounds to the stated whole percent
set targets {part 0.54 top 0.50}
set channel_max 40.0
set partition_master sccc_part

if {[catch {
  if {![dict exists $targets $level]} { finish FAIL "no target for level $level" }
  set goal [dict get $targets $level]
  set block [read_layout $::env(TARGET_DB) [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : {}}]]
  set dbu [$block getDbUnitsPerMicron]
  proc um2 {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }
  proc overlap {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    expr {double($dx) * $dy / $::dbu / $::dbu}
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # cells, macros and partitions
  set cell_area 0.0
  set macro_area 0.0
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
      lappend partitions $inst
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    } elseif {[counted_cell $master]} {
      set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
    }
  }
  set core_area [um2 $core]
  set area $core_area
  set failed {}

  if {$level eq "top"} {
    if {[llength $partitions] != 4} { finish FAIL "[llength $partitions] instances of $partition_master, not 4" }

    # A DEF carries no core area, so the database takes the rows' extent, which at the top
    # leaves out the partitions. Such a core is refused.
    foreach inst $partitions {
      if {[overlap [$inst getBBox] $core] < [um2 [$inst getBBox]] - 1e-6} {
        finish FAIL "[$inst getName] lies outside the core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}] um; read the .odb, a DEF carries no core area"
      }
      set area [expr {$area - [um2 [$inst getBBox]]}]
    }

    # notch in the die's upper right corner
    set notches {}
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { lappend notches $box }
    }
    if {[llength $notches] != 1} { finish FAIL "[llength $notches] hard placement blockages in the die's upper right corner, not one notch" }
    set notch [lindex $notches 0]
    set notch_area [overlap $notch $core]
    set area [expr {$area - $notch_area}]
    puts [format "top: core %.0f um2, notch %.0f um2 (%.2f x %.2f um in the core), partitions 4 x %.0f um2, own area %.0f um2" \
      $core_area $notch_area [expr {([$core xMax] - [$notch xMin]) / double($dbu)}] [expr {([$core yMax] - [$notch yMin]) / double($dbu)}] \
      [um2 [[lindex $partitions 0] getBBox]] $area]

    # channels between side-by-side partitions
    set channels 0
    foreach a $partitions {
      foreach b $partitions {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        set x0 [expr {max([$boxa xMin], [$boxb xMin])}]
        set x1 [expr {min([$boxa xMax], [$boxb xMax])}]
        set y0 [expr {max([$boxa yMin], [$boxb yMin])}]
        set y1 [expr {min([$boxa yMax], [$boxb yMax])}]
        if {$y1 > $y0 && $x1 <= $x0} {
          set gap [list $x1 $y0 $x0 $y1]
          set width [expr {($x0 - $x1) / double($dbu)}]
        } elseif {$x1 > $x0 && $y1 <= $y0} {
          # the rows face each other across the band, which is hub placement area
          puts [format "band %s-%s: %.2f um, placement area" [$a getName] [$b getName] [expr {($y0 - $y1) / double($dbu)}]]
          continue
        } else {
          continue
        }
        set between 0
        foreach other $partitions {
          if {$other eq $a || $other eq $b} continue
          set box [$other getBBox]
          lassign $gap gx0 gy0 gx1 gy1
          if {[$box xMin] < $gx1 && [$box xMax] > $gx0 && [$box yMin] < $gy1 && [$box yMax] > $gy0} { set between 1 }
        }
        if {$between} continue
        incr channels
        set pair "[$a getName]-[$b getName]"
        if {$width > $channel_max} {
          puts [format "FAIL channel %s: %.2f um, at most %.0f um" $pair $width $channel_max]
          lappend failed [format "channel %s %.2f um over %.0f um" $pair $width $channel_max]
        } else {
          puts [format "channel %s: %.2f um, at most %.0f um" $pair $width $channel_max]
        }
      }
    }
    if {!$channels} { lappend failed "no channel between partitions found" }
  }

  set utilization [expr {($cell_area + $macro_area) / $area}]
  puts [format "%s: cells %.0f um2, macros %.0f um2 over %.0f um2: %.2f %% (target %.0f %%)" \
    $level $cell_area $macro_area $area [expr {100 * $utilization}] [expr {100 * $goal}]]
  set figure [format "%.2f %% over %s (target %.0f %%)" [expr {100 * $utilization}] \
    [expr {$level eq "top" ? "its own area" : "the core"}] [expr {100 * $goal}]]
  if {abs($utilization - $goal) >= 0.005} {
    set failed [linsert $failed 0 $figure]
  } elseif {[llength $failed]} {
    lappend failed "utilization on target at $figure"
  }
  if {[llength $failed]} { finish FAIL [join $failed {; }] }
  finish PASS $figure[expr {$level eq "top" ? ", every channel at most [format %.0f $channel_max] um" : ""}]
} message]} {
  finish FAIL "could not run: $message"
}
