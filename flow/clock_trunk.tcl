# core_clk trunk of htp_core, sourced by the tree stage ahead of the tree builder

# The builder's own top levels wandered across the SRAM field, 4.9 mm of path
# to an SRAM 1.9 mm from the port, so the trunk follows the channels instead
# and reaches the farthest taps along a shortest path.

# Trunk
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set rib_pitch 370.0
set trunk_segment 1200.0
set strip_tap_pitch 250.0

# Clock gates
# A gate moves to the middle of its registers when it stands further away, and
# a tap region with fewer registers of a gate joins its nearest larger region.
set gate_move_min 50.0
set region_min 4
set gate_direct_reach 40.0

# Delay cells for the balance, with their delay into a tap at the slow corner in ns
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 1.00
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.60
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.45
  sky130_fd_sc_hd__clkbuf_2 0.22
  sky130_fd_sc_hd__clkbuf_1 0.16
}

# Sizes of a branch's own cell, fastest first
# Taps, region buffers and clock gates stay at their strongest, and only delay
# cells balance them here: the ECO stage's balance cannot size a cell up again
# where its row has no room, and gates and buffers sized down on estimates made
# the latest branches of the routed trials (r18).
set branch_sizes {
  clkbuf {sky130_fd_sc_hd__clkbuf_16}
  sdlclkp {sky130_fd_sc_hd__sdlclkp_4}
}
set balance_tolerance 0.03

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Channels of the SRAM field
set field_x0 inf
set macro_lefts {}
set macro_rights {}
set macro_bottoms {}
set macro_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set field_x0 [expr {min($field_x0, [$box xMin] / double($dbu))}]
  lappend macro_lefts [expr {[$box xMin] / double($dbu)}]
  lappend macro_rights [expr {[$box xMax] / double($dbu)}]
  lappend macro_bottoms [expr {[$box yMin] / double($dbu)}]
  lappend macro_tops [expr {[$box yMax] / double($dbu)}]
}
set macro_bottoms [lsort -real -unique $macro_bottoms]
set macro_tops [lsort -real -unique $macro_tops]
if {[llength $macro_bottoms] != $field_rows || [llength $macro_tops] != $field_rows} {
  error "clock trunk: the SRAMs stand in [llength $macro_bottoms] rows, not $field_rows"
}
set channel_ys [list [expr {([lindex $macro_tops end] + $core_y1) / 2}]]
for {set row [expr {$field_rows - 1}]} {$row > 0} {incr row -1} {
  lappend channel_ys [expr {([lindex $macro_tops [expr {$row - 1}]] + [lindex $macro_bottoms $row]) / 2}]
}
lappend channel_ys [expr {($core_y0 + [lindex $macro_bottoms 0] - $macro_halo) / 2}]
set macro_lefts [lsort -real -unique $macro_lefts]
set macro_rights [lsort -real -unique $macro_rights]
set spine_x [expr {([lindex $macro_rights 0] + [lindex $macro_lefts 1]) / 2}]
set strip_edge [expr {$field_x0 - $macro_halo - 12.0}]
set strip_x [expr {($core_x0 + $strip_edge) / 2}]
set strip_y0 [expr {[lindex $macro_bottoms 0] - $macro_halo}]
set strip_y1 [expr {$core_y1 - $keepout_size}]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# One buffer centred on x and y and fed from net; returns its output net
proc trunk_cell {name master_name net x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [to_dbu [expr {$x - [$master getWidth] / 2.0 / $::dbu}]] \
    [to_dbu [expr {$y - [$master getHeight] / 2.0 / $::dbu}]]
  $inst setPlacementStatus PLACED
  # The net takes its own name: a Verilog module cannot hold a wire and a
  # cell of one name, and sign-off's netlist reader stopped on them (r19)
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $output
}

# Taps: name, input net, output net, x, y
set taps {}
proc tap {name net x y} {
  global taps tap_buffer
  set output [trunk_cell $name $tap_buffer $net $x $y]
  lappend taps [list $name $net $output $x $y]
}

