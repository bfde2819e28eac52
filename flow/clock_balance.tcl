# Balance of the core_clk trunk's branches on the routed block's extraction
#
# Sourced by the ECO stage.  A branch is a cell of the designed trunk
# (flow/clock_trunk.tcl) below which the tree builder grew a tree of its own:
# a tap, a clock gate, or a region buffer behind a clock gate.  The tree stage
# balances the branches on estimates with delay cells (clk_pad_*) ahead of
# them; routed, the branches' middles still spread by 0.45 ns at ss (run
# r18).  The ECO stage therefore runs rounds of this balance, each on the
# extraction of the last routed round: read each branch's middle arrival, late
# at the slow corner and early at the fast one (the derates scale both alike),
# change the delay cells of the branches that miss the targets, route and
# extract again.  A new kind for a delay cell keeps its instance and
# connections, so the session's reading of it holds; a cell put in or taken
# out rewires a net, whose extraction the session then no longer has, so the
# next round judges it.

# Kinds that a delay cell may take
set balance_pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
}

# Rounds, each routed and extracted; they stop once the tree meets the
# targets.  With the gates on earlier trunk nets five rounds ended 0.376 ns
# apart at ss, with every branch 0.05 ns later a round (r37).
set clock_balance_passes 8

# The targets stay this far below the insertion limit of the clock check
# (flow/clock_targets.tcl): the slow aim that a branch may miss by (0.06),
# half a branch's spread (0.01), the final stage's change (0.014 in run r20)
# and 0.016 in hand.  At 0.08, a branch within its aim came out 2 ps over
# the limit (r20).
set balance_insertion_margin 0.10

# A late branch's own cell, region driver or clock gate may grow by this much
# beyond the room beside it, in database units (none: cells that grew into
# their neighbours were moved by legalization and came out later, r18)
set balance_shift 0

# No branch's latest pin may come later than this below the insertion limit
# at the slow corner, whatever the aim allows: the final stage and sign-off's
# extraction read the latest pin 14 ps after the last round did, and a
# branch within the aim of the capped target came out 2 ps over the limit
# (run r20)
set balance_late_margin 0.05

# The rounds stop once the routed reading meets the clock check's targets
# with this much in hand, in ns: the final stage moved the latest pin by up
# to 14 ps (r20), and a round that changes a tree that meets them can only
# make it worse: r22's trial read 5.471 ns at the latest pin and 0.271 ns of
# skew after its fourth round, and 5.549 ns after the fifth.
# At ff the final stage moved the skew by 12 ps after a round that met the
# targets (r37's trial: 0.126 to 0.138 ns), so ff keeps 15 ps in hand.
set balance_final_allowance {insertion 0.02 skew_slow 0.02 skew_fast 0.015}

# Kinds tried in place on a branch that misses, each round
set balance_trials 6
set balance_serial 0

# Miss allowed to a branch's middle at each corner, in ns, both ways: the
# builder's trees below the branches spread by up to 0.05 ns within
# themselves, and skew counts every pin
set balance_skew_aim {slow 0.06 fast 0.03}

proc balance_pin_name {iterm} {
  return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc balance_is_tree_cell {master} {
  return [regexp {__(clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9])_[0-9]+$} $master]
}

# Output terminal of a clock tree cell, or NULL
proc balance_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lclkp* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[balance_is_tree_cell $master]} {
    return [$inst findITerm X]
  }
  return NULL
}

proc balance_input {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match *lclkp* $master] ? "CLK" : "A"}]]
}

# Cells of the core_clk tree, root first
proc balance_tree_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [balance_output $inst]
      if {$output eq "NULL" || $iterm eq $output} {
        continue
      }
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      lappend cells $inst
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $cells
}

# Branches: trunk cells that drive a cell of the builder (clkbuf_*) or a clock
# pin directly, and that the builder did not place itself
proc balance_branches_of_tree {} {
  set branches {}
  foreach inst [balance_tree_cells] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [string match clk_pad_* $name]} {
      continue
    }
    set net [[balance_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set root 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match *__diode_* [[$load getMaster] getName]]} {
        continue
      }
      if {[string match clkbuf_* [$load getName]] || [balance_output $load] eq "NULL"} {
        set root 1
      }
    }
    if {$root} {
      lappend branches $inst
    }
  }
  return $branches
}

