# damages a placed top DEF for the floorplan check's failing case: u_part1 is
# turned from MX to R0, so that its pins face the die's top edge, u_part3 moves
# 20 um right, which widens its channel to 60 um and takes its straps off the
# top's, a standard cell and the llr_tvalid port move into the notch, and bank
# b0 is mirrored so that its pins face u_part0 instead of bank a0
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

proc swap {text old new what} {
  if {[string first $old $text] < 0} { error "no $what found" }
  string map [list $old $new] $text
}

if {![regexp -line {^\s*- u_part1 sccc_part \+ FIXED \( \d+ \d+ \) FS ;} $text line]} { error "no mirrored u_part1 in $source" }
set text [swap $text $line [string map {") FS ;" ") N ;"} $line] u_part1]

if {![regexp -line {^(\s*- u_part3 sccc_part \+ FIXED \( )(\d+)( \d+ \) N ;)} $text line head x tail]} { error "no u_part3 in $source" }
set text [swap $text $line "$head[expr {$x + 20000}]$tail" u_part3]

# the notch is the hard placement blockage that reaches the die's upper right corner
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> width height
set notch {}
foreach {-> x0 y0 x1 y1} [regexp -all -inline -line {^\s*- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text] {
  if {$x1 == $width && $y1 == $height} { set notch [list $x0 $y0 $x1 $y1] }
}
if {$notch eq {}} { error "no notch blockage in $source" }
lassign $notch nx0 ny0 nx1 ny1
if {![regexp -line {^(\s*- \S+ sg13g2_\w+ \+ PLACED \( )(\d+) (\d+)( \) \w+ ;)} $text line head x y tail]} { error "no placed cell in $source" }
set text [swap $text $line "$head[expr {($nx0 + $nx1) / 2}] [expr {($ny0 + $ny1) / 2}]$tail" "placed cell"]

if {![regexp {(- llr_tvalid \+ NET llr_tvalid [^;]*\+ FIXED \( )(\d+) (\d+)( \) N ;)} $text port head x y tail]} { error "no llr_tvalid port in $source" }
set text [swap $text $port "$head[expr {($nx0 + $nx1) / 2}] [expr {($ny0 + $ny1) / 2 + 20000}]$tail" "llr_tvalid port"]

if {![regexp -line {^\s*- u_ext_memory\.g_bank\\\[0\\\]\.u_bank\.u_array_b\.u_macro \S+ \+ FIXED \( \d+ \d+ \) N ;} $text line]} {
  error "no bank b0 in $source"
}
set text [swap $text $line [string map {") N ;" ") FS ;"} $line] "bank b0"]

set handle [open $target w]
puts -nonewline $handle $text
close $handle
