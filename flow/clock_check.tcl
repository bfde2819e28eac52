# Clock insertion and skew of htp_core at registers, gated branches and SRAM clock pins, one corner a session

source flow/settings.tcl
set_thread_count $threads

set corner [setting_from_env CLOCK_CHECK_CORNER slow]
set database [setting_from_env CLOCK_CHECK_DB $flow_dir/6_final.odb]
set out_dir [setting_from_env CLOCK_CHECK_OUT $flow_dir/reports]
set targets [setting_from_env CLOCK_TARGETS flow/clock_targets.tcl]
set spef_in [setting_from_env CLOCK_CHECK_SPEF ""]
set parasitics [setting_from_env CLOCK_CHECK_PARASITICS extracted]
if {$corner ni {slow fast}} {
  error "clock check: corner $corner is neither slow nor fast"
}
if {$parasitics ni {extracted global placement}} {
  error "clock check: parasitics $parasitics are none of extracted, global and placement"
}
source $targets

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_db $database
source flow/layer_rc.tcl

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Extracted wires, maximum RC at the slow corner and minimum at the fast one
# With several corners in one session a generated clock's latency mixes them,
# so each corner gets a session of its own.  A database from before routing
# is judged on global routes, or on placement estimates, which the report
# names.
file mkdir $out_dir
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set spef "placement estimates"
} elseif {$parasitics eq "global"} {
  set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set spef "global routes"
} elseif {$spef_in eq ""} {
  # Sign-off's extraction of the written layout (flow/extraction.tcl), whose
  # cut resistances the router's own extraction lacks: on run r18's layout
  # that one read the clock gates' region nets up to 0.28 ns early at ss
  source flow/extraction.tcl
  set stem $out_dir/clock_check_$corner
  write_def $stem.def
  extract_def $stem.def $stem $out_dir/clock_check_extraction_$corner.log
  set spef $out_dir/clock_check_$corner.spef
  file rename -force $stem.[expr {$corner eq "slow" ? "max" : "min"}].spef $spef
  file delete $stem.[expr {$corner eq "slow" ? "min" : "max"}].spef $stem.def
} else {
  set spef $spef_in
}
if {$parasitics eq "extracted"} {
  read_spef $spef
}

# Clock pins behind clock gates
# Each gate's output is followed through buffers, inverters and further gates.
set block [ord::get_db_block]
set gate_pattern {__s?dlclkp_}
set pass_pattern {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal[0-9a-z]+)_[0-9]+$}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp $gate_pattern [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated [dict create]
set queue {}
foreach gate $gates {
  lappend queue [[$gate findITerm GCLK] getNet]
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $gate_pattern $master] || [regexp $pass_pattern $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    } else {
      dict set gated [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
    }
  }
}

# Arrival at each clock pin, by clock and group
# A pin whose arrival is not a finite number fails the check.
set report [open $out_dir/clock_check_$corner.txt w]
set failures 0
proc result {line verdict} {
  global report failures
  if {$verdict ne "met"} {
    incr failures
  }
  puts $report "$line $verdict"
}
puts $report "clock check $corner corner, [file tail $database], parasitics [file tail $spef],\
  clock gates [llength $gates] with [dict size $gated] pins behind them"

foreach clock {core_clk link_clk} {
  if {![dict exists $clock_insertion_limits $clock $corner] || ![dict exists $clock_skew_limits $clock $corner]} {
    result "clock $clock no target at the $corner corner" FAIL
    continue
  }
  set insertion_limit [dict get $clock_insertion_limits $clock $corner]
  set skew_limit [dict get $clock_skew_limits $clock $corner]
  set groups [dict create all {} registers {} gated {} free {} sram {}]
  set untimed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp $gate_pattern $master]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend untimed $name
      continue
    }
    set entry [list $arrival $name]
    dict lappend groups all $entry
    if {$master eq $sram_master} {
      dict lappend groups sram $entry
    } elseif {[dict exists $gated $name]} {
      dict lappend groups registers $entry
      dict lappend groups gated $entry
    } else {
      dict lappend groups registers $entry
      dict lappend groups free $entry
    }
  }
  if {[llength $untimed]} {
    result "clock $clock pins without an arrival [llength $untimed], first [lindex $untimed 0]" FAIL
  }

  foreach group {all registers gated free sram} {
    set entries [lsort -real -index 0 [dict get $groups $group]]
    set count [llength $entries]
    if {$count == 0} {
      if {$group in [dict get $clock_groups_expected $clock]} {
        result [format "clock %s %-9s pins 0" $clock $group] "FAIL no pins found"
      } else {
        puts $report [format "clock %s %-9s pins 0" $clock $group]
      }
      continue
    }
    lassign [lindex $entries 0] earliest first_pin
    lassign [lindex $entries end] latest last_pin
    set total 0.0
    foreach entry $entries {
      set total [expr {$total + [lindex $entry 0]}]
    }
    set mean [expr {$total / $count}]
    set skew [expr {$latest - $earliest}]
    set verdict met
    if {$latest > $insertion_limit && $skew > $skew_limit} {
      set verdict "FAIL insertion and skew"
    } elseif {$latest > $insertion_limit} {
      set verdict "FAIL insertion"
    } elseif {$skew > $skew_limit} {
      set verdict "FAIL skew"
    }
    result [format "clock %s %-9s pins %5d insertion min %.3f mean %.3f max %.3f (limit %.2f) skew %.3f (limit %.2f) earliest %s latest %s" \
      $clock $group $count $earliest $mean $latest $insertion_limit $skew $skew_limit $first_pin $last_pin] $verdict
  }
}

puts $report "failures $failures"
close $report
puts [exec cat $out_dir/clock_check_$corner.txt]
if {$failures > 0} {
  exit 1
}