# Clock pins behind a net, through tree cells but not clock gates' latches
proc balance_pins_behind {net} {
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
      set output [balance_output $inst]
      if {$output ne "NULL" && [[$iterm getMTerm] getName] in {A CLK} && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {$output eq "NULL" && ![string match *__diode_* [[$inst getMaster] getName]]} {
        lappend pins [balance_pin_name $iterm]
      }
    }
  }
  return $pins
}

# Middle of each branch's clock pin arrivals: late at the slow corner, early at the fast one
proc balance_measure {branches} {
  set result [dict create]
  foreach inst $branches {
    set pins [get_pins -quiet [balance_pins_behind [[balance_output $inst] getNet]]]
    if {![llength $pins]} {
      continue
    }
    set slow_low inf
    set slow_high -inf
    set fast_low inf
    set fast_high -inf
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        continue
      }
      set slow_low [expr {min($slow_low, $late)}]
      set slow_high [expr {max($slow_high, $late)}]
      set fast_low [expr {min($fast_low, $early)}]
      set fast_high [expr {max($fast_high, $early)}]
    }
    if {$slow_high == -inf} {
      continue
    }
    dict set result [$inst getName] [list [expr {($slow_low + $slow_high) / 2}] [expr {($fast_low + $fast_high) / 2}] \
      $slow_low $slow_high $fast_low $fast_high]
  }
  return $result
}

proc balance_spread {measured} {
  set lows {}
  set highs {}
  set fast_lows {}
  set fast_highs {}
  dict for {name entry} $measured {
    lassign $entry slow fast slow_low slow_high fast_low fast_high
    lappend lows $slow_low
    lappend highs $slow_high
    lappend fast_lows $fast_low
    lappend fast_highs $fast_high
  }
  return [format "slow %.3f to %.3f (%.3f), fast early %.3f to %.3f (%.3f)" \
    [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
    [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}] \
    [tcl::mathfunc::min {*}$fast_lows] [tcl::mathfunc::max {*}$fast_highs] \
    [expr {[tcl::mathfunc::max {*}$fast_highs] - [tcl::mathfunc::min {*}$fast_lows]}]]
}

# Delay of each kind of delay cell already in the tree, at both corners: the
# median over its instances of the arrival at its output less that at its input
proc balance_pad_delays {} {
  set samples [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clk_pad_* [$inst getName]]} {
      continue
    }
    set in [get_pins -quiet [balance_pin_name [balance_input $inst]]]
    set out [get_pins -quiet [balance_pin_name [balance_output $inst]]]
    if {![llength $in] || ![llength $out]} {
      continue
    }
    set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
    set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
    dict lappend samples [[$inst getMaster] getName] [list $slow $fast]
  }
  set delays [dict create]
  dict for {master list} $samples {
    set slows [lsort -real [lmap entry $list {lindex $entry 0}]]
    set fasts [lsort -real [lmap entry $list {lindex $entry 1}]]
    set middle [expr {[llength $list] / 2}]
    dict set delays $master [list [lindex $slows $middle] [lindex $fasts $middle] [llength $list]]
  }
  return $delays
}

# The chain ahead of a branch's input, last cell next to the input
proc balance_insert_chain {inst chain serial} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [balance_input $inst]
  lassign [$input getAvgXY] found x y
  set net [$input getNet]
  set count 0
  set step [expr {round(6.0 * $dbu)}]
  set index [llength $chain]
  foreach cell $chain {
    set master [[ord::get_db] findMaster $cell]
    set name [format "clk_pad_%s_b%d_%d" [string map {. _ \\ "" \[ _ \] _ / _} [$inst getName]] $serial $count]
    set pad [odb::dbInst_create $block $master $name]
    $pad setLocation [expr {$x - $index * $step - [$master getWidth]}] [expr {$y - [$master getHeight] / 2}]
    $pad setPlacementStatus PLACED
    # A net named apart from its cell, which Verilog requires (r19)
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $output
    set net $output
    incr count
    incr index -1
  }
  if {$count} {
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $net
  }
  return $count
}

