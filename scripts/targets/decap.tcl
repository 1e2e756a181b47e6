source [file join [file dirname [info script]] layout.tcl]
set level $::env(TARGET_LEVEL)
set target "decap $level"
set listed_file [expr {[info exists ::env(TARGET_DECAP_LISTED)] ? $::env(TARGET_DECAP_LISTED)
  : [file join [file dirname [info script]] decap_listed.txt]}]
set shown 5

if {[catch {
  # listed regions
  if {![file isfile $listed_file]} { finish FAIL "listed regions $listed_file are missing" }
  set channel [open $listed_file]
  set lines [split [read $channel] \n]
  close $channel
  set regions {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim [regsub {#.*} $line {}]]
    if {$text eq ""} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $text -> region_level x0 y0 x1 y1 cause]
        || $region_level ni {part top}
        || ![string is double -strict $x0] || ![string is double -strict $y0]
        || ![string is double -strict $x1] || ![string is double -strict $y1]
        || $x1 <= $x0 || $y1 <= $y0} {
      finish FAIL "unparsed line $number of $listed_file: $text"
    }
    if {$region_level eq $level} { lappend regions [list $x0 $y0 $x1 $y1 $cause] }
  }

  set block [read_layout $::env(TARGET_DB) [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : {}}]]
  set dbu [$block getDbUnitsPerMicron]

  # narrowest decap in the libraries
  set narrowest {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![string match -nocase *decap* [$master getName]]} continue
      if {$narrowest eq "" || [$master getWidth] < $narrowest} { set narrowest [$master getWidth] }
    }
  }
  if {$narrowest eq ""} { finish FAIL "no decap master (*decap*) in the libraries read" }

  # rows by lower edge
  set rows [$block getRows]
  if {![llength $rows]} { finish FAIL "[$block getName] has no rows" }
  set row_data {}
  set by_bottom {}
  set top_of {}
  set index 0
  foreach row $rows {
    if {[$row getDirection] ne "HORIZONTAL"} { finish FAIL "row [$row getName] is not horizontal" }
    set box [$row getBBox]
    lassign [$row getOrigin] origin
    lappend row_data [list $origin [$row getSpacing] [$row getSiteCount] [$box yMin] [$box yMax]]
    set state($index) [string repeat . [$row getSiteCount]]
    dict lappend by_bottom [$box yMin] $index
    if {![dict exists $top_of [$box yMin]] || [dict get $top_of [$box yMin]] < [$box yMax]} { dict set top_of [$box yMin] [$box yMax] }
    incr index
  }
  set bottoms [lsort -integer [dict keys $by_bottom]]

  # Marks the sites of every row under a box: F functional, D decap, C tap or
  # endcap, and dot for plain filler or nothing. F is written last and wins.
  proc mark {xl yl xh yh kind} {
    set position [lsearch -integer -sorted -bisect $::bottoms [expr {$yh - 1}]]
    while {$position >= 0} {
      set bottom [lindex $::bottoms $position]
      if {[dict get $::top_of $bottom] <= $yl} break
      foreach index [dict get $::by_bottom $bottom] {
        lassign [lindex $::row_data $index] origin pitch count
        set first [expr {max(0, ($xl - $origin) / $pitch)}]
        set last [expr {min($count, ($xh - $origin + $pitch - 1) / $pitch)}]
        if {$last > $first} {
          set ::state($index) [string replace $::state($index) $first [expr {$last - 1}] [string repeat $kind [expr {$last - $first}]]]
        }
      }
      incr position -1
    }
  }

  # instances by kind
  set kinds [dict create]
  set marks {C {} D {} F {}}
  set decap_cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
      if {[$master isBlock]} {
        set kind F
      } elseif {[string match -nocase *decap* $name]} {
        set kind D
      } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set kind C
      } elseif {[$master getType] eq "CORE_SPACER"} {
        set kind .
      } else {
        set kind F
      }
      dict set kinds $name $kind
    }
    set kind [dict get $kinds $name]
    if {$kind eq "."} continue
    if {![$inst isPlaced]} { incr unplaced; continue }
    if {$kind eq "D"} { incr decap_cells }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # filler stays out of a macro's halo as well
    if {[$master isBlock] && [set halo [$inst getHalo]] ne "NULL"} {
      set outline [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    dict lappend marks $kind $outline
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict lappend marks F [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach kind {C D F} {
    foreach box [dict get $marks $kind] { mark {*}$box $kind }
  }

  # gaps and plain-filler runs, row by row
  proc um {value} { format %.2f [expr {$value / double($::dbu)}] }
  proc runs {count} { expr {$count == 1 ? "1 run" : "$count runs"} }
  set free_area 0.0
  set decap_area 0.0
  set gaps 0
  set gaps_decap 0
  set widest_bare {0}
  set widest_run {0}
  set wide_runs 0
  set misses {}
  set listed_counts [lrepeat [llength $regions] 0]
  foreach bottom $bottoms {
    foreach index [lsort -command {apply {{a b} { expr {[lindex $::row_data $a 0] - [lindex $::row_data $b 0]} }}} [dict get $by_bottom $bottom]] {
      lassign [lindex $row_data $index] origin pitch count yl yh
      set sites $state($index)
      set height [expr {($yh - $yl) / double($dbu)}]
      set site_area [expr {$pitch / double($dbu) * $height}]
      set functional [regexp -all F $sites]
      set free_area [expr {$free_area + ($count - $functional) * $site_area}]
      set decap_area [expr {$decap_area + [regexp -all D $sites] * $site_area}]
      foreach gap [regexp -all -inline -indices {[^F]+} $sites] {
        lassign $gap first last
        incr gaps
        if {[string first D [string range $sites $first $last]] >= 0} {
          incr gaps_decap
        } elseif {($last - $first + 1) * $pitch > [lindex $widest_bare 0]} {
          set widest_bare [list [expr {($last - $first + 1) * $pitch}] [expr {$origin + $first * $pitch}] $yl]
        }
      }
      foreach run [regexp -all -inline -indices {\.+} $sites] {
        lassign $run first last
        set width [expr {($last - $first + 1) * $pitch}]
        set x0 [expr {$origin + $first * $pitch}]
        if {$width > [lindex $widest_run 0]} { set widest_run [list $width $x0 $yl] }
        if {$width < $narrowest} continue
        incr wide_runs
        set x1 [expr {$x0 + $width}]
        set inside -1
        set position 0
        foreach region $regions {
          lassign $region rx0 ry0 rx1 ry1
          if {$x0 >= round($rx0 * $dbu) && $x1 <= round($rx1 * $dbu) && $yl >= round($ry0 * $dbu) && $yh <= round($ry1 * $dbu)} {
            set inside $position
            break
          }
          incr position
        }
        if {$inside >= 0} {
          lset listed_counts $inside [expr {[lindex $listed_counts $inside] + 1}]
        } else {
          lappend misses [format "%s um at (%s, %s)-(%s, %s)" [um $width] [um $x0] [um $yl] [um $x1] [um $yh]]
        }
      }
    }
  }

  # figures
  set share [expr {$free_area > 0 ? $decap_area / $free_area : 0.0}]
  set listed [tcl::mathop::+ 0 {*}$listed_counts]
  puts [format "%s: %d rows, %.0f um2 free of functional cells, %.0f um2 of it in %d decap cells: %.2f %%" \
    $level [llength $rows] $free_area $decap_area $decap_cells [expr {100 * $share}]]
  puts [format "%s: %d gaps, %d with decap; widest gap without decap %s um%s" $level $gaps $gaps_decap \
    [um [lindex $widest_bare 0]] [expr {[lindex $widest_bare 0] ? " at ([um [lindex $widest_bare 1]], [um [lindex $widest_bare 2]])" : ""}]]
  puts [format "%s: widest plain-filler run %s um%s; %d runs at least %s um (the narrowest decap), %d listed, %d missed" \
    $level [um [lindex $widest_run 0]] [expr {[lindex $widest_run 0] ? " at ([um [lindex $widest_run 1]], [um [lindex $widest_run 2]])" : ""}] \
    $wide_runs [um $narrowest] $listed [llength $misses]]
  if {$unplaced} { puts "$level: $unplaced unplaced cells left out" }
  set causes {}
  foreach region $regions count $listed_counts {
    lassign $region x0 y0 x1 y1 cause
    puts "listed ($x0, $y0)-($x1, $y1), $cause: [runs $count]"
    if {$count} { lappend causes "$count in $cause" }
  }
  foreach miss [lrange $misses 0 [expr {$shown - 1}]] { puts "FAIL miss: $miss" }

  set figures [format "%.2f %% of free row area in decap, widest plain-filler run %s um against the narrowest decap %s um" \
    [expr {100 * $share}] [um [lindex $widest_run 0]] [um $narrowest]]
  if {[llength $misses]} {
    finish FAIL "[runs [llength $misses]] of plain filler as wide as a decap outside listed regions, first [join [lrange $misses 0 [expr {$shown - 1}]] {, }] ($figures)"
  }
  finish PASS "$figures[expr {$listed ? ", [runs $listed] listed ([join $causes {; }])" : ", no miss"}]"
} message]} {
  finish FAIL "could not run: $message"
}
