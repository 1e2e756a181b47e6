# floorplan and scan targets of one level, held against its placed DEF and
# the flow's settings. Level, DEF and LEFs come from the environment:
# CHECK_LEVEL (part or top), CHECK_DEF, CHECK_LEFS.
set level $::env(CHECK_LEVEL)
set faults {}
proc fail {text} { lappend ::faults $text; puts "FAIL: $text" }
proc pass {text} { puts "ok: $text" }

# settings of the flow
proc read_settings {file} {
  set settings {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*([^$]*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
  return $settings
}
set settings [dict merge [read_settings flow/common/grid.mk] [read_settings flow/$level/config.mk]]
proc setting {name} {
  if {![dict exists $::settings $name]} { error "flow setting $name is missing" }
  dict get $::settings $name
}

# targets of the level
set targets [dict create \
  part {utilization {0.50 0.60} pin_edges {top right} macro_edge bottom top_layer Metal5 \
        supply_layer TopMetal1 chains 2 spare_share 0.015 spare_reach 120 channel_max {} notch {}}]
if {![dict exists $targets $level]} { error "no targets for level $level" }
set target [dict get $targets $level]

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
if {[setting MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
  fail "flow routes up to [setting MAX_ROUTING_LAYER], not [dict get $target top_layer]"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high }
  }
}
if {$high} { fail "$high signal wire shapes above [dict get $target top_layer]" } else { pass "signal routing up to [dict get $target top_layer]" }

# pins
set sides {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {[$box getTechLayer] ne [$tech findLayer [dict get $target supply_layer]]} continue
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { fail "pin [$bterm getName] on $layer" }
      set side {}
      if {[$box yMax] >= [$die yMax]} { lappend side top }
      if {[$box xMax] >= [$die xMax]} { lappend side right }
      if {[$box yMin] <= [$die yMin]} { lappend side bottom }
      if {[$box xMin] <= [$die xMin]} { lappend side left }
      if {![llength $side]} { fail "pin [$bterm getName] is not on the die edge" }
      foreach edge $side {
        if {$edge ni [dict get $target pin_edges]} { fail "pin [$bterm getName] on the $edge edge" }
        dict incr sides $edge
      }
    }
  }
}
pass "signal pins by edge: $sides"

# supply pins and strap grid
set pitch [setting GRID_STRAP_PITCH]
foreach {net phase} {VSS 0.25 VDD 0.75} {
  set straps 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne [setting GRID_STRAP_LAYER]} continue
        incr straps
        set centre [expr {[um [$box xMin]] / 2 + [um [$box xMax]] / 2}]
        set offset [expr {fmod($centre / $pitch - $phase + 1.0, 1.0)}]
        if {$offset > 0.001 && $offset < 0.999} { fail "$net strap at x $centre um is off its grid" }
      }
    }
  }
  if {$straps < 2} { fail "$net has $straps supply pins on [setting GRID_STRAP_LAYER]" } else { pass "$net: $straps straps on the grid" }
}
set pitches [expr {[um [expr {[$die xMax] - [$die xMin]}]] / $pitch}]
if {abs($pitches - floor($pitches) - 0.5) > 0.001} { fail "die width is $pitches strap pitches, not n + 1/2" }

# macros
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  # the pins lie on the master's bottom edge: MX and R180 turn them up
  set orient [$inst getOrient]
  if {$orient ni {R0 MX R180 MY}} { fail "macro $name is turned $orient, its supply pins would run along Metal5" }
}
if {[dict get $target macro_edge] eq "bottom"} {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set lowest [lindex $stack 0]
  if {[[$lowest getBBox] yMin] - [$core yMin] > $dbu} { fail "lowest macro [$lowest getName] is not on the bottom edge" }
  foreach inst $stack {
    set box [$inst getBBox]
    if {[$box xMin] - [$core xMin] > $dbu} { fail "macro [$inst getName] is not on the left edge" }
    if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} { fail "macro [$inst getName] reaches into the upper half, towards the pin corner" }
    # the pin edge must face rows, not the die edge or another macro's body
    set up [expr {[$inst getOrient] in {MX R180}}]
    set face [expr {$up ? [$box yMax] : [$box yMin]}]
    if {$face == [$core yMin] || $face == [$core yMax]} { fail "macro [$inst getName] faces the core edge" }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      set gap [expr {$up ? [$obox yMin] - $face : $face - [$obox yMax]}]
      if {$gap >= 0 && $gap < 20 * $dbu && [$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]} {
        fail "macro [$inst getName] faces [$other getName] across [um $gap] um"
      }
    }
  }
  pass "[llength $macros] macros along the bottom edge, pins facing rows"
}

