source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y1]
utl::info FLW 408 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
