# verdict line and exit status
proc finish {status text} {
  puts "$status $::target: $text"
  exit [expr {$status ne "PASS"}]
}

# an .odb is read whole; a DEF needs the LEFs and carries no core area of its own
proc read_layout {path lefs} {
  if {![file isfile $path]} { error "$path is missing" }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    foreach lef $lefs {
      if {![file isfile $lef]} { error "LEF $lef is missing" }
      read_lef $lef
    }
    read_def $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "$path holds no design" }
  return $block
}

# standard cells that count toward cell area: no macro, filler, decap or tap
proc counted_cell {master} {
  expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
