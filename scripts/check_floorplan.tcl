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
set settings [dict merge [read_settings flow/common/grid.mk] [read_settings flow/top/top.mk] [read_settings flow/$level/config.mk]]
proc setting {name} {
  if {![dict exists $::settings $name]} { error "flow setting $name is missing" }
  dict get $::settings $name
}

# targets of the level; a bank pair's channel holds its 161 nets within the track
# budget's 70 % from 57 um on (specification, section Track budget)
set targets [dict create \
  part {utilization {0.50 0.60} pin_edges {top} top_layer Metal5 supply_layer TopMetal1 chains 2 \
        spare_share 0.015 spare_reach 120} \
  top  {utilization {0.495 0.505} top_layer TopMetal1 channel_max 40 die_area_max 9.85e6 \
        notch_width {0.35 0.45} notch_height {0.45 0.55} bank_channel_min 60 diode_reach 12}]
if {![dict exists $targets $level]} { error "no targets for level $level" }
set target [dict get $targets $level]

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set tech [[ord::get_db] getTech]

# A DEF holds no core area, and the reader takes the rows' extent. At the top the rows stop short
# of the partitions on the outer edges, so the core is the extent of the rows and the macros.
if {$level eq "top"} {
  set extent [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set extent [list [expr {min([lindex $extent 0], [$box xMin])}] [expr {min([lindex $extent 1], [$box yMin])}] \
      [expr {max([lindex $extent 2], [$box xMax])}] [expr {max([lindex $extent 3], [$box yMax])}]]
  }
  set core [odb::new_Rect {*}$extent]
}

# routing layers
if {[setting MAX_ROUTING_LAYER] ne [dict get $target top_layer]} {
  fail "flow routes up to [setting MAX_ROUTING_LAYER], not [dict get $target top_layer]"
}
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

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# the edge of a box that a pin box lies on, or none
proc edge_of {box pin} {
  set edges {}
  if {[$pin yMax] >= [$box yMax]} { lappend edges top }
  if {[$pin yMin] <= [$box yMin]} { lappend edges bottom }
  if {[$pin xMin] <= [$box xMin]} { lappend edges left }
  if {[$pin xMax] >= [$box xMax]} { lappend edges right }
  return $edges
}

# the edges that the signal pins of a placed macro lie on, and the extent of their run
proc pin_run {inst} {
  set box [$inst getBBox]
  set edges {}
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set on [edge_of $box $pin]
    if {![llength $on]} { lappend on inside }
    foreach edge $on { dict incr edges $edge }
    set along [expr {[lindex $on 0] in {top bottom} ? [list [$pin xMin] [$pin xMax]] : [list [$pin yMin] [$pin yMax]]}]
    lappend low [lindex $along 0]
    lappend high [lindex $along 1]
  }
  list $edges [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}