# Delay cells ahead of a branch, upstream first
proc balance_chain_of {inst} {
  set chain {}
  set iterm [balance_input $inst]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_pad_* [[$driver getInst] getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set iterm [balance_input [$driver getInst]]
  }
  return $chain
}

# Delays of the kinds at a branch's input, slow late and fast early, where the
# tree has no instance of a kind to measure: measured on r14's routed trial,
# or estimated for the kinds that it lacked
set balance_pad_defaults {
  sky130_fd_sc_hd__clkdlybuf4s50_1 {0.905 0.312}
  sky130_fd_sc_hd__clkdlybuf4s50_2 {0.95 0.32}
  sky130_fd_sc_hd__dlygate4sd3_1 {1.0 0.35}
  sky130_fd_sc_hd__dlygate4sd2_1 {0.75 0.25}
  sky130_fd_sc_hd__dlygate4sd1_1 {0.55 0.18}
  sky130_fd_sc_hd__clkdlybuf4s25_1 {0.511 0.158}
  sky130_fd_sc_hd__clkdlybuf4s25_2 {0.55 0.17}
  sky130_fd_sc_hd__clkdlybuf4s18_1 {0.434 0.136}
  sky130_fd_sc_hd__clkdlybuf4s18_2 {0.47 0.145}
  sky130_fd_sc_hd__clkdlybuf4s15_1 {0.40 0.125}
  sky130_fd_sc_hd__clkbuf_4 {0.25 0.075}
  sky130_fd_sc_hd__clkbuf_2 {0.189 0.060}
  sky130_fd_sc_hd__clkbuf_1 {0.269 0.061}
}

# Room to the right of each delay cell in its row, in database units: the
# distance from its right edge to the next cell, the row's end or a macro's
# halo.  A kind no wider than the cell and that room leaves it where it stands.
proc balance_room {pads} {
  set block [ord::get_db_block]
  set wanted [dict create]
  foreach pad $pads {
    lassign [$pad getLocation] x y
    dict lappend wanted $y $pad
  }
  set room [dict create]
  if {![dict size $wanted]} {
    return $room
  }
  set edges [dict create]
  set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict for {y list} $wanted {
        if {$y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
          dict lappend edges $y [expr {[$box xMin] - $halo}]
        }
      }
    } elseif {[dict exists $wanted [$box yMin]]} {
      dict lappend edges [$box yMin] [$box xMin]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dict exists $wanted [$box yMin]]} {
      dict lappend edges [$box yMin] [$box xMax]
    }
  }
  foreach pad $pads {
    lassign [$pad getLocation] x y
    set right [expr {$x + [[$pad getMaster] getWidth]}]
    set next inf
    foreach edge [dict get $edges $y] {
      if {$edge >= $right && $edge < $next} {
        set next $edge
      }
    }
    dict set room [$pad getName] [expr {$next == inf ? 0 : $next - $right}]
  }
  return $room
}

# Whether the branches' pins meet core_clk's insertion limits at both corners
# and its skew limits, with the final stage's allowance
proc balance_met {measured} {
  if {![dict size $measured]} {
    return 0
  }
  set lows {}
  set highs {}
  set fast_lows {}
  set fast_highs {}
  dict for {name entry} $measured {
    lassign $entry slow fast slow_low slow_high fast_low fast_high
    lappend lows $slow_low
    lappend highs $slow_high
    lappend fast_lows $fast_low
    lappend fast_highs $fast_high
  }
  set latest [tcl::mathfunc::max {*}$highs]
  set fast_latest [tcl::mathfunc::max {*}$fast_highs]
  set allowance $::balance_final_allowance
  return [expr {$latest <= [dict get $::clock_insertion_limits core_clk slow] - [dict get $allowance insertion] &&
    $fast_latest <= [dict get $::clock_insertion_limits core_clk fast] - [dict get $allowance insertion] &&
    $latest - [tcl::mathfunc::min {*}$lows] <= [dict get $::clock_skew_limits core_clk slow] - [dict get $allowance skew_slow] &&
    $fast_latest - [tcl::mathfunc::min {*}$fast_lows] <= [dict get $::clock_skew_limits core_clk fast] - [dict get $allowance skew_fast]}]
}

