# damages a placed partition DEF for the floorplan check's failing case: the
# lowest macro is turned from MX to R0, so that its pins face the die edge,
# and the first signal pin on the top edge moves to the left edge (pins are
# Metal2 rectangles 0.72 um long, centred 0.36 um inside the die)
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height
set lowest ""
foreach {line name y} [regexp -all -inline -line {^\s*- (\S+) RM_IHPSG13_\S+ \+ FIXED \( \d+ (\d+) \) FS ;} $text] {
  if {$lowest eq "" || $y < [lindex $lowest 1]} { set lowest [list $name $y $line] }
}
if {$lowest eq ""} { error "no mirrored macro found in $source" }
set line [lindex $lowest 2]
set text [string map [list $line [string map {") FS ;" ") N ;"} $line]] $text]

set top [expr {$height - 360}]
if {![regexp -line "^(\\s*\\+ FIXED \\( )(\\d+) ${top}( \\) N ;)" $text line head x tail]} {
  error "no pin on the top edge found in $source"
}
set text [string map [list $line "$head 100 [expr {$height / 2}]$tail"] $text]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