if {$level eq "part"} {

  # pins: every signal pin on the top edge, in its left half (the pin corner)
  set sides {}
  set far 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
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
        if {[$box xMax] > ([$die xMin] + [$die xMax]) / 2} { incr far }
      }
    }
  }
  if {$far} { fail "$far signal pins lie in the right half of the edge, away from the pin corner" }
  pass "signal pins by edge: $sides"

  # supply pins on the strap grid; the width plus one channel of the top spans whole pitches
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
  set span [expr {[um [expr {[$die xMax] - [$die xMin]}]] + [setting TOP_CHANNEL]}]
  set pitches [expr {$span / $pitch}]
  if {abs($span - round($pitches) * $pitch) > 0.0025} {
    fail [format "die width and a %s um channel span %.3f um, not whole strap pitches (%.2f um for %d)" \
      [setting TOP_CHANNEL] $span [expr {round($pitches) * $pitch}] [expr {round($pitches)}]]
  } else {
    pass [format "die width and a %s um channel span %d strap pitches" [setting TOP_CHANNEL] [expr {round($pitches)}]]
  }
}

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
if {$level eq "part"} {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set lowest [lindex $stack 0]
  if {[[$lowest getBBox] yMin] - [$core yMin] > $dbu} { fail "lowest macro [$lowest getName] is not on the bottom edge" }
  foreach inst $stack {
    set box [$inst getBBox]
    if {[$box yMax] > ([$core yMin] + [$core yMax]) / 2} { fail "macro [$inst getName] reaches into the upper half, towards the pin edge" }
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
  pass "[llength $macros] macros in the lower half, the lowest on the bottom edge, pins facing rows"
}

if {$level eq "top"} {
  set partitions [lmap inst $macros { if {[[$inst getMaster] getName] eq "sccc_part"} { set inst } else continue }]
  set banks [lmap inst $macros { if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} { set inst } else continue }]
  if {[llength $partitions] != 4 || [llength $banks] != 8} {
    fail "expected 4 partitions and 8 banks, found [llength $partitions] and [llength $banks]"
  }
  set row_boxes [lmap row [$block getRows] { $row getBBox }]

  # the notch: the hard placement blockage in the die's upper right corner
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set notch $box }
  }
  if {$notch eq {}} {
    fail "no notch: no placement blockage in the die's upper right corner"
  } else {
    set width [expr {double([$notch getDX]) / [$die dx]}]
    set height [expr {double([$notch getDY]) / [$die dy]}]
    lassign [dict get $target notch_width] least most
    if {$width < $least || $width > $most} { fail [format "notch is %.3f of the die's width" $width] }
    lassign [dict get $target notch_height] least most
    if {$height < $least || $height > $most} { fail [format "notch is %.3f of the die's height" $height] }

    # nothing in it: instances, rows, pins, grid and wires
    set intruders {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $notch]} { lappend intruders "instance [$inst getName]" }
    }
    foreach box $row_boxes {
      if {[overlaps $box $notch]} { lappend intruders "a row" }
    }
    foreach bterm [$block getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          if {[overlaps $box $notch]} { lappend intruders "pin [$bterm getName]"; break }
        }
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[overlaps $box $notch]} { lappend intruders "[$net getName] grid shape"; break }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
          if {[$shape xMin] < [$notch xMax] && [$notch xMin] < [$shape xMax] && [$shape yMin] < [$notch yMax] && [$notch yMin] < [$shape yMax]} {
            lappend intruders "[$net getName] wire"; break
          }
        }
      }
    }
    if {[llength $intruders]} {
      fail "[llength $intruders] objects in the notch, first [lrange [lsort -unique $intruders] 0 4]"
    } else {
      pass [format "notch %.0f x %.0f um (%.2f W x %.2f H) holds nothing" [um [$notch getDX]] [um [$notch getDY]] $width $height]
    }
  }

  # die area, the bounding rectangle
  set area [expr {[um [$die dx]] * [um [$die dy]]}]
  if {$area > [dict get $target die_area_max]} {
    fail [format "die %.0f x %.0f um is %.3f mm2, over %.1f mm2" [um [$die dx]] [um [$die dy]] [expr {$area / 1e6}] [expr {[dict get $target die_area_max] / 1e6}]]
  } else {
    pass [format "die %.2f x %.2f um, %.3f mm2" [um [$die dx]] [um [$die dy]] [expr {$area / 1e6}]]
  }

  # Partitions: R0 or MX, every signal pin on one edge, in its left half, and that edge on the
  # band or the strip with diode rows in front of the pins; no pin toward a channel
  set reach [expr {round([dict get $target diode_reach] * $dbu)}]
  foreach inst $partitions {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { fail "partition $name is turned [$inst getOrient], not R0 or MX" }
    lassign [pin_run $inst] edges low high
    if {[dict size $edges] != 1} {
      fail "partition $name has signal pins on [dict size $edges] edges: $edges"
      continue
    }
    set edge [lindex [dict keys $edges] 0]
    if {$edge ni {top bottom}} {
      fail "partition $name has its pins on its $edge edge, toward a channel"
      continue
    }
    set expected [expr {[$inst getOrient] eq "MX" ? "bottom" : "top"}]
    if {$edge ne $expected} { fail "partition $name ([$inst getOrient]) has its pins on its $edge edge in the die" }
    if {$high > ([$box xMin] + [$box xMax]) / 2} { fail "partition $name has pins in the half of its edge away from the pin corner" }
    set face [expr {$edge eq "top" ? [$box yMax] : [$box yMin]}]
    if {$face >= [$core yMax] || $face <= [$core yMin]} {
      fail "partition $name faces the die edge with its pins"
      continue
    }

    # rows within reach of the pin run cover it
    set covered {}
    foreach row $row_boxes {
      set near [expr {$edge eq "top" ? [$row yMin] >= $face && [$row yMin] < $face + $reach : [$row yMax] <= $face && [$row yMax] > $face - $reach}]
      if {!$near || [$row xMax] <= $low || [$row xMin] >= $high} continue
      lappend covered [list [expr {max([$row xMin], $low)}] [expr {min([$row xMax], $high)}]]
    }
    set length 0
    set reached $low
    foreach piece [lsort -integer -index 0 $covered] {
      lassign $piece x0 x1
      if {$x1 > $reached} {
        set length [expr {$length + $x1 - max($x0, $reached)}]
        set reached $x1
      }
    }
    set share [expr {double($length) / ($high - $low)}]
    if {$share < 0.95} {
      fail [format "rows within %s um cover %.0f %% of %s's pin run" [dict get $target diode_reach] [expr {100 * $share}] $name]
    } else {
      pass [format "partition %s (%s): pins on its %s edge from %.2f to %.2f um, facing rows" $name [$inst getOrient] $edge [um $low] [um $high]]
    }
  }

  # channels between side-by-side partitions, none overlapping
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach other $partitions {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[overlaps $box $obox]} { fail "partitions [$inst getName] and [$other getName] overlap" }
      set overlap_y [expr {min([$box yMax], [$obox yMax]) - max([$box yMin], [$obox yMin])}]
      if {$overlap_y <= 0 || [$obox xMin] < [$box xMax]} continue
      set gap [um [expr {[$obox xMin] - [$box xMax]}]]
      if {$gap > [dict get $target channel_max] + 1e-6} {
        fail [format "channel %s to %s is %.2f um, over %s" [$inst getName] [$other getName] $gap [dict get $target channel_max]]
      } else {
        pass [format "channel %s to %s %.2f um" [$inst getName] [$other getName] $gap]
      }
    }
  }

  # Banks: R0 or MX, each facing its partner (the other array of its index) across a channel
  # that opens at one end at least
  proc bank_key {inst} {
    set name [$inst getName]
    if {[regexp {u_bank_([ab])([0-3])} $name -> array index] ||
        [regexp {g_bank\\?\[([0-3])\\?\][./]u_bank[./]u_array_([ab])} $name -> index array]} {
      return $array$index
    }
    return $name
  }
  set least [expr {round([dict get $target bank_channel_min] * $dbu)}]
  foreach inst $banks {
    set key [bank_key $inst]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} { fail "bank $key is turned [$inst getOrient], not R0 or MX"; continue }
    set up [expr {[$inst getOrient] eq "MX"}]
    set face [expr {$up ? [$box yMax] : [$box yMin]}]
    if {($up ? [$core yMax] - $face : $face - [$core yMin]) < $least} { fail "bank $key faces the core edge"; continue }

    # the nearest macro in front of the pin edge
    set front {}
    set distance {}
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMax] <= [$box xMin] || [$obox xMin] >= [$box xMax]} continue
      set gap [expr {$up ? [$obox yMin] - $face : $face - [$obox yMax]}]
      if {$gap < 0} continue
      if {$distance eq {} || $gap < $distance} { set front $other; set distance $gap }
    }
    if {$front eq {}} { fail "bank $key faces no partner"; continue }
    set partner [string map {a b b a} [string index $key 0]][string index $key 1]
    if {[bank_key $front] ne $partner} {
      fail "bank $key faces [$front getName], not bank $partner, across [um $distance] um"
      continue
    }
    set fbox [$front getBBox]
    set back [expr {[$front getOrient] eq "MX" ? [$fbox yMax] : [$fbox yMin]}]
    if {$back != ($up ? [$fbox yMin] : [$fbox yMax])} { fail "bank $key faces the back of bank $partner"; continue }
    if {$distance < $least} { fail "bank $key faces bank $partner across [um $distance] um, under [dict get $target bank_channel_min]"; continue }
    if {[$fbox xMin] != [$box xMin] || [$fbox xMax] != [$box xMax]} { fail "bank $key and bank $partner are not aligned across their channel" }

    # a mouth is open when no macro closes it within the core
    set y0 [expr {$up ? $face : [$fbox yMax]}]
    set y1 [expr {$up ? [$fbox yMin] : $face}]
    set open {}
    foreach {side x0 x1} [list left [expr {[$box xMin] - $least}] [$box xMin] right [$box xMax] [expr {[$box xMax] + $least}]] {
      if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
      set closed 0
      foreach other $macros {
        set obox [$other getBBox]
        if {[$obox xMin] < $x1 && $x0 < [$obox xMax] && [$obox yMin] < $y1 && $y0 < [$obox yMax]} { set closed 1 }
      }
      if {!$closed} { lappend open $side }
    }
    if {![llength $open]} {
      fail "the channel of banks $key and $partner is closed at both ends"
    } else {
      pass [format "bank %s (%s) faces bank %s across %.2f um, channel open %s" $key [$inst getOrient] $partner [um $distance] [join $open " and "]]
    }
  }

  # the top's TopMetal1 straps land on both ends of every partition strap pin of their net
  set strap_layer [$tech findLayer [setting GRID_STRAP_LAYER]]
  set straps {}
  foreach net {VDD VSS} {
    set boxes {}
    set net_object [$block findNet $net]
    if {$net_object eq "NULL"} { fail "no $net net"; continue }
    foreach swire [$net_object getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
    dict set straps $net $boxes
  }
  foreach inst $partitions {
    set pins 0
    set loose {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $straps [$net getName]]} { fail "[$inst getName]/[$mterm getName] is on no supply net"; continue }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne $strap_layer} continue
          # R0 or MX, so the pin keeps its x and MX turns its y about the instance's top
          set box [$inst getBBox]
          set x0 [expr {[$box xMin] + [$geometry xMin]}]
          set x1 [expr {[$box xMin] + [$geometry xMax]}]
          if {[$inst getOrient] eq "MX"} {
            set rect [odb::new_Rect $x0 [expr {[$box yMax] - [$geometry yMax]}] $x1 [expr {[$box yMax] - [$geometry yMin]}]]
          } else {
            set rect [odb::new_Rect $x0 [expr {[$box yMin] + [$geometry yMin]}] $x1 [expr {[$box yMin] + [$geometry yMax]}]]
          }
          incr pins
          set ends 0
          foreach end [list [$rect yMin] [$rect yMax]] {
            foreach strap [dict get $straps [$net getName]] {
              lassign $strap sx0 sy0 sx1 sy1
              if {$sx0 <= [$rect xMin] && $sx1 >= [$rect xMax] && $sy0 <= $end && $sy1 >= $end} { incr ends; break }
            }
          }
          if {$ends < 2} { lappend loose [format "%s at x %.2f" [$net getName] [um [$rect xMin]]] }
        }
      }
    }
    if {!$pins} {
      fail "[$inst getName] has no [setting GRID_STRAP_LAYER] supply pins"
    } elseif {[llength $loose]} {
      fail "[llength $loose] of [$inst getName]'s $pins strap pins have no top strap at both ends, first [lrange $loose 0 2]"
    } else {
      pass "[$inst getName]: top straps land on all $pins strap pins"
    }
  }

  # ports: decisions and ring on the bottom edge, the llr stream on the notch's edges
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[regexp {^(dec_|ring_)} $name] && [$box yMin] > [$die yMin]} { fail "pin $name is not on the bottom edge" }
      if {[string match llr_* $name] && $notch ne {}} {
        set near [expr {round(2.0 * $dbu)}]
        set on_side [expr {abs([$box xMax] - [$notch xMin]) <= $near && [$box yMin] >= [$notch yMin] - $near}]
        set on_floor [expr {abs([$box yMin] - [$notch yMin]) <= $near && [$box xMin] >= [$notch xMin] - $near}]
        if {!$on_side && !$on_floor} { fail "pin $name is not on the notch's edges" }
      }
    }
  }
  pass "decision and ring pins on the bottom edge, llr pins on the notch's edges"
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
    if {[overlaps $box $kbox]} { fail "cell [$inst getName] lies in the keep-out of $name" }
  }
}

