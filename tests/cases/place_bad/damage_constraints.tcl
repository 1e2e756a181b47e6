# a copy of the partition's constraints with a name that matches nothing and
# the output delays left out, so that every output is unconstrained
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle
regsub -all -line {^set_output_delay .*$} $text {} text
append text "\nset_false_path -to \[get_ports no_such_port\]\n"
set handle [open $target w]
puts -nonewline $handle $text
close $handle
