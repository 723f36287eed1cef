# Clock tree check of a DEF: insertion and skew at every register and macro clock pin, and the macros' clock gates

source [file dirname [info script]]/../flow/setup.tcl

set max_insertion 350.0
set max_skew 80.0
set mean_low 270.0
set mean_high 350.0
set mean_corner slow
set clock_name clk

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc pass {message} { puts "ok   $message" }

read_views {slow fast}
read_def $::env(CHECK_DEF)
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(REPORT_SDC)}]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_propagated_clock [all_clocks]

# Routed wires are extracted, placed ones estimated with the flow's clock wire
# The timer sees extracted parasitics only through a SPEF, so they are written beside the DEF
# and read back.
if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(CHECK_DEF)]_check.spef
  write_spef $spef
  read_spef $spef
  set wires extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}
sta::find_timing

# Rising clock arrival at a pin, midway between early and late, in ps
proc arrival {vertex corner} {
  global clock_name
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ $corner\\S* \\S+ $clock_name \\^" [$path tag]]} continue
      lappend times [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} { return "" }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

# Sinks: flop clock pins and macro clock pins on clk
set sinks {}
set macro_times {}
foreach pin [all_registers -clock [get_clocks $clock_name] -rise_clock $clock_name -clock_pins] {
  set inst [$pin instance]
  set kind [expr {[get_property $inst ref_name] in $macro_masters ? "macro" : "flop"}]
  lappend sinks [list $pin $kind [lindex [$pin vertices] 0]]
}
set macros [llength [lsearch -all -index 1 $sinks macro]]
puts "clock $clock_name: [llength $sinks] sinks, $macros of them macro clock pins, wires $wires"
if {$macros != 12} { fail "$macros macro clock pins on $clock_name, expected 12" }

foreach corner {slow fast} {
  set times {}
  set late_pin ""
  set early_pin ""
  set missing 0
  foreach sink $sinks {
    lassign $sink pin kind vertex
    set time [arrival $vertex $corner]
    if {$time eq ""} { incr missing; continue }
    lappend times $time
    if {$late_pin eq "" || $time > $late} { set late $time; set late_pin [get_full_name $pin] }
    if {$early_pin eq "" || $time < $early} { set early $time; set early_pin [get_full_name $pin] }
    if {$kind eq "macro"} { dict set macro_times $corner [get_full_name $pin] $time }
  }
  if {$missing} { fail "$corner: $missing sinks without a clock arrival" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$late - $early}]
  set macro_values [dict values [dict get $macro_times $corner]]
  puts [format "%-5s insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps; macros %.1f to %.1f ps" \
    $corner $early $late $mean $skew [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  puts "      earliest $early_pin, latest $late_pin"
  if {$late > $max_insertion} {
    fail [format "%s: insertion %.1f ps at %s, limit %.0f ps" $corner $late $late_pin $max_insertion]
  } else {
    pass [format "%s: insertion at most %.1f ps" $corner $late]
  }
  if {$skew > $max_skew} {
    fail [format "%s: skew %.1f ps, limit %.0f ps" $corner $skew $max_skew]
  } else {
    pass [format "%s: skew %.1f ps" $corner $skew]
  }
  if {$corner eq $mean_corner} {
    if {$mean < $mean_low || $mean > $mean_high} {
      fail [format "%s: mean arrival %.1f ps outside %.0f to %.0f ps" $corner $mean $mean_low $mean_high]
    } else {
      pass [format "%s: mean arrival %.1f ps" $corner $mean]
    }
  }
}

# Macro clock gates
# Each macro clock pin must be driven by a clock gate whose enable is that macro's own ce_in,
# or the macro runs on every edge again. Hold and repair buffers, and the router's inverter
# pairs and inverter copies, may stand on either branch, so both are traced back through
# buffers and inverters to the net they start from, counting the inversions.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc unbuffered {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $inverted]
}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_net [[$inst findITerm clk] getNet]
  set enable_source [unbuffered [[$inst findITerm ce_in] getNet]]
  set driver [expr {$clock_net eq "NULL" ? "" : [driver_of $clock_net]}]
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    fail "[$inst getName]: clock pin not driven by a clock gate"
  } elseif {[unbuffered [[$driver findITerm ENA] getNet]] ne $enable_source || [lindex $enable_source 0] eq "NULL"} {
    fail "[$inst getName]: its clock gate [$driver getName] is not enabled by its ce_in"
  } else {
    incr gated
  }
}
if {$gated == 12} { pass "12 macro clock pins, each behind a gate enabled by its ce_in" }

if {[llength $failures]} {
  puts "clock check: [llength $failures] failures"
  exit 1
}
puts "clock check: passed"
