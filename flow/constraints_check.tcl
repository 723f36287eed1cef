# Constraint gaps on the placed design, for CI: run once for each SDC in CHECK_SDC

source [file dirname [info script]]/setup.tcl

read_views
read_db $layout_dir/place.odb
source $platform/setRC.tcl

# A pattern that matches nothing only warns while the file is read, so the messages are caught.
set sdc $::env(CHECK_SDC)
sta::with_output_to_variable read_messages { read_sdc $sdc }
puts -nonewline $read_messages
set warnings [regexp -all -line {^\[WARNING STA-} $read_messages]

sta::with_output_to_variable setup_messages { check_setup -verbose -unconstrained_endpoints }
puts -nonewline $setup_messages
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> unconstrained

puts "$sdc: $warnings warnings while reading, $unconstrained unconstrained endpoints"
if {$warnings || $unconstrained} { exit 1 }