# Each branch's middles, one line a branch, latest at the slow corner first
proc balance_write_branches {path measured} {
  set rows {}
  dict for {name entry} $measured {
    lappend rows [list $name {*}$entry]
  }
  set channel [open $path w]
  puts $channel "branch  slow_middle fast_early_middle slow_low slow_high fast_low fast_high"
  foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $channel [format "%s %.3f %.3f %.3f %.3f %.3f %.3f" {*}$row]
  }
  close $channel
}

# Miss of a branch against the targets, in aims: its middle at either corner,
# and past 1 wherever its latest pin lies beyond the late limit
proc balance_cost {entry target_slow target_fast aim_slow aim_fast late_limit} {
  lassign $entry slow fast slow_low slow_high
  set cost [expr {max(abs($target_slow - $slow) / $aim_slow, abs($target_fast - $fast) / $aim_fast)}]
  if {$slow_high > $late_limit} {
    set cost [expr {max($cost, 1.01 + ($slow_high - $late_limit) / $aim_slow)}]
  }
  return $cost
}

# One round of the balance on the extraction of the last routed round.  The
# targets are the latest branch without delay cells at each corner.  A
# branch that misses them by more than half its aim, or whose latest pin
# lies beyond the late limit, first tries other kinds for its delay cells, in
# place, each trial read in the session, which holds for a change of kind; if
# it still misses, a branch that comes early gets one more delay cell next to
# its input or, within one small cell of the target and without cells, a
# smaller size of its own cell, and one that comes late or beyond the limit
# loses the delay cell next to its input.  Those changes rewire a net, so the
# session's reading of them is rough, and the next round, routed and
# extracted again, judges them.  An exact round, the last, makes only the
# changes of kind, whose reading holds, since no later round judges it: in
# r20 the last round put in three cells and took out three, and the latest
# branch came out at 5.488 ns where the round before had left 5.474.
proc balance_round_extracted {label {exact 0}} {
  global balance_pad_cells balance_pad_defaults balance_skew_aim balance_trials balance_late_margin
  set block [ord::get_db_block]
  set aim_slow [dict get $balance_skew_aim slow]
  set aim_fast [dict get $balance_skew_aim fast]
  set lines {}
  set branches [balance_branches_of_tree]
  foreach inst [balance_tree_cells] {
    $inst setDoNotTouch 0
  }
  set measured [balance_pad_delays]
  set delays [dict create]
  set widths [dict create]
  foreach cell $balance_pad_cells {
    if {[dict exists $measured $cell]} {
      dict set delays $cell [lrange [dict get $measured $cell] 0 1]
    } else {
      dict set delays $cell [dict get $balance_pad_defaults $cell]
    }
    dict set widths $cell [[[ord::get_db] findMaster $cell] getWidth]
  }
  set now [balance_measure $branches]
  set target_slow -inf
  set target_fast -inf
  dict for {name entry} $now {
    if {![llength [balance_chain_of [$block findInst $name]]]} {
      set target_slow [expr {max($target_slow, [lindex $entry 0])}]
      set target_fast [expr {max($target_fast, [lindex $entry 1])}]
    }
  }
  # No later than the insertion limit allows, with the margin in hand; the
  # fast target moves with the slow one by the tree's ratio of corners
  set cap [expr {[dict get $::clock_insertion_limits core_clk slow] - $::balance_insertion_margin}]
  set late_limit [expr {[dict get $::clock_insertion_limits core_clk slow] - $balance_late_margin}]
  if {$target_slow > $cap} {
    set target_fast [expr {$target_fast - ($target_slow - $cap) * $target_fast / $target_slow}]
    set target_slow $cap
  }
  lappend lines [format "%s: %d branches, %s; targets %.3f ns slow, %.3f ns fast early" \
    $label [llength $branches] [balance_spread $now] $target_slow $target_fast]
  set pads {}
  foreach inst $branches {
    lappend pads {*}[balance_chain_of $inst]
  }
  set room [balance_room [concat $pads $branches]]
  set swapped 0
  set added 0
  set removed 0
  set sized 0
  set left 0
  dict for {name entry} $now {
    lassign $entry slow fast slow_low slow_high
    set cost [balance_cost $entry $target_slow $target_fast $aim_slow $aim_fast $late_limit]
    if {$cost <= 0.5} {
      continue
    }
    set inst [$block findInst $name]
    set chain [balance_chain_of $inst]
    set tunable 1
    foreach pad $chain {
      if {[[$pad getMaster] getName] ni $balance_pad_cells} {
        set tunable 0
      }
    }
    if {[llength $chain] && $tunable} {
      # Other kinds in place, no wider than each cell and its room
      set kinds [lmap pad $chain {[$pad getMaster] getName}]
      set options [list [list {} 0.0 0.0]]
      foreach pad $chain {
        set width [expr {[[$pad getMaster] getWidth] + ([dict exists $room [$pad getName]] ? [dict get $room [$pad getName]] : 0)}]
        set next {}
        foreach option $options {
          lassign $option cells option_slow option_fast
          foreach cell [dict keys $delays] {
            if {[dict get $widths $cell] <= $width} {
              lassign [dict get $delays $cell] cell_slow cell_fast
              lappend next [list [concat $cells [list $cell]] [expr {$option_slow + $cell_slow}] [expr {$option_fast + $cell_fast}]]
            }
          }
        }
        set options $next
      }
      set current_slow 0.0
      set current_fast 0.0
      foreach cell $kinds {
        lassign [dict get $delays $cell] cell_slow cell_fast
        set current_slow [expr {$current_slow + $cell_slow}]
        set current_fast [expr {$current_fast + $cell_fast}]
      }
      set scored {}
      foreach option $options {
        lassign $option cells option_slow option_fast
        if {$cells eq $kinds} {
          continue
        }
        set shift_slow [expr {$option_slow - $current_slow}]
        set shift_fast [expr {$option_fast - $current_fast}]
        lappend scored [list [balance_cost [list [expr {$slow + $shift_slow}] [expr {$fast + $shift_fast}] \
          [expr {$slow_low + $shift_slow}] [expr {$slow_high + $shift_slow}]] \
          $target_slow $target_fast $aim_slow $aim_fast $late_limit] $cells]
      }
      set best $kinds
      set best_cost $cost
      set best_entry $entry
      foreach option [lrange [lsort -real -index 0 $scored] 0 [expr {$balance_trials - 1}]] {
        set cells [lindex $option 1]
        foreach pad $chain cell $cells {
          $pad swapMaster [[ord::get_db] findMaster $cell]
        }
        set result [dict get [balance_measure [list $inst]] $name]
        set trial_cost [balance_cost $result $target_slow $target_fast $aim_slow $aim_fast $late_limit]
        if {$trial_cost < $best_cost} {
          set best $cells
          set best_cost $trial_cost
          set best_entry $result
        }
      }
      foreach pad $chain cell $best {
        $pad swapMaster [[ord::get_db] findMaster $cell]
      }
      if {$best ne $kinds} {
        incr swapped
      }
      set cost $best_cost
      lassign $best_entry slow fast slow_low slow_high
      if {$cost <= 1.0} {
        continue
      }
    }
    set need [expr {$target_slow - $slow}]
    set beyond [expr {$slow_high > $late_limit}]
    if {$exact} {
      incr left
    } elseif {$need > 0.14 && !$beyond} {
      # One more delay cell next to the input, of the kind nearest the need
      set kind ""
      foreach cell [dict keys $delays] {
        set miss [expr {abs([lindex [dict get $delays $cell] 0] - $need)}]
        if {$kind eq "" || $miss < $kind_miss} {
          set kind $cell
          set kind_miss $miss
        }
      }
      balance_insert_chain $inst [list $kind] [incr ::balance_serial]
      incr added
    } elseif {$need > $aim_slow / 2 && ![llength $chain] && !$beyond} {
      # A size down of the branch's own cell
      set master [[$inst getMaster] getName]
      set sizes [expr {[string match *lclkp* $master] ? {_4 _2 _1} : {_16 _8 _4 _2}}]
      set size [lsearch -exact $sizes [regsub {^.*(_[0-9]+)$} $master {\1}]]
      if {$size >= 0 && $size < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [regsub {_[0-9]+$} $master [lindex $sizes [expr {$size + 1}]]]]
        incr sized
      } else {
        incr left
      }
    } elseif {($need < -$aim_slow / 2 || $beyond) && ![llength $chain]} {
      # A late branch without delay cells: a size up of its own cell, or else
      # of the region driver or clock gate ahead of it, the first of them
      # that the row has room for
      set candidates [list $inst]
      set cell $inst
      while {1} {
        set driver [[[balance_input $cell] getNet] getFirstOutput]
        if {$driver eq "NULL" || [string match clk_trunk_core_* [[$driver getInst] getName]]} {
          break
        }
        set cell [$driver getInst]
        if {[balance_output $cell] eq "NULL"} {
          break
        }
        lappend candidates $cell
      }
      set done 0
      foreach cell $candidates {
        set master [[$cell getMaster] getName]
        set sizes [expr {[string match *lclkp* $master] ? {_1 _2 _4} : {_2 _4 _8 _16}}]
        set size [lsearch -exact $sizes [regsub {^.*(_[0-9]+)$} $master {\1}]]
        if {$size < 0 || $size >= [llength $sizes] - 1} {
          continue
        }
        set bigger [regsub {_[0-9]+$} $master [lindex $sizes [expr {$size + 1}]]]
        set cell_room [balance_room [list $cell]]
        if {[[[ord::get_db] findMaster $bigger] getWidth] <= [[$cell getMaster] getWidth] + [dict get $cell_room [$cell getName]] + $::balance_shift} {
          $cell setDoNotTouch 0
          $cell swapMaster [[ord::get_db] findMaster $bigger]
          incr sized
          set done 1
          break
        }
      }
      if {!$done} {
        incr left
      }
    } elseif {($need < -$aim_slow / 2 || $beyond) && [llength $chain]} {
      # The delay cell next to the input comes out, unless that would make the
      # branch early by more than it is late now: then the cell takes the kind
      # whose delay comes nearest to its own less the lateness, whatever its
      # width, and legalization makes room.  Taken out whole, a cell put in
      # the round before swung a strip tap between 4.26 and 5.49 ns from
      # round to round (r22's trial).
      set last [lindex $chain end]
      set last_kind [[$last getMaster] getName]
      set late [expr {max(-$need, $slow_high - $late_limit)}]
      set cut [expr {[dict exists $delays $last_kind] ? [lindex [dict get $delays $last_kind] 0] : 0.0}]
      set kind ""
      if {$cut > 2 * $late + $aim_slow} {
        set wanted [expr {$cut - $late}]
        foreach cell [dict keys $delays] {
          set cell_slow [lindex [dict get $delays $cell] 0]
          if {$cell eq $last_kind || $cell_slow >= $cut} {
            continue
          }
          set miss [expr {abs($cell_slow - $wanted)}]
          if {$kind eq "" || $miss < $kind_miss} {
            set kind $cell
            set kind_miss $miss
          }
        }
      }
      if {$kind ne ""} {
        $last swapMaster [[ord::get_db] findMaster $kind]
        incr swapped
      } else {
        set upstream [[balance_input $last] getNet]
        set output [[balance_output $last] getNet]
        set input [balance_input $inst]
        $input disconnect
        $input connect $upstream
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        incr removed
      }
    } else {
      incr left
    }
  }
  lappend lines "$label: $swapped chains of other kinds, $added delay cells added, $removed taken out, $sized branch cells resized, $left branches left as they are"
  foreach inst [balance_tree_cells] {
    $inst setDoNotTouch 1
  }
  return $lines
}
