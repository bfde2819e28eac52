# Final database of htp_core: supplies, placement check, final timing and counts, DEF and netlist

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $flow_dir/5_route.odb

# Fill went in ahead of detailed routing; only the supplies are joined here
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $flow_dir/reports/final_antenna.rpt]

write_db $flow_dir/6_final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Final timing on extracted parasitics, per mode and corner
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
foreach {scene mode corner} $scenes {
  define_scene $scene -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
}
set_mode func
extract_parasitics -ext_model_file $rc_rules_max
write_spef $flow_dir/6_final.max.spef
extract_parasitics -ext_model_file $rc_rules_min
write_spef $flow_dir/6_final.min.spef
foreach {scene mode corner} $scenes {
  read_spef -corner $scene $flow_dir/6_final.[expr {$corner eq "slow" ? "max" : "min"}].spef
}

# Counts by kind of cell
set kinds {tap tapvpwrvgnd fill {fill_|decap_} diode diode_ clock_buffer {clkbuf_|clkinv_}}
set counts [dict create logic 0 macro 0 tap 0 fill 0 diode 0 clock_buffer 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set kind logic
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } else {
    foreach {name pattern} $kinds {
      if {[regexp $pattern $master]} {
        set kind $name
        break
      }
    }
  }
  dict incr counts $kind
}

set summary [open $flow_dir/reports/final_summary.txt w]
dict for {kind count} $counts {
  puts $summary "cells_$kind $count"
}
puts $summary "antennas $antennas"
foreach {scene mode corner} $scenes {
  puts $summary [clock_slack_line $scene max]
  puts $summary [clock_slack_line $scene min]
}
close $summary

set report $flow_dir/reports/final_timing.rpt
report_clock_skew -scenes func_slow -digits 3 > $report
report_clock_latency -scenes func_slow -digits 3 >> $report
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