# keep-outs: no cell on a macro or in a placement blockage
set cell_area 0.0
set flops {}
set spare_flops {}
set spare_area 0.0
set spares {}
set keepouts {}
foreach macro $macros { lappend keepouts [$macro getName] [$macro getBBox] }
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend keepouts blockage [$blockage getBBox] }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    lappend spares $inst
    if {[$master findMTerm CLK] ne "NULL"} { lappend spare_flops $inst }
  } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
    lappend flops $inst
  }
  foreach {name kbox} $keepouts {
    if {[$box xMin] < [$kbox xMax] && [$kbox xMin] < [$box xMax] && [$box yMin] < [$kbox yMax] && [$kbox yMin] < [$box yMax]} {
      fail "cell [$inst getName] lies in the keep-out of $name"
    }
  }
}

# utilization of the core by cells and macros
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
lassign [dict get $target utilization] least most
if {$utilization < $least || $utilization > $most} {
  fail [format "utilization %.3f outside %s to %s" $utilization $least $most]
} else {
  pass [format "utilization %.3f (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# scan chains, traced from each scan input to the SCD pins, through the
# buffers and inverters that repair puts on the way
proc passes {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match *buf* $name] || [string match *inv* $name] || [string match *dlygate* $name]}
}
proc scan_loads {net} {
  set found {}
  set ports {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[passes $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
        }
      }
    }
  }
  list $found $ports
}
set chained {}
set lengths {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} { fail "scan port of chain $chain is missing"; continue }
  set net [$input getNet]
  set length 0
  set ports {}
  while {$net ne "NULL"} {
    lassign [scan_loads $net] next ports
    if {[llength $next] > 1} { fail "chain $chain forks at net [$net getName]"; break }
    if {![llength $next]} break
    set inst [lindex $next 0]
    if {[dict exists $chained [$inst getName]]} { fail "chain $chain loops at [$inst getName]"; break }
    dict set chained [$inst getName] $chain
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {"scan_out\[$chain\]" ni $ports} { fail "chain $chain does not end on scan_out\[$chain\]" }
  lappend lengths $length
}
set unchained 0
foreach inst $flops {
  if {![dict exists $chained [$inst getName]]} { incr unchained }
}
if {$unchained} { fail "$unchained flip-flops are on no chain" }
foreach inst $spare_flops {
  if {[dict exists $chained [$inst getName]] || [$inst findITerm SCD] ne "NULL"} { fail "spare flip-flop [$inst getName] is a scan flip-flop" }
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chains are unbalanced: $lengths" }
pass "scan chains of $lengths flip-flops"

# spare cells
set share [expr {$spare_area / $cell_area}]
if {$share < [dict get $target spare_share]} { fail [format "spare cells are %.2f%% of cell area" [expr {100 * $share}]] }
set reach [expr {[dict get $target spare_reach] * $dbu}]
set far 0
foreach inst $flops {
  lassign [$inst getLocation] x y
  set near 0
  foreach spare $spare_flops {
    lassign [$spare getLocation] sx sy
    if {hypot($x - $sx, $y - $sy) <= $reach} { set near 1; break }
  }
  if {!$near} { incr far }
}
if {$far} { fail "$far flip-flops lie over [dict get $target spare_reach] um from a spare cluster" }
foreach spare $spares {
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { fail "spare input [$spare getName]/[[$iterm getMTerm] getName] is open" }
  }
}
pass [format "%d spare cells, %.2f%% of cell area, %d spare flip-flops" [llength $spares] [expr {100 * $share}] [llength $spare_flops]]

puts "floorplan check of $level: [llength $faults] faults"
exit [expr {[llength $faults] > 0}]
