# B1 ECO trial wiring on A0's database: a pin left on a trial net, and an A0 folder
# without its extraction, must each stop the ECO stage
source flow/settings.tcl
set a0_dir [setting_from_env A0_FLOW_DIR build/flow]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $a0_dir/6_final.odb
set block [ord::get_db_block]

# Trial procs as the ECO script has them
set channel [open flow/eco_b1.tcl]
set command ""
foreach line [split [read $channel] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc (trial_release|trial_connect|trial_net|trial_revert|read_a0_parasitics) } $command]} {
      eval $command
    }
    set command ""
  }
}
close $channel
set trial_original [dict create]
set trial_held [dict create]
set trial_nets [dict create]

set and2 {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_and2_2_0$} [$inst getName]]} {
    lappend and2 [$inst getName]
  }
}
lassign [lsort $and2] first second
set first [$block findInst $first]
set second [$block findInst $second]
set tie [[$first findITerm A] getNet]
set failures 0

# Clean trial: one input on a trial net and back
trial_connect [$first findITerm A] [trial_net clean]
trial_revert
if {[[$first findITerm A] getNet] ne $tie || ![$first isDoNotTouch]} {
  puts "clean trial: FAIL, [$first getName]/A not back on [$tie getName]"
  incr failures
} else {
  puts "clean trial: reverted"
}

# Leak: a pin joins a trial net outside the trial wiring
trial_connect [$first findITerm A] [trial_net leak]
set leaked [$second findITerm A]
$second setDoNotTouch 0
[$leaked getNet] setDoNotTouch 0
$leaked disconnect
$leaked connect [trial_net leak]
if {[catch {trial_revert} message]} {
  puts "leaked pin: caught ($message)"
} else {
  puts "leaked pin: FAIL, trial_revert passed"
  incr failures
}

# A0 folder without 6_final.max.spef and 6_final.min.spef
set a0_dir [file dirname [info script]]
if {[catch {read_a0_parasitics} message]} {
  puts "missing extraction: caught ($message)"
} else {
  puts "missing extraction: FAIL, read_a0_parasitics passed"
  incr failures
}
exit [expr {$failures > 0}]