# utilization: of the core at the partition, of the top's own area (the core less the notch
# and the partitions) at the top
if {$level eq "part"} {
  set own [expr {[um [$core dx]] * [um [$core dy]]}]
  set counted [expr {$cell_area + $macro_area}]
} else {
  set own [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$notch ne {}} {
    set own [expr {$own - max(0, [um [expr {[$core xMax] - [$notch xMin]}]]) * max(0, [um [expr {[$core yMax] - [$notch yMin]}]])}]
  }
  set counted $cell_area
  foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "sccc_part"} {
      set own [expr {$own - [um [$box getDX]] * [um [$box getDY]]}]
    } else {
      set counted [expr {$counted + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
}
set utilization [expr {$counted / $own}]
lassign [dict get $target utilization] least most
if {$utilization < $least || $utilization > $most} {
  fail [format "utilization %.3f outside %s to %s" $utilization $least $most]
} else {
  pass [format "utilization %.3f (cells and banks %.0f um2 of %.0f um2)" $utilization $counted $own]
}

# Scan chains, traced from each scan input to the SCD pins, through the buffers and inverters
# that repair puts on the way. The top's chains pass through the partitions, which the top's own
# scan check follows.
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
if {$level eq "part"} {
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
}

puts "floorplan check of $level: [llength $faults] faults"
exit [expr {[llength $faults] > 0}]