# A rib along y from x_from to x_to: a buffer at x_from and one after each
# trunk_segment, and taps every rib_pitch on the segment that passes them
proc rib {name net y x_from x_to} {
  global rib_pitch trunk_segment trunk_buffer
  set length [expr {abs($x_to - $x_from)}]
  set direction [expr {$x_to >= $x_from ? 1 : -1}]
  set drivers [expr {max(1, int(ceil($length / $trunk_segment)))}]
  set segments {}
  for {set index 1} {$index <= $drivers} {incr index} {
    set x [expr {$x_from + $direction * $length * ($index - 1) / $drivers}]
    set net [trunk_cell ${name}_$index $trunk_buffer $net $x $y]
    lappend segments $x $net
  }
  set count [expr {max(1, int(ceil($length / $rib_pitch)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x_from + $direction * $length * ($index - 0.5) / $count}]
    foreach {start segment} $segments {
      if {($x - $start) * $direction >= 0} {
        set net $segment
      }
    }
    tap ${name}_tap$index $net $x [expr {$y + 4.0}]
  }
  return [lindex $segments end]
}

proc center {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc port_location {name} {
  lassign [[$::block findBTerm $name] getFirstPinLocation] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Root, north rib, spine, row ribs and strip taps
# The spine runs down the first column channel and is repeated at every
# second row channel.  At each row channel two rib buffers listen on the
# passing spine net, one for the rib east and one for the rib west, and the
# west rib's end feeds the strip taps nearest to that channel.  Along the
# strip's east edge the spine had to pass the gap between keep-out and field,
# the most crowded spot of the die: there the root net left global routing at
# 0.85 pF, four times its estimate, once timing repair had run.
set port_net [[$block findBTerm core_clk] getNet]
lassign [port_location core_clk] port_x port_y
set root_y [lindex $channel_ys 0]
set root [trunk_cell clk_trunk_core_root $trunk_buffer $port_net $port_x $root_y]
rib clk_trunk_core_north $root $root_y $port_x $core_x1
set spine_net $root
set strip_count [expr {int(ceil(($strip_y1 - $strip_y0) / $strip_tap_pitch))}]
set strip_ys {}
for {set index 1} {$index <= $strip_count} {incr index} {
  lappend strip_ys [expr {$strip_y0 + ($strip_y1 - $strip_y0) * ($index - 0.5) / $strip_count}]
}
set rows [expr {[llength $channel_ys] - 1}]
for {set row 1} {$row <= $rows} {incr row} {
  set y [lindex $channel_ys $row]
  if {$row % 2 == 0 && $row < $rows} {
    set spine_net [trunk_cell clk_trunk_core_spine$row $trunk_buffer $spine_net $spine_x $y]
  }
  rib clk_trunk_core_row$row $spine_net $y $spine_x $core_x1
  set west_net [rib clk_trunk_core_row${row}_west $spine_net $y $spine_x [expr {$field_x0 - $macro_halo}]]
  set upper [expr {$row == 1 ? inf : ([lindex $channel_ys [expr {$row - 1}]] + $y) / 2}]
  set lower [expr {$row == $rows ? -inf : ([lindex $channel_ys [expr {$row + 1}]] + $y) / 2}]
  set strip_net ""
  foreach strip_y $strip_ys index [lsearch -all $strip_ys *] {
    if {$strip_y <= $upper && $strip_y > $lower} {
      if {$strip_net eq ""} {
        set strip_net [trunk_cell clk_trunk_core_strip$row $trunk_buffer $west_net $strip_edge [expr {$y + 8.0}]]
      }
      tap clk_trunk_core_strip_tap[expr {$index + 1}] $strip_net $strip_x $strip_y
    }
  }
}

proc nearest_tap {x y} {
  set best ""
  foreach entry $::taps {
    lassign $entry name input output tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

# Clock gates
set gates {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match *lclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

# Each gate to the middle of its registers
# Placement leaves a gate beside its enable logic, up to 1.2 mm away.
foreach gate $gates {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_move_min * $dbu} {
    $gate setLocation $x $y
  }
}

# Region buffers behind a clock gate, one for each tap region that holds its registers
# A gate's registers spread as far as its enable's fanout does, 1.2 mm of the
# south band for a packet FIFO entry, and its own tree then came out 0.9 ns
# deeper than a tap's.  A copy of the gate in each region shortened the trees
# by 1 ns, but the equivalence check then gave no answer (540 registers
# without a partner), so the gate keeps its one latch.  It drives a clkbuf_16
# beside it, which feeds one buffer in the middle of each region's registers.
set region_buffers {}
set split_gates {}
foreach gate $gates {
  set groups [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      set tap [nearest_tap {*}[center $load]]
      dict lappend groups [lindex $tap 0] $load
    }
  }
  set large {}
  dict for {name loads} $groups {
    if {[llength $loads] >= $region_min} {
      lappend large $name
    }
  }
  if {[llength $large] < 2} {
    continue
  }

  # Small groups join the large group whose tap is nearest to their own
  dict for {name loads} $groups {
    if {$name in $large} {
      continue
    }
    lassign [lsearch -inline -index 0 $taps $name] tap input output x y
    set best ""
    foreach other $large {
      lassign [lsearch -inline -index 0 $taps $other] other_tap other_input other_output other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    dict lappend groups $best {*}$loads
    dict unset groups $name
  }

  # Driver beside the gate, then one buffer a region
  set gate_name [string map {\\ "" \[ _ \] _ . _} [$gate getName]]
  lassign [$gate getLocation] gate_x gate_y
  set driver_net [trunk_cell clk_region_${gate_name} $tap_buffer [[$gate findITerm GCLK] getNet] \
    [expr {$gate_x / double($dbu) + 12.0}] [expr {$gate_y / double($dbu)}]]
  dict for {name loads} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [center $load] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set region_name clk_region_${gate_name}_[string map {clk_trunk_core_ ""} $name]
    set region_net [trunk_cell $region_name $tap_buffer $driver_net \
      [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    foreach load $loads {
      $load disconnect
      $load connect $region_net
    }
    lappend region_buffers [$block findInst $region_name]
  }
  lappend split_gates [$gate getName]
}

# Registers and clock gates onto the nearest tap
# A clock gate that stands in its tap's channel listens on the tap's trunk net
# itself: the packet FIFO's sixteen entry gates in the south band came out
# latest of all branches behind a feeder (5.5 ns at ss on the routed trial
# r14, before any delay cell), and the feeder was 0.36 ns of it.  Clock gates
# further away share a feeder buffer beside the tap on the same trunk net, so
# that the rib carries one pin for all of them.
set gate_nets {}
set feeders [dict create]
set moved 0
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} {
    continue
  }
  lassign [nearest_tap {*}[center $iterm]] name input output tap_x tap_y
  $iterm disconnect
  lassign [center $iterm] pin_x pin_y
  if {[string match *lclkp* [[$inst getMaster] getName]] && abs($pin_y - $tap_y) <= $gate_direct_reach} {
    $iterm connect $input
    if {[$inst getName] ni $split_gates} {
      lappend gate_nets [[$inst findITerm GCLK] getNet]
    }
  } elseif {[string match *lclkp* [[$inst getMaster] getName]]} {
    if {![dict exists $feeders $name]} {
      dict set feeders $name [trunk_cell ${name}_gates $tap_buffer $input [expr {$tap_x + 8.0}] $tap_y]
    }
    $iterm connect [dict get $feeders $name]
    if {[$inst getName] ni $split_gates} {
      lappend gate_nets [[$inst findITerm GCLK] getNet]
    }
  } else {
    $iterm connect $output
  }
  incr moved
}
foreach buffer $region_buffers {
  lappend gate_nets [[$buffer findITerm X] getNet]
}
set tap_nets {}
foreach entry $taps {
  lappend tap_nets [lindex $entry 2]
}
puts "clock trunk: [llength $taps] taps, [llength $gates] clock gates on the trunk,\
  [llength $split_gates] of them with [llength $region_buffers] region buffers, $moved pins moved"


# Branches, each a tap or a clock gate: name and input pin
set branches {}
foreach entry $taps {
  lappend branches [list [lindex $entry 0] A]
}
foreach gate $gates {
  if {[$gate getName] ni $split_gates} {
    lappend branches [list [$gate getName] CLK]
  }
}
foreach buffer $region_buffers {
  lappend branches [list [$buffer getName] A]
}

# Clock pins behind a net, through buffers and delay cells
proc clock_pins_behind {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Arrival at every core_clk clock pin
proc clock_pin_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set arrivals [string map {\\ ""} [get_full_name $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# Earliest and latest arrival behind each branch, as the mean of the placement
# estimate and fresh global routes
# On the routed layout of a first trial the branches' extracted arrivals
# spread 0.45 ns.  Global routes had foretold them with a standard deviation
# of 0.075 ns, too late on the long trunk nets to the south, placement
# estimates with 0.057 ns, too early there, and the mean of both with 0.034 ns.
proc branch_arrivals {} {
  global branches block
  estimate_parasitics -placement
  set placed [clock_pin_arrivals]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set arrivals [dict create]
  dict for {pin arrival} [clock_pin_arrivals] {
    if {[dict exists $placed $pin]} {
      dict set arrivals $pin [expr {($arrival + [dict get $placed $pin]) / 2}]
    }
  }
  set result [dict create]
  foreach branch $branches {
    set inst [$block findInst [lindex $branch 0]]
    set output [expr {[string match *lclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
    set earliest inf
    set latest -inf
    foreach pin [clock_pins_behind [[$inst findITerm $output] getNet]] {
      if {[dict exists $arrivals $pin]} {
        set earliest [expr {min($earliest, [dict get $arrivals $pin])}]
        set latest [expr {max($latest, [dict get $arrivals $pin])}]
      }
    }
    if {$latest > -inf} {
      dict set result [lindex $branch 0] [list $earliest $latest]
    }
  }
  return $result
}

proc resize_branch {inst step} {
  global branch_sizes
  set master [[$inst getMaster] getName]
  set family [expr {[string match *lclkp* $master] ? "sdlclkp" : "clkbuf"}]
  set sizes [dict get $branch_sizes $family]
  set index [expr {[lsearch -exact $sizes $master] + $step}]
  if {$index < 0 || $index >= [llength $sizes] || [lsearch -exact $sizes $master] < 0} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
  return 1
}

set balance_serial 0

# Branches balanced to the middle of their arrivals
# Each round measures every branch on fresh estimates, since incremental
# routes drifted 0.1 ns from a later global route.  A branch whose middle lies
# more than the tolerance before the target gets a delay cell ahead of it, or
# one size down where the deficit is smaller than any delay cell.  A branch
# after it goes one size up, or else its last delay cell is made faster or
# taken out.  The target is the latest branch of the first round, after the
# clock gates have been sized up, or any later branch that cannot be made
# earlier.  A cell's delay is taken from the table until a round has measured
# it.
proc balance_branches {rounds} {
  global branches pad_cells balance_tolerance block balance_target branch_sizes
  if {![info exists balance_target]} {
    foreach branch $branches {
      set inst [$block findInst [lindex $branch 0]]
      if {[string match *lclkp* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $branch_sizes sdlclkp] 0]]
      }
    }
    detailed_placement
  }
  set delays [dict create {*}$pad_cells]
  set pads [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [branch_arrivals]
    set middles [dict create]
    set earliest inf
    set latest -inf
    dict for {name range} $arrivals {
      lassign $range low high
      dict set middles $name [expr {($low + $high) / 2}]
      set earliest [expr {min($earliest, $low)}]
      set latest [expr {max($latest, $high)}]
    }
    if {![info exists balance_target]} {
      set balance_target [tcl::mathfunc::max {*}[dict values $middles]]
    }

    # The target follows a branch that the cells ahead of the others have
    # made later and that has no delay cell or smaller size to give up.
    dict for {name middle} $middles {
      set inst [$block findInst $name]
      set input [$inst findITerm [lindex [lsearch -exact -inline -index 0 $branches $name] 1]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set driver [[$input getNet] getFirstOutput]
      set padded [expr {$driver ne "NULL" && [string match clk_pad_* [[$driver getInst] getName]]}]
      set master [[$inst getMaster] getName]
      if {!$padded && $master in {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__sdlclkp_4}} {
        set balance_target [expr {max($balance_target, $middle)}]
      }
    }

    # Mean measured delay of each kind of cell that the last round added
    set measured [dict create]
    dict for {name pad} $pads {
      lassign $pad cell before
      if {[dict exists $middles $name]} {
        dict lappend measured $cell [expr {[dict get $middles $name] - $before}]
      }
    }
    dict for {cell values} $measured {
      dict set delays $cell [expr {max(0.05, [tcl::mathop::+ {*}$values] / [llength $values])}]
    }
    set pads [dict create]
    puts [format "clock balance: round %d, pins from %.3f to %.3f ns, branch middles from %.3f to %.3f ns, target %.3f" \
      $round $earliest $latest [tcl::mathfunc::min {*}[dict values $middles]] \
      [tcl::mathfunc::max {*}[dict values $middles]] $balance_target]
    set order [lsort -real -decreasing -stride 2 -index 1 $middles]
    puts "clock balance: latest [lrange $order 0 5] earliest [lrange $order end-5 end]"
    if {$round == $rounds} {
      break
    }

    set padded 0
    set removed 0
    set resized 0
    dict for {name middle} $middles {
      set inst [$block findInst $name]
      set input [$inst findITerm [lindex [lsearch -exact -inline -index 0 $branches $name] 1]]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "clock balance: branch $name has no input net"
        continue
      }
      set deficit [expr {$balance_target - $middle}]
      set driver [[$input getNet] getFirstOutput]
      set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$deficit < -$balance_tolerance} {
        set pad_delay inf
        if {$driver_inst ne "NULL" && [string match clk_pad_* [$driver_inst getName]]} {
          set pad_delay [dict get $delays [[$driver_inst getMaster] getName]]
        }
        # The delay cell ahead of it is kept, made faster or taken out,
        # whichever leaves it nearest the target.
        set choice keep
        set best [expr {-$deficit}]
        if {$pad_delay < inf} {
          foreach {candidate nominal} $pad_cells {
            set error [expr {abs($deficit + $pad_delay - [dict get $delays $candidate])}]
            if {[dict get $delays $candidate] < $pad_delay && $error < $best} {
              set choice $candidate
              set best $error
            }
          }
          if {abs($deficit + $pad_delay) < $best} {
            set choice remove
          }
        }
        if {[resize_branch $inst -1]} {
          incr resized
        } elseif {$choice ni {keep remove}} {
          $driver_inst swapMaster [[ord::get_db] findMaster $choice]
          incr resized
        } elseif {$choice eq "remove"} {
          set upstream [[$driver_inst findITerm A] getNet]
          $input disconnect
          $input connect $upstream
          set old_net [[$driver_inst findITerm X] getNet]
          odb::dbInst_destroy $driver_inst
          odb::dbNet_destroy $old_net
          incr removed
        }
        continue
      }
      if {$deficit <= $balance_tolerance} {
        continue
      }
      set cell ""
      foreach {candidate nominal} $pad_cells {
        if {[dict get $delays $candidate] <= $deficit + $balance_tolerance / 2} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        if {[resize_branch $inst 1]} {
          incr resized
        }
        continue
      }
      lassign [center $input] x y
      set net [$input getNet]
      incr ::balance_serial
      set pad_name "clk_pad_[string map {clk_trunk_ "" . _ \\ "" \[ _ \] _} $name]_$::balance_serial"
      $input disconnect
      set pad_net [trunk_cell $pad_name $cell $net [expr {$x - 6.0}] $y]
      $input connect $pad_net
      dict set pads $name [list $cell $middle]
      incr padded
    }
    puts "clock balance: round $round, $padded delay cells added, $removed taken out, $resized branches resized"
    if {$padded == 0 && $removed == 0 && $resized == 0} {
      break
    }
    detailed_placement
  }
}

# Clock gates onto the earliest trunk net within reach
# A gate's branch runs through the gate, and for a gate over several tap
# regions through its driver and a region buffer as well, where a tap's runs
# through the tap alone: on r34's placement the region buffers' inputs came
# 1.6 ns after the taps' inputs, and those branches set the balance's target
# 0.7 ns later than the taps' latest (r35).  Delay cells can only make a
# branch later, so each gate listens on the trunk net, of any level, whose
# driver's output comes earliest once the wire to the gate is counted, among
# the nets that pass within gate_listen_reach of it; a tap's output net is
# none of them.  Joining nets further away, level by level, loaded the spine
# with 20 gates and made every tap 1.4 ns later (r37).  A feeder left without loads goes.
# The gates stand at their strongest size first.
set gate_listen_reach 500.0
set gate_listen_wire 0.3
proc choose_gate_nets {} {
  global gates block branch_sizes gate_listen_reach gate_listen_wire dbu
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster [lindex [dict get $branch_sizes sdlclkp] 0]]
  }
  detailed_placement
  estimate_parasitics -placement
  # Trunk nets: driver output arrival and the places of their pins
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clk_trunk_* $name] || [regexp {_tap[0-9]+$} $name]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set arrival [get_property [get_pins "$name/X"] arrival_max_rise]
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [center $iterm]
    }
    lappend candidates [list $net $arrival $points]
  }
  set moved 0
  foreach gate $gates {
    set clock [$gate findITerm CLK]
    lassign [center $clock] gate_x gate_y
    set current [$clock getNet]
    set best ""
    set best_estimate inf
    set current_estimate inf
    foreach candidate $candidates {
      lassign $candidate net arrival points
      set distance inf
      foreach point $points {
        lassign $point x y
        if {[$net getName] eq [$current getName] && abs($x - $gate_x) + abs($y - $gate_y) < 1.0} {
          continue
        }
        set distance [expr {min($distance, abs($x - $gate_x) + abs($y - $gate_y))}]
      }
      set estimate [expr {$arrival + $distance / 1000.0 * $gate_listen_wire}]
      if {[$net getName] eq [$current getName]} {
        set current_estimate $estimate
      }
      if {$distance <= $gate_listen_reach && $estimate < $best_estimate} {
        set best $net
        set best_estimate $estimate
      }
    }
    if {$best eq "" || [$best getName] eq [$current getName] || $best_estimate > $current_estimate - 0.05} {
      continue
    }
    puts [format "clock trunk: %s from %s (%.3f ns) to %s (%.3f ns)" [$gate getName] [$current getName] \
      $current_estimate [$best getName] $best_estimate]
    $clock disconnect
    $clock connect $best
    incr moved
    set driver [$current getFirstOutput]
    set loads 0
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && $driver ne "NULL"} {
      set driver_inst [$driver getInst]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $current
      set index 0
      foreach candidate $candidates {
        if {[lindex $candidate 0] eq $current} {
          set candidates [lreplace $candidates $index $index]
          break
        }
        incr index
      }
    }
  }
  puts "clock trunk: $moved of [llength $gates] clock gates listen on an earlier trunk net"
}

# Cells of the core_clk tree: buffers, delay cells and clock gates behind the port
proc core_clock_cells {} {
  set cells {}
  set queue [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
        lappend cells $inst
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[string match *lclkp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells $inst
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}
