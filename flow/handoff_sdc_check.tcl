# Port timing of one mode and corner as sign-off times it, with the project SDC and its budget script (the
# reference) or with a hand-off SDC alone, which must match the reference

source flow/settings.tcl
set_thread_count $threads
set mode $::env(HANDOFF_SDC_MODE)
set corner $::env(HANDOFF_SDC_CORNER)
set reference $::env(HANDOFF_CHECK_REFERENCE)
set handoff [setting_from_env HANDOFF_CHECK_SDC ""]
set tolerance 0.001

# The hand-off file may not lean on the budget script
if {$handoff ne ""} {
  set channel [open $handoff]
  set text [read $channel]
  close $channel
  set leaks [regexp -all -inline {/opt/signoff|at_mean_arrival|mean_clock_arrival} $text]
  rename source ::handoff_check_source
  proc source {args} {
    if {[string match */opt/signoff/* [file normalize [lindex $args end]]]} {
      error "handoff check: the hand-off SDC sources [lindex $args end]"
    }
    uplevel 1 [list ::handoff_check_source {*}$args]
  }
}

# Layout as sign-off reads it, as flow/handoff_sdc.tcl does
read_lef $tech_lef
read_lef $cell_lef
read_lef [setting_from_env HANDOFF_SRAM_LEF $sram_lef]
read_liberty [set ${corner}_lib]
read_liberty [setting_from_env HANDOFF_SRAM_LIB $sram_lib]
read_def $flow_dir/final.def
read_spef $flow_dir/6_final.[expr {$corner eq "slow" ? "max" : "min"}].spef

# Constraints
if {$handoff eq ""} {
  set ::clock_tree_built 1
  set sdc [set ${mode}_sdc]
} else {
  set sdc $handoff
}
set load_error [catch {tee -variable messages [list read_sdc $sdc]} load_message]

# Worst slack, or "none", of the path ends that a search returns
proc worst {args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args] {
    set slack [get_property $path_end slack]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.6f $worst]}]
}

# Port path groups by clock, each port, and the whole design
proc port_slacks {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set lines {}
  foreach delay {max min} check {setup hold} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      lappend lines "$check inputs_to_$clock [worst -path_delay $delay -from $inputs -to [get_clocks $clock]]"
      lappend lines "$check ${clock}_to_outputs [worst -path_delay $delay -from [get_clocks $clock] -to $outputs]"
    }
    foreach port $inputs {
      lappend lines "$check from_port [get_full_name $port] [worst -path_delay $delay -from $port]"
    }
    foreach port $outputs {
      lappend lines "$check to_port [get_full_name $port] [worst -path_delay $delay -to $port]"
    }
    lappend lines [format "%s design %.6f" $check [sta::worst_slack -$delay]]
  }
  return $lines
}

# Constraint gaps that check_setup names, each with whether a path bounds it
proc setup_gaps {} {
  tee -variable text -quiet {check_setup -verbose}
  set lines {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
      set kind [string map {" " _} $heading]
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set port [get_ports -quiet $name]
    if {[regexp {input_port} $kind]} {
      set bound [worst -path_delay max -from $port]
    } elseif {[regexp {output_port} $kind]} {
      set bound [worst -path_delay max -to $port]
    } elseif {[llength $port]} {
      set bound [worst -path_delay max -to $port]
    } else {
      set bound [worst -path_delay max -to [get_pins -quiet $name]]
    }
    lappend lines "gap $kind $name [expr {$bound eq "none" ? "unbounded" : "bounded"}]"
  }
  return $lines
}

set lines {}
foreach line [split $messages \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend lines "message [string trim $line]"
  }
}
if {!$load_error} {
  lappend lines {*}[setup_gaps] {*}[port_slacks]
}

# Reference session: the report is the reference
if {$handoff eq ""} {
  if {$load_error} {
    error "handoff check: the project SDC did not load: $load_message"
  }
  file mkdir [file dirname $reference]
  set channel [open $reference w]
  puts $channel [join $lines \n]
  close $channel
  puts "handoff check reference $reference, [llength $lines] lines"
  exit 0
}

# Hand-off session against the reference
set channel [open $reference]
set expected {}
set messages_expected {}
foreach line [split [string trim [read $channel]] \n] {
  if {[regexp {^message (.*)$} $line -> text]} {
    dict set messages_expected $text 1
  } elseif {[regexp {^gap (\S+) (\S+) (\S+)$} $line -> kind name bound]} {
    dict set expected "gap $kind $name" $bound
  } elseif {[regexp {^(\S+ \S+(?: \S+)?) (\S+)$} $line -> key value]} {
    dict set expected $key $value
  } else {
    error "handoff check: unparsed reference line: $line"
  }
}
close $channel

set results {}
set failed 0
proc result {verdict text} {
  upvar results results failed failed
  lappend results "$verdict $text"
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
if {[llength $leaks]} {
  result FAIL "budget script named in the file: [lsort -unique $leaks]"
}
if {$load_error} {
  result FAIL "load: $load_message"
} else {
  foreach name {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands $name]]} {
      result FAIL "load: $name is defined after reading the file"
    }
  }
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      result FAIL "load: [get_name $clock] is not propagated"
    }
  }
}
set found {}
foreach line $lines {
  if {[regexp {^message (.*)$} $line -> text]} {
    if {![dict exists $messages_expected $text]} {
      result FAIL "load: $text"
    }
  } elseif {[regexp {^gap (\S+) (\S+) (\S+)$} $line -> kind name bound]} {
    dict set found "gap $kind $name" $bound
    if {$bound ne "bounded"} {
      result FAIL "unconstrained $kind $name"
    } elseif {![dict exists $expected "gap $kind $name"]} {
      result FAIL "gap $kind $name, not in the reference"
    }
  } elseif {[regexp {^(\S+ \S+(?: \S+)?) (\S+)$} $line -> key value]} {
    dict set found $key $value
  }
}
dict for {key value} $expected {
  if {[string match "gap *" $key]} {
    continue
  }
  if {![dict exists $found $key]} {
    result FAIL "$key missing, reference $value"
    continue
  }
  set actual [dict get $found $key]
  if {$value eq "none" && $actual eq "none"} {
    result PASS "$key none none"
  } elseif {$value eq "none" || $actual eq "none"} {
    result FAIL "$key $actual reference $value"
  } elseif {abs($actual - $value) > $tolerance} {
    result FAIL [format "%s %s reference %s differs by %.6f" $key $actual $value [expr {$actual - $value}]]
  } else {
    result PASS "$key $actual reference $value"
  }
}
if {![dict size $expected]} {
  result FAIL "the reference holds no slack"
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
set report [setting_from_env HANDOFF_CHECK_REPORT [file rootname $handoff].check.txt]
set channel [open $report w]
puts $channel [join $results \n]
puts $channel "handoff_sdc $verdict [file tail $handoff] against [file tail $reference]:\
  [llength $results] checked, $failed failed"
close $channel
foreach line $results {
  if {[string match FAIL* $line]} {
    puts $line
  }
}
puts "handoff_sdc $verdict [file tail $handoff]: [llength $results] checked, $failed failed"
exit [expr {$failed ? 1 : 0}]
