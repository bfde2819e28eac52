# Revision B1: B1's synthesized netlist against A0's routed database, the difference built from unused spare cells, then the touched nets routed again

source flow/settings.tcl
set_thread_count $threads
set a0_dir [setting_from_env A0_FLOW_DIR build/flow]
set b1_netlist [setting_from_env B1_NETLIST build/b1/synth/htp_core.v]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $fast_lib
read_liberty $sram_lib
read_db $a0_dir/6_final.odb

# Modes and corners, so that the routers see slack
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
foreach {scene mode corner} $scenes {
  define_scene $scene -mode $mode -liberty [list [set ${corner}_lib] $sram_lib]
}
set_mode func
source flow/layer_rc.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $route_clock_layer_min-$clock_layer_max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# Delta of revision B1, derived from its synthesized netlist
# Both netlists are simulated on the same random values at every register,
# macro output and input port.  Endpoints (register, clock gate and macro
# inputs, output ports) that differ in B1 are rectified at the A0 net nearest
# to them where a single new function mends them all, and that function and
# the next states of the new registers are taken from B1's own logic, cut at
# the B1 nets that equal an A0 net, and mapped onto spare cell types.
namespace eval derive {
  variable width 16384
  variable mask [expr {(1 << 16384) - 1}]
  variable piece_inputs 6
  variable values [dict create]
  variable alternatives [dict create]
  variable excluded_all [dict create]
  variable block_bits 128
}

proc derive::plain {name} {
  return [string map {\\ ""} $name]
}

# Liberty function of a cell's outputs as Tcl expressions over @PIN@ slots; a
# cell with an output that has none, or one over internal state, is sequential
proc derive::master_info {master} {
  variable info
  if {[info exists info($master)]} {
    return $info($master)
  }
  set cells [get_lib_cells -quiet */$master]
  if {![llength $cells]} {
    set info($master) {}
    return {}
  }
  set inputs {}
  set clocks {}
  set outputs {}
  foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
    set name [get_name $port]
    switch [get_property $port direction] {
      input {
        lappend inputs $name
        if {[get_property $port is_clock]} {
          lappend clocks $name
        }
      }
      output - tristate {
        lappend outputs $name [get_property $port function]
      }
    }
  }
  set kind combinational
  set expressions {}
  foreach {name function} $outputs {
    set expression ""
    foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()]} $function] {
      switch -- $token {
        ! {append expression ~}
        * - & {append expression " & "}
        + - | {append expression " | "}
        ^ {append expression " ^ "}
        ( - ) {append expression $token}
        0 {append expression 0}
        1 {append expression -1}
        default {
          if {$token ni $inputs} {
            set kind sequential
          }
          append expression @$token@
        }
      }
    }
    if {$expression eq ""} {
      set kind sequential
    }
    lappend expressions $name $expression
  }
  if {![llength $outputs]} {
    set kind passive
  }
  set info($master) [list $kind $inputs $clocks $expressions]
  return $info($master)
}

# A netlist model: lines of combinational logic in topological order, sources
# (register, latch and macro outputs, input ports) and endpoints, by key
#   model(lines)       list of {output_net expression input_nets instance}
#   model(sources)     dict key -> net
#   model(endpoints)   dict key -> net
#   model(readers)     dict net -> line indexes
#   model(driver)      dict net -> line index
# Nets are integers; model(names) maps them to names.
proc derive::new_model {model_name} {
  upvar #0 $model_name model
  array unset model
  set model(count) 0
  set model(ids) [dict create]
  set model(names) [dict create]
  set model(cells) {}
  set model(sources) [dict create]
  set model(endpoints) [dict create]
  set model(seq_masters) [dict create]
  set model(clock_pins) [dict create]
  set model(raw) [dict create]
}

proc derive::net_id {model_name name} {
  upvar #0 $model_name model
  if {[dict exists $model(ids) $name]} {
    return [dict get $model(ids) $name]
  }
  set id [incr model(count)]
  dict set model(ids) $name $id
  dict set model(names) $id $name
  return $id
}

# One cell: connections is a dict pin -> net id (inputs and outputs)
proc derive::add_cell {model_name instance master connections} {
  upvar #0 $model_name model
  set information [master_info $master]
  if {$information eq ""} {
    error "derive: $instance is a $master, which no Liberty describes"
  }
  lassign $information kind inputs clocks expressions
  switch $kind {
    passive {}
    combinational {
      foreach {pin expression} $expressions {
        if {![dict exists $connections $pin]} {
          continue
        }
        set inputs_used {}
        set slots {}
        foreach input $inputs {
          if {[string first @$input@ $expression] < 0} {
            continue
          }
          if {[dict exists $connections $input]} {
            set net [dict get $connections $input]
            lappend inputs_used $net
            lappend slots @$input@ "\$v($net)"
          } else {
            lappend slots @$input@ 0
          }
        }
        lappend model(cells) [list [dict get $connections $pin] [string map $slots $expression] $inputs_used $instance/$pin]
      }
    }
    sequential {
      foreach {pin expression} $expressions {
        if {[dict exists $connections $pin]} {
          dict set model(sources) O:$instance/$pin [dict get $connections $pin]
        }
      }
      foreach input $clocks {
        if {[dict exists $connections $input]} {
          dict set model(clock_pins) $instance/$input [dict get $connections $input]
        }
      }
      foreach input $inputs {
        if {$input ni $clocks && [dict exists $connections $input]} {
          dict set model(endpoints) E:$instance/$input [dict get $connections $input]
        }
      }
      dict set model(seq_masters) $instance $master
    }
  }
}

# Topological order of the lines, readers and drivers
proc derive::finish_model {model_name} {
  upvar #0 $model_name model
  set driver [dict create]
  set index 0
  foreach cell $model(cells) {
    set net [lindex $cell 0]
    if {[dict exists $driver $net]} {
      error "derive: net [dict get $model(names) $net] has two drivers"
    }
    dict set driver $net $index
    incr index
  }
  set waiting {}
  set readers [dict create]
  set index 0
  foreach cell $model(cells) {
    set count 0
    foreach net [lsort -unique [lindex $cell 2]] {
      if {[dict exists $driver $net]} {
        incr count
        dict lappend readers $net $index
      }
    }
    lappend waiting $count
    incr index
  }
  set queue {}
  set index 0
  foreach count $waiting {
    if {$count == 0} {
      lappend queue $index
    }
    incr index
  }
  set order {}
  while {[llength $queue]} {
    set next {}
    foreach index $queue {
      lappend order $index
      set net [lindex $model(cells) $index 0]
      if {[dict exists $readers $net]} {
        foreach reader [dict get $readers $net] {
          lset waiting $reader [expr {[lindex $waiting $reader] - 1}]
          if {[lindex $waiting $reader] == 0} {
            lappend next $reader
          }
        }
      }
    }
    set queue $next
  }
  if {[llength $order] != [llength $model(cells)]} {
    error "derive: [expr {[llength $model(cells)] - [llength $order]}] cells lie on combinational loops"
  }
  set lines {}
  foreach index $order {
    lappend lines [lindex $model(cells) $index]
  }
  set model(lines) $lines
  set model(driver) [dict create]
  set model(readers) [dict create]
  set index 0
  foreach line $lines {
    dict set model(driver) [lindex $line 0] $index
    foreach net [lsort -unique [lindex $line 2]] {
      dict lappend model(readers) $net $index
    }
    incr index
  }
  set model(cells) {}
}

# Model of the database as it stands
proc derive::model_from_block {model_name block} {
  upvar #0 $model_name model
  new_model $model_name
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set information [master_info $master]
    if {$information eq "" && [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      continue
    }
    if {[lindex $information 0] eq "passive"} {
      continue
    }
    set name [plain [$inst getName]]
    set connections [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set id [net_id $model_name [plain [$net getName]]]
      dict set model(raw) $id [$net getName]
      dict set connections [plain [[$iterm getMTerm] getName]] $id
    }
    add_cell $model_name $name $master $connections
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set id [net_id $model_name [plain [$net getName]]]
    dict set model(raw) $id [$net getName]
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set model(endpoints) E:port:[plain [$bterm getName]] $id
    } else {
      dict set model(sources) P:[plain [$bterm getName]] $id
    }
  }
  finish_model $model_name
}

# Model of a structural Verilog netlist, one module, as synthesis writes it
proc derive::model_from_verilog {model_name path} {
  upvar #0 $model_name model
  new_model $model_name
  set channel [open $path]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all -line {//.*$} $text {} text
  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} {
      continue
    }
    set statement [regsub {^endmodule\s+} $statement {}]
    if {[regexp {^module\s} $statement]} {
      incr modules
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction high low names]} {
      if {$direction eq "wire"} {
        continue
      }
      foreach name [split $names ,] {
        set name [plain [string trim $name]]
        set bits [expr {$high eq "" ? [list $name] : {}}]
        if {$high ne ""} {
          set step [expr {$high >= $low ? -1 : 1}]
          for {set index $high} {1} {incr index $step} {
            lappend bits "$name\[$index\]"
            if {$index == $low} {
              break
            }
          }
        }
        foreach bit $bits {
          set id [net_id $model_name $bit]
          if {$direction eq "output"} {
            dict set model(endpoints) E:port:$bit $id
          } else {
            dict set model(sources) P:$bit $id
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s} $statement]} {
      error "derive: $path has an assign statement, which this reader does not take: $statement"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master instance body]} {
      error "derive: unread statement in $path: [string range $statement 0 120]"
    }
    set connections [dict create]
    foreach {all pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      set value [string trim $value]
      if {$value eq ""} {
        continue
      }
      if {[string index $value 0] eq "\{"} {
        set items [split [string range $value 1 end-1] ,]
        set bit [llength $items]
        foreach item $items {
          incr bit -1
          set item [string trim $item]
          dict set connections "$pin\[$bit\]" [connection_net $model_name $item]
        }
      } else {
        dict set connections $pin [connection_net $model_name $value]
      }
    }
    add_cell $model_name [plain $instance] $master $connections
  }
  if {$modules != 1} {
    error "derive: $path holds $modules modules, not one"
  }
  finish_model $model_name
}

proc derive::connection_net {model_name item} {
  if {[regexp {^1'b([01])$} $item -> value]} {
    return [net_id $model_name "constant $value"]
  }
  return [net_id $model_name [plain $item]]
}

# Simulation
# Every source takes the value of its key, shared by both models; an alias
# gives a source or endpoint of one model the key of the other's.
proc derive::random_value {} {
  variable width
  set value 0
  for {set bit 0} {$bit < $width} {incr bit 32} {
    set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
  }
  return $value
}

proc derive::compile {model_name} {
  upvar #0 $model_name model
  set body "upvar #0 ${model_name}_values v\n"
  foreach line $model(lines) {
    append body "set v([lindex $line 0]) \[expr {[lindex $line 1]}\]\n"
  }
  proc ::derive::run_[namespace tail $model_name] {} $body
}

proc derive::simulate {model_name {aliases {}}} {
  variable values
  upvar #0 $model_name model
  upvar #0 ${model_name}_values v
  array unset v
  dict for {id name} $model(names) {
    set v($id) [expr {$name eq "constant 1" ? -1 : 0}]
  }
  dict for {key net} $model(sources) {
    if {[dict exists $aliases $key]} {
      set key [dict get $aliases $key]
    }
    if {![dict exists $values $key]} {
      dict set values $key [random_value]
    }
    set v($net) [dict get $values $key]
  }
  run_[namespace tail $model_name]
}

proc derive::value {model_name net} {
  variable mask
  upvar #0 ${model_name}_values v
  return [expr {$v($net) & $mask}]
}

# Lines of a net's combinational fan-out, in order
proc derive::fanout_lines {model_name nets {limit 0}} {
  upvar #0 $model_name model
  set seen [dict create]
  set queue $nets
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {![dict exists $model(readers) $net]} {
        continue
      }
      foreach index [dict get $model(readers) $net] {
        if {![dict exists $seen $index]} {
          dict set seen $index 1
          lappend next [lindex $model(lines) $index 0]
        }
      }
    }
    if {$limit && [dict size $seen] > $limit} {
      return {}
    }
    set queue $next
  }
  return [lsort -integer [dict keys $seen]]
}

# Sources and lines in a net's combinational fan-in
proc derive::fanin {model_name net} {
  upvar #0 $model_name model
  set lines [dict create]
  set sources [dict create]
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue]} {
    set next {}
    foreach net $queue {
      if {[dict exists $model(driver) $net]} {
        set index [dict get $model(driver) $net]
        dict set lines $index 1
        foreach input [lindex $model(lines) $index 2] {
          if {![dict exists $seen $input]} {
            dict set seen $input 1
            lappend next $input
          }
        }
      } else {
        dict set sources $net 1
      }
    }
    set queue $next
  }
  return [list [dict keys $lines] [dict keys $sources]]
}

# Nets within a number of cells ahead of a net, with their distance
proc derive::fanin_distances {model_name net depth} {
  upvar #0 $model_name model
  set distance [dict create $net 0]
  set queue [list $net]
  for {set level 1} {$level <= $depth && [llength $queue]} {incr level} {
    set next {}
    foreach net $queue {
      if {![dict exists $model(driver) $net]} {
        continue
      }
      foreach input [lindex $model(lines) [dict get $model(driver) $net] 2] {
        if {![dict exists $distance $input]} {
          dict set distance $input $level
          lappend next $input
        }
      }
    }
    set queue $next
  }
  return $distance
}

proc derive::popcount {value} {
  return [string length [string map {0 ""} [format %llb $value]]]
}

# A0 nets by value, for the B1 nets that equal one
proc derive::index_a0 {} {
  variable mask
  variable a0_index
  upvar #0 ::derive::a0 model
  set a0_index [dict create]
  dict for {id name} $model(names) {
    set value [value ::derive::a0 $id]
    if {$value == 0 || $value == $mask} {
      continue
    }
    dict lappend a0_index [expr {$value & 0xFFFFFFFFFFFFFFFF}] $id
  }
}

# Preferred A0 net of those with one value: the B1 net's own name, then a net
# that no buffer drives, then the first; the others are kept as alternatives
proc derive::a0_match {b1_net exclude} {
  variable mask
  variable a0_index
  variable alternatives
  upvar #0 ::derive::a0 a0
  upvar #0 ::derive::b1 b1
  set value [value ::derive::b1 $b1_net]
  if {$value == 0 || $value == $mask} {
    return {}
  }
  set name [dict get $b1(names) $b1_net]
  foreach {wanted polarity} [list $value 1 [expr {~$value & $mask}] 0] {
    set key [expr {$wanted & 0xFFFFFFFFFFFFFFFF}]
    if {![dict exists $a0_index $key]} {
      continue
    }
    set best {}
    set best_rank 9
    set equal {}
    foreach id [dict get $a0_index $key] {
      if {[dict exists $exclude $id] || [value ::derive::a0 $id] != $wanted} {
        continue
      }
      lappend equal $id
      set rank 2
      if {[dict get $a0(names) $id] eq $name} {
        set rank 0
      } elseif {![dict exists $a0(driver) $id] || ![regexp {^\$v\(\d+\)$} [lindex $a0(lines) [dict get $a0(driver) $id] 1]]} {
        set rank 1
      }
      if {$rank < $best_rank} {
        set best $id
        set best_rank $rank
      }
    }
    if {$best ne ""} {
      dict set alternatives $best $equal
      return [list $best $polarity]
    }
  }
  return {}
}

# B1's logic behind a net, back to the nets that A0 has: lines and leaves
# (a0 NET POLARITY, new KEY, constant VALUE)
proc derive::patch_cone {root exclude {root_may_be_leaf 0}} {
  variable new_sources
  upvar #0 ::derive::a0 a0
  upvar #0 ::derive::b1 b1
  set lines [dict create]
  set leaves [dict create]
  set seen [dict create $root 1]
  set queue [list $root]
  variable b1_sources
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [dict get $b1(names) $net]
    if {[regexp {^constant ([01])$} $name -> constant]} {
      dict set leaves $net [list constant $constant]
      continue
    }
    if {[dict exists $b1_sources $net]} {
      set key [dict get $b1_sources $net]
      if {[dict exists $new_sources $key]} {
        dict set leaves $net [list new $key]
      } elseif {[dict exists $a0(sources) $key]} {
        # The match notes the buffered copies of a register's output
        set match [a0_match $net $exclude]
        if {[llength $match] && [lindex $match 1] == 1} {
          dict set leaves $net [list a0 {*}$match]
        } else {
          dict set leaves $net [list a0 [dict get $a0(sources) $key] 1]
        }
      } else {
        error "derive: B1 source $key has no counterpart in A0"
      }
      continue
    }
    if {$net != $root || $root_may_be_leaf} {
      set match [a0_match $net $exclude]
      if {[llength $match]} {
        dict set leaves $net [list a0 {*}$match]
        continue
      }
    }
    if {![dict exists $b1(driver) $net]} {
      dict set leaves $net [list constant 0]
      continue
    }
    set index [dict get $b1(driver) $net]
    dict set lines $index 1
    foreach input [lindex $b1(lines) $index 2] {
      if {![dict exists $seen $input]} {
        dict set seen $input 1
        lappend queue $input
      }
    }
  }
  return [list [lsort -integer [dict keys $lines]] $leaves]
}

# Required value at an A0 net: the A0 net is forced to 0 and to 1, its fan-out
# evaluated again, and each vector takes the value that makes every endpoint
# there equal B1's.  Returns {valid required care cone_nets}.
proc derive::flip_test {net group_endpoints} {
  variable mask
  variable common
  upvar #0 ::derive::a0 a0
  upvar #0 ::derive::a0_values v
  set cone [fanout_lines ::derive::a0 [list $net] 20000]
  set cone_nets [dict create $net 1]
  foreach index $cone {
    dict set cone_nets [lindex $a0(lines) $index 0] 1
  }
  foreach key $group_endpoints {
    if {![dict exists $cone_nets [dict get $a0(endpoints) $key]]} {
      return [list 0 0 0 $cone_nets]
    }
  }
  variable checked_at
  set checked {}
  dict for {id flag} $cone_nets {
    if {[dict exists $checked_at $id]} {
      foreach b1_net [dict get $checked_at $id] {
        lappend checked $id [value ::derive::b1 $b1_net]
      }
    }
  }
  set body "upvar #0 ::derive::a0_values v\n"
  foreach index $cone {
    set line [lindex $a0(lines) $index]
    append body "set v([lindex $line 0]) \[expr {[lindex $line 1]}\]\n"
  }
  set saved [dict create]
  dict for {id flag} $cone_nets {
    dict set saved $id $v($id)
  }
  set wrong {}
  foreach forced {0 -1} {
    set v($net) $forced
    apply [list {} $body]
    set bad 0
    foreach {endpoint target} $checked {
      set bad [expr {$bad | (($v($endpoint) ^ $target) & $mask)}]
    }
    lappend wrong $bad
  }
  dict for {id value} $saved {
    set v($id) $value
  }
  lassign $wrong wrong0 wrong1
  set ok0 [expr {~$wrong0 & $mask}]
  set ok1 [expr {~$wrong1 & $mask}]
  set valid [expr {($ok0 | $ok1) == $mask}]
  set required [expr {$ok1 & ~$ok0 & $mask}]
  set care [expr {($ok0 ^ $ok1) & $mask}]
  return [list $valid $required $care $cone_nets]
}

# New registers: sequential cells of B1 that A0 lacks, plain flops on core_clk
proc derive::find_new_registers {} {
  variable new_sources
  variable new_nets
  variable new_registers
  upvar #0 ::derive::a0 a0
  upvar #0 ::derive::b1 b1
  set new_registers [dict create]
  set new_sources [dict create]
  set new_nets [dict create]
  dict for {instance master} $b1(seq_masters) {
    if {[dict exists $a0(seq_masters) $instance]} {
      continue
    }
    if {![regexp {__dfxtp_\d+$} $master]} {
      error "derive: new B1 register $instance is a $master; the spare flops take only a plain D flop"
    }
    set clock [dict get $b1(names) [dict get $b1(clock_pins) $instance/CLK]]
    if {$clock ne "core_clk"} {
      error "derive: new B1 register $instance is clocked by $clock; the spare flops sit on core_clk leaves"
    }
    set q_net [dict get $b1(sources) O:$instance/Q]
    dict set new_registers $instance [list [dict get $b1(endpoints) E:$instance/D] $q_net]
    dict set new_sources O:$instance/Q $instance
    dict set new_nets $q_net $instance
  }
  set a0_only {}
  dict for {instance master} $a0(seq_masters) {
    if {![dict exists $b1(seq_masters) $instance] && ![regexp {^(spare_|scan_lockup)} $instance]} {
      lappend a0_only $instance
    }
  }
  if {[llength $a0_only]} {
    error "derive: [llength $a0_only] A0 registers are not in B1, such as [lrange $a0_only 0 4]"
  }
  return [dict keys $new_registers]
}

proc derive::analyse {} {
  variable mask
  variable common
  variable new_sources
  variable new_nets
  variable new_registers
  upvar #0 ::derive::a0 a0
  upvar #0 ::derive::b1 b1

  variable b1_sources [dict create]
  dict for {key net} $b1(sources) {
    dict set b1_sources $net $key
  }

  # Endpoints of both, compared
  set common [dict create]
  set unmatched {}
  dict for {key net} $b1(endpoints) {
    if {[string match E:port:scan_out* $key]} {
      continue
    }
    if {[dict exists $a0(endpoints) $key]} {
      dict set common $key [list [dict get $a0(endpoints) $key] $net]
    } elseif {![regexp {^E:(.*)/[^/]+$} $key -> instance] || ![dict exists $new_registers $instance]} {
      lappend unmatched $key
    }
  }
  if {[llength $unmatched]} {
    error "derive: [llength $unmatched] B1 endpoints are not in A0, such as [lrange $unmatched 0 4]"
  }
  variable checked_at [dict create]
  dict for {key pair} $common {
    dict lappend checked_at {*}$pair
  }
  set differing {}
  dict for {key pair} $common {
    lassign $pair a0_net b1_net
    if {[value ::derive::a0 $a0_net] != [value ::derive::b1 $b1_net]} {
      lappend differing $key
    }
  }
  puts "eco_b1: [dict size $common] endpoints compared, [llength $differing] differ, [dict size $new_registers] new registers: [dict keys $new_registers]"

  # Differing endpoints by the new registers behind them in B1
  set groups [dict create]
  foreach key $differing {
    lassign [fanin ::derive::b1 [lindex [dict get $common $key] 1]] lines sources
    set behind {}
    foreach net $sources {
      if {[dict exists $new_nets $net]} {
        lappend behind [dict get $new_nets $net]
      }
    }
    if {![llength $behind]} {
      error "derive: endpoint $key differs in B1 but no new register lies behind it"
    }
    dict lappend groups [lsort $behind] $key
  }

  # Nets of B1 that the new registers change
  set changed [dict keys $new_nets]
  foreach index [fanout_lines ::derive::b1 [dict keys $new_nets]] {
    lappend changed [lindex $b1(lines) $index 0]
  }

  # Each group: its rectification net, nearest first, and the patch with the fewest cells
  set rectifications {}
  set excluded [dict create]
  dict for {behind endpoints} $groups {
    set candidates {}
    set sample [lrange [lsort $endpoints] 0 3]
    set reach {}
    foreach key $sample {
      lappend reach [fanin_distances ::derive::a0 [dict get $a0(endpoints) $key] 16]
    }
    dict for {net distance} [lindex $reach 0] {
      set worst $distance
      foreach other [lrange $reach 1 end] {
        if {![dict exists $other $net]} {
          set worst ""
          break
        }
        set worst [expr {max($worst, [dict get $other $net])}]
      }
      if {$worst ne ""} {
        lappend candidates [list $net $worst]
      }
    }
    set candidates [lrange [lsort -integer -index 1 $candidates] 0 299]
    set best {}
    set tested 0
    foreach candidate $candidates {
      lassign $candidate net distance
      if {[llength $best] && $distance > [lindex $best 1] + 2} {
        break
      }
      lassign [flip_test $net $endpoints] valid required care cone_nets
      incr tested
      if {!$valid || [popcount $care] < 32} {
        continue
      }
      foreach b1_net $changed {
        set value [value ::derive::b1 $b1_net]
        if {(($value ^ $required) & $care) == 0} {
          set polarity 1
        } elseif {((~$value ^ $required) & $care) == 0} {
          set polarity 0
        } else {
          continue
        }
        set exclude [dict remove $cone_nets $net]
        lassign [patch_cone $b1_net $exclude] lines leaves
        set cost [llength $lines]
        if {![llength $best] || $cost < [lindex $best 2]} {
          set best [list $net $distance $cost $b1_net $polarity $lines $leaves $cone_nets $required $care]
        }
      }
    }
    if {![llength $best]} {
      error "derive: no A0 net mends the [llength $endpoints] endpoints behind $behind ($tested nets tried), such as [lrange $endpoints 0 2]"
    }
    lassign $best net distance cost b1_net polarity lines leaves cone_nets required care
    puts "eco_b1: [llength $endpoints] endpoints behind $behind mended at A0 net [dict get $a0(names) $net] ($distance cells ahead, $tested nets tried) by B1 net [dict get $b1(names) $b1_net][expr {$polarity ? "" : " inverted"}], $cost B1 cells"
    lappend rectifications [list $net $b1_net $polarity $lines $leaves $required $care $behind]
    dict for {id flag} [dict remove $cone_nets $net] {
      dict set excluded $id 1
    }
  }

  variable excluded_all $excluded

  # A patch may not read a net that another one changes
  foreach rectification $rectifications {
    dict for {leaf description} [lindex $rectification 4] {
      if {[lindex $description 0] eq "a0" && [dict exists $excluded [lindex $description 1]]} {
        error "derive: a patch reads A0 net [dict get $a0(names) [lindex $description 1]], which another patch changes"
      }
    }
  }

  # Next state of each new register
  set next_states {}
  dict for {instance nets} $new_registers {
    lassign $nets d_net q_net
    lassign [patch_cone $d_net $excluded 1] lines leaves
    puts "eco_b1: next state of $instance from [llength $lines] B1 cells and [dict size $leaves] inputs"
    lappend next_states [list $instance $d_net $q_net $lines $leaves]
  }
  return [list $rectifications $next_states]
}

# Guided vectors
# Uniform values rarely pass a new register's value through wide decodes (the
# register read queue takes a word when seven pointer bits are 0), so part of
# every value is written in blocks, each with the register inputs that a
# justification back from one path, new register to endpoint, asks for.
proc derive::line_value {line assignment} {
  set slots {}
  foreach net [lindex $line 2] {
    lappend slots "\$v($net)" [dict get $assignment $net]
  }
  return [expr [string map $slots [lindex $line 1]]]
}

# Input assignments of a line that give its output the value wanted, or that
# make it follow one input
proc derive::line_choices {line wanted {follow ""}} {
  set inputs [lsort -unique [lindex $line 2]]
  set count [llength $inputs]
  set choices {}
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set assignment [dict create]
    set bit 0
    foreach net $inputs {
      dict set assignment $net [expr {($code >> $bit) & 1 ? -1 : 0}]
      incr bit
    }
    if {$follow ne ""} {
      if {[dict get $assignment $follow] != 0} {
        continue
      }
      set low [line_value $line $assignment]
      dict set assignment $follow -1
      if {[line_value $line $assignment] != $low} {
        lappend choices [dict remove $assignment $follow]
      }
    } elseif {[line_value $line $assignment] == $wanted} {
      lappend choices $assignment
    }
  }
  return $choices
}

proc derive::justify {net wanted cube_name depth} {
  upvar #0 ::derive::b1 b1
  upvar $cube_name cube
  if {[dict exists $cube $net]} {
    return
  }
  dict set cube $net $wanted
  if {$depth > 60 || ![dict exists $b1(driver) $net]} {
    return
  }
  set line [lindex $b1(lines) [dict get $b1(driver) $net]]
  set choices [line_choices $line $wanted]
  if {![llength $choices]} {
    return
  }
  set choice [lindex $choices [expr {int(rand() * [llength $choices])}]]
  dict for {input value} $choice {
    justify $input $value cube [expr {$depth + 1}]
  }
}

# Source values of one block that make a path from a new register's output to
# an endpoint sensitive to it
proc derive::path_cube {from to parents} {
  upvar #0 ::derive::b1 b1
  set path [list $to]
  while {[lindex $path 0] != $from} {
    set path [linsert $path 0 [dict get $parents [lindex $path 0]]]
  }
  set cube [dict create]
  foreach previous [lrange $path 0 end-1] net [lrange $path 1 end] {
    set line [lindex $b1(lines) [dict get $b1(driver) $net]]
    set choices [line_choices $line 0 $previous]
    if {![llength $choices]} {
      continue
    }
    set choice [lindex $choices [expr {int(rand() * [llength $choices])}]]
    dict for {input value} $choice {
      justify $input $value cube 0
    }
  }
  return $cube
}

# Values of every source: uniform bits, then one block for each cube
proc derive::make_values {cubes} {
  variable width
  variable mask
  variable values
  variable block_bits
  upvar #0 ::derive::b1 b1
  upvar #0 ::derive::a0 a0
  set uniform [expr {$width - [llength $cubes] * $block_bits}]
  set keys [lsort -unique [concat [dict keys $a0(sources)] [dict keys $b1(sources)]]]
  set values [dict create]
  set block_mask [expr {(1 << $block_bits) - 1}]
  foreach key $keys {
    set net [expr {[dict exists $b1(sources) $key] ? [dict get $b1(sources) $key] : ""}]
    set value 0
    foreach cube $cubes {
      if {$net ne "" && [dict exists $cube $net]} {
        set block [expr {[dict get $cube $net] ? $block_mask : 0}]
      } else {
        set block 0
        for {set bit 0} {$bit < $block_bits} {incr bit 32} {
          set block [expr {($block << 32) | int(rand() * 4294967296.0)}]
        }
      }
      set value [expr {($value << $block_bits) | $block}]
    }
    for {set bit 0} {$bit < $uniform} {incr bit 32} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    dict set values $key [expr {$value & $mask}]
  }
}

# Cubes for paths from each new register to the endpoints it reaches in B1
proc derive::guide_cubes {new_nets count} {
  upvar #0 ::derive::b1 b1
  set targets {}
  dict for {net instance} $new_nets {
    set parents [dict create]
    set queue [list $net]
    set reached [dict create $net 1]
    while {[llength $queue]} {
      set next {}
      foreach current $queue {
        if {![dict exists $b1(readers) $current]} {
          continue
        }
        foreach index [dict get $b1(readers) $current] {
          set output [lindex $b1(lines) $index 0]
          if {![dict exists $reached $output]} {
            dict set reached $output 1
            dict set parents $output $current
            lappend next $output
          }
        }
      }
      set queue $next
    }
    set endpoints {}
    dict for {key endpoint} $b1(endpoints) {
      if {[dict exists $reached $endpoint] && $endpoint != $net} {
        lappend endpoints $endpoint
      }
    }
    lappend targets [list $net [lsort -unique $endpoints] $parents]
  }
  set cubes {}
  set round 0
  while {[llength $cubes] < $count} {
    set added 0
    foreach target $targets {
      lassign $target net endpoints parents
      if {![llength $endpoints] || [llength $cubes] >= $count} {
        continue
      }
      set endpoint [lindex $endpoints [expr {$round % [llength $endpoints]}]]
      lappend cubes [path_cube $net $endpoint $parents]
      set added 1
    }
    if {!$added} {
      break
    }
    incr round
  }
  return $cubes
}

# Mapping onto spare cell types
# A function of up to six inputs, as a 64-bit truth table, is split on one
# input at a time: an AND, OR or XOR with that input where a cofactor allows
# it, else a multiplexer, keeping the cheapest; NOR of an AND and NAND of an OR
# then merge into a21oi and o21ai.
namespace eval derive {
  variable projections {
    0xAAAAAAAAAAAAAAAA 0xCCCCCCCCCCCCCCCC 0xF0F0F0F0F0F0F0F0
    0xFF00FF00FF00FF00 0xFFFF0000FFFF0000 0xFFFFFFFF00000000
  }
  variable full 0xFFFFFFFFFFFFFFFF
  variable gate_pins {
    and2 {A B X} or2 {A B X} nand2 {A B Y} nor2 {A B Y} xor2 {A B X}
    mux2 {A0 A1 S X} a21oi {A1 A2 B1 Y} o21ai {A1 A2 B1 Y} inv {A Y}
  }
}

proc derive::cofactors {table variable} {
  variable projections
  variable full
  set positive [lindex $projections $variable]
  set shift [expr {1 << $variable}]
  set high [expr {$table & $positive}]
  set low [expr {$table & ~$positive & $full}]
  return [list [expr {($low | ($low << $shift)) & $full}] [expr {($high | ($high >> $shift)) & $full}]]
}

proc derive::tree_cost {tree} {
  if {[lindex $tree 0] ne "gate"} {
    return 0
  }
  set cost 1
  foreach child [lrange $tree 2 end] {
    incr cost [tree_cost $child]
  }
  return $cost
}

proc derive::fuse {tree} {
  variable kinds
  lassign $tree kind type first second
  if {$kind ne "gate" || $type ni {nor2 nand2}} {
    return $tree
  }
  set inner [expr {$type eq "nor2" ? "and2" : "or2"}]
  set fused [expr {$type eq "nor2" ? "a21oi" : "o21ai"}]
  if {![dict exists $kinds $fused]} {
    return $tree
  }
  foreach {pair other} [list $first $second $second $first] {
    if {[lindex $pair 0] eq "gate" && [lindex $pair 1] eq $inner} {
      return [list gate $fused [lindex $pair 2] [lindex $pair 3] $other]
    }
  }
  return $tree
}

proc derive::best_tree {table} {
  variable memo
  variable projections
  variable full
  variable kinds
  if {[dict exists $memo $table]} {
    return [dict get $memo $table]
  }
  if {$table == 0} {
    return {constant 0}
  }
  if {$table == $full} {
    return {constant 1}
  }
  set index 0
  foreach projection $projections {
    if {$table == $projection} {
      return [list input $index]
    }
    if {$table == ($full ^ $projection)} {
      return [list gate inv [list input $index]]
    }
    incr index
  }
  set options {}
  for {set variable 0} {$variable < 6} {incr variable} {
    lassign [cofactors $table $variable] low high
    if {$low == $high} {
      continue
    }
    set input [list input $variable]
    set inverted [list gate inv $input]
    if {$low == 0} {
      lappend options [list gate and2 $input [best_tree $high]]
      lappend options [list gate nor2 $inverted [best_tree [expr {$full ^ $high}]]]
    }
    if {$high == 0} {
      lappend options [list gate nor2 $input [best_tree [expr {$full ^ $low}]]]
      lappend options [list gate and2 $inverted [best_tree $low]]
    }
    if {$high == $full} {
      lappend options [list gate or2 $input [best_tree $low]]
      lappend options [list gate nand2 $inverted [best_tree [expr {$full ^ $low}]]]
    }
    if {$low == $full} {
      lappend options [list gate nand2 $input [best_tree [expr {$full ^ $high}]]]
      lappend options [list gate or2 $inverted [best_tree $high]]
    }
    if {$high == ($full ^ $low)} {
      lappend options [list gate xor2 $input [best_tree $low]]
    }
    lappend options [list gate mux2 [best_tree $low] [best_tree $high] $input]
  }
  set best ""
  set best_cost 0
  foreach option $options {
    set option [fuse $option]
    set usable 1
    foreach used [regexp -all -inline {gate (\w+)} $option] {
      if {![string match gate* $used] && ![dict exists $kinds $used]} {
        set usable 0
      }
    }
    if {!$usable} {
      continue
    }
    set cost [tree_cost $option]
    if {$best eq "" || $cost < $best_cost} {
      set best $option
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "derive: the spare cell types cannot build the function [format 0x%016llX $table]"
  }
  dict set memo $table $best
  return $best
}

proc derive::map_table {table} {
  variable memo [dict create]
  return [best_tree $table]
}

# A register's next state as a hold multiplexer: the register's own output on
# A0, the value loaded on A1 and the load condition on S, where the next state
# has that form and it takes no more cells than the plain mapping.  The
# register's output then has one load in its next-state logic, where the
# plain mapping of the kick register put one in each of two multiplexers
# 160 um apart, and a spare flop's small output stage drives less wire.
proc derive::hold_tree {table position} {
  variable full
  variable kinds
  if {$position < 0 || ![dict exists $kinds mux2]} {
    return ""
  }
  lassign [cofactors $table $position] low high
  if {$low == $high || ($low & ~$high & $full) != 0} {
    return ""
  }
  set load [expr {~($low ^ $high) & $full}]
  if {$load == 0} {
    return ""
  }
  # The value loaded matters only where the load condition holds: an input,
  # its complement or a constant that agrees with it there serves as well.
  variable projections
  set values [list $low $high 0 $full]
  foreach projection $projections {
    lappend values $projection [expr {$full ^ $projection}]
  }
  set best ""
  foreach value $values {
    if {($value & $load) != ($low & $load)} {
      continue
    }
    set option [list gate mux2 [list input $position] [map_table $value] [map_table $load]]
    if {$best eq "" || [tree_cost $option] < [tree_cost $best]} {
      set best $option
    }
  }
  if {[tree_cost $best] > [tree_cost [map_table $table]]} {
    return ""
  }
  return $best
}

# Patch netlist
# Gates go to derive::gates as {name kind pins}, pins as {net NAME} or
# {constant VALUE}; A0 nets are named as the database names them.
proc derive::reset_patch {} {
  variable role ""
  variable gates {}
  variable counter 0
  variable shared [dict create]
}

proc derive::new_name {stem} {
  variable counter
  incr counter
  return ${stem}$counter
}

proc derive::leaf_reference {description} {
  upvar #0 ::derive::a0 a0
  switch [lindex $description 0] {
    a0 {
      return [list net [dict get $a0(raw) [lindex $description 1]]]
    }
    new {
      return [list net [register_net [lindex $description 1]]]
    }
    constant {
      return [list constant [lindex $description 1]]
    }
    piece {
      return [list net [lindex $description 1]]
    }
  }
}

proc derive::register_net {key} {
  regexp {^O:(.*)/Q$} $key -> instance
  return b1_[regsub {\$.*$} $instance {}]
}

# Gates of a tree; returns the reference that carries its value
proc derive::emit_tree {tree inputs {output ""}} {
  variable gates
  variable shared
  variable gate_pins
  variable role
  switch [lindex $tree 0] {
    input {
      return [lindex $inputs [lindex $tree 1]]
    }
    constant {
      return [list constant [lindex $tree 1]]
    }
  }
  set type [lindex $tree 1]
  set children {}
  foreach child [lrange $tree 2 end] {
    lappend children [emit_tree $child $inputs]
  }
  if {$type eq "inv" && $output eq "" && [dict exists $shared $children]} {
    return [dict get $shared $children]
  }
  if {$output eq ""} {
    set output [new_name b1_n]
  }
  set pins [dict create]
  set names [dict get $gate_pins $type]
  foreach pin [lrange $names 0 end-1] child $children {
    dict set pins $pin $child
  }
  dict set pins [lindex $names end] [list net $output]
  lappend gates [list [new_name b1_g] $type $pins $role]
  if {$type eq "inv"} {
    dict set shared $children [list net $output]
  }
  return [list net $output]
}

# Truth table of a B1 net over the inputs of its piece
proc derive::piece_table {net variables leaves tables_name} {
  variable full
  variable projections
  upvar $tables_name tables
  upvar #0 ::derive::b1 b1
  if {[dict exists $tables $net]} {
    return [dict get $tables $net]
  }
  set position [lsearch -exact $variables $net]
  if {$position >= 0} {
    set table [lindex $projections $position]
    if {[dict exists $leaves $net] && [lindex [dict get $leaves $net] 0] eq "a0" && [lindex [dict get $leaves $net] 2] == 0} {
      set table [expr {$full ^ $table}]
    }
  } elseif {[dict exists $leaves $net] && [lindex [dict get $leaves $net] 0] eq "constant"} {
    set table [expr {[lindex [dict get $leaves $net] 1] ? $full : 0}]
  } else {
    set line [lindex $b1(lines) [dict get $b1(driver) $net]]
    set slots {}
    foreach input [lindex $line 2] {
      lappend slots "\$v($input)" [piece_table $input $variables $leaves tables]
    }
    set table [expr {[expr [string map $slots [lindex $line 1]]] & $full}]
  }
  dict set tables $net $table
  return $table
}

# B1's cells of a patch, collapsed into pieces of up to six inputs and mapped;
# returns the reference of the root's value, inverted if asked.  For a new
# register's next state, hold names the register's own output net, and the
# root piece is tried as a hold multiplexer.
proc derive::emit_cone {root lines leaves invert output {hold ""}} {
  variable piece_inputs
  variable full
  upvar #0 ::derive::b1 b1
  set inside [dict create]
  foreach index $lines {
    dict set inside [lindex $b1(lines) $index 0] 0
  }
  foreach index $lines {
    foreach input [lsort -unique [lindex $b1(lines) $index 2]] {
      if {[dict exists $inside $input]} {
        dict incr inside $input
      }
    }
  }
  set roots [dict create $root 1]
  set support [dict create]
  foreach index $lines {
    set line [lindex $b1(lines) $index]
    set net [lindex $line 0]
    set inputs [lsort -unique [lindex $line 2]]
    set own {}
    foreach input $inputs {
      if {[dict exists $leaves $input] && [lindex [dict get $leaves $input] 0] eq "constant"} {
        continue
      }
      if {[dict exists $leaves $input] || [dict exists $roots $input]} {
        lappend own $input
      } else {
        lappend own {*}[dict get $support $input]
      }
    }
    set own [lsort -unique $own]
    if {[llength $own] > $piece_inputs} {
      set own {}
      foreach input $inputs {
        if {[dict exists $leaves $input] && [lindex [dict get $leaves $input] 0] eq "constant"} {
          continue
        }
        if {![dict exists $leaves $input]} {
          dict set roots $input 1
        }
        lappend own $input
      }
    }
    dict set support $net $own
    if {[dict get $inside $net] > 1} {
      dict set roots $net 1
    }
  }
  if {![dict exists $support $root]} {
    return [leaf_reference [dict get $leaves $root]]
  }

  # Pieces in order, each over leaves and the pieces before it
  set references [dict create]
  foreach index $lines {
    set net [lindex $b1(lines) $index 0]
    if {![dict exists $roots $net]} {
      continue
    }
    set variables [dict get $support $net]
    set tables [dict create]
    set table [piece_table $net $variables $leaves tables]
    set name ""
    if {$net == $root} {
      if {$invert} {
        set table [expr {$full ^ $table}]
      }
      set name $output
    }
    set inputs {}
    foreach variable $variables {
      if {[dict exists $references $variable]} {
        lappend inputs [dict get $references $variable]
      } else {
        lappend inputs [leaf_reference [dict get $leaves $variable]]
      }
    }
    set tree ""
    if {$net == $root && $hold ne ""} {
      set tree [hold_tree $table [lsearch -exact $variables $hold]]
    }
    if {$tree eq ""} {
      set tree [map_table $table]
    }
    dict set references $net [emit_tree $tree $inputs $name]
  }
  return [dict get $references $root]
}

# The patch: rectification gates with their output nets, and the new
# registers with the reference of their next state
proc derive::build {result} {
  variable gates
  variable shared
  variable counter
  variable role
  upvar #0 ::derive::a0 a0
  reset_patch
  lassign $result rectifications next_states
  set outputs {}
  foreach rectification $rectifications {
    lassign $rectification net b1_net polarity lines leaves required care behind
    set output [new_name b1_fix]
    set role gate:[join [lmap instance $behind {regsub {\$.*$} $instance {}}] +]
    set before [list $gates $shared $counter]
    set reference [emit_cone $b1_net $lines $leaves [expr {!$polarity}] $output]
    set cone_cost [expr {[llength $gates] - [llength [lindex $before 0]]}]
    puts "eco_b1: [dict get $a0(names) $net] takes $cone_cost gates from B1's cells"

    # A rectification that is a new register's output alone moves the A0 net's
    # loads onto that register's own net (r34: framing_error on the gated A0)
    if {$cone_cost == 0} {
      if {$polarity == 0 || [lindex $reference 0] ne "net" || [lindex $reference 1] eq $output} {
        error "eco_b1: [dict get $a0(names) $net] is mended by no gate and no plain net ($reference)"
      }
      set output [lindex $reference 1]
    }
    lappend outputs $output $net
  }
  set flops {}
  foreach next_state $next_states {
    lassign $next_state instance d_net q_net lines leaves
    set role next:[regsub {\$.*$} $instance {}]
    set before [llength $gates]
    set reference [emit_cone $d_net $lines $leaves 0 "" $q_net]
    puts "eco_b1: next state of $instance takes [expr {[llength $gates] - $before}] gates"
    lappend flops [list [regsub {\$.*$} $instance {}] $reference [register_net O:$instance/Q]]
  }
  return [list $gates $outputs $flops]
}

# Delta of B1
# The scan outputs are left out: B1's RTL ties them low and A0's chains drive them.
set derive::kinds [dict create]
foreach master $spare_logic {
  dict set derive::kinds [regsub {^sky130_fd_sc_hd__(\w+)_\d+$} $master {\1}] $master
}
derive::model_from_block ::derive::a0 $block
derive::model_from_verilog ::derive::b1 $b1_netlist
puts "eco_b1: A0 has [llength $derive::a0(lines)] logic cells and [dict size $derive::a0(endpoints)] endpoints,\
  B1 [llength $derive::b1(lines)] and [dict size $derive::b1(endpoints)]"
derive::compile ::derive::a0
derive::compile ::derive::b1
expr {srand(1)}
set new_registers [derive::find_new_registers]
derive::make_values [derive::guide_cubes $derive::new_nets 64]
derive::simulate ::derive::a0
derive::simulate ::derive::b1
derive::index_a0
lassign [derive::build [derive::analyse]] patch_gates patch_outputs patch_flops

# The patch in the form of a delta netlist: input ports are A0 nets, each
# output port a new net with the A0 pins that move onto it, wires new nets
set delta_ports [dict create core_clk {input {}}]
set delta_wires {}
set delta_instances {}
set delta_roles [dict create]
set new_nets [dict create]
foreach gate $patch_gates {
  lassign $gate name type pins role
  dict for {pin reference} $pins {
    if {[lindex [dict get $derive::gate_pins $type] end] eq $pin} {
      dict set new_nets [lindex $reference 1] 1
    }
  }
}
foreach flop $patch_flops {
  dict set new_nets [lindex $flop 2] 1
}
proc note_reference {reference} {
  if {[lindex $reference 0] eq "net" && ![dict exists $::new_nets [lindex $reference 1]]} {
    dict set ::delta_ports [lindex $reference 1] {input {}}
  }
}
foreach gate $patch_gates {
  lassign $gate name type pins role
  dict for {pin reference} $pins {
    note_reference $reference
  }
  lappend delta_instances [list $name [dict get $derive::kinds $type] $pins]
  dict set delta_roles $name $role
}
foreach flop $patch_flops {
  lassign $flop name reference q_net
  note_reference $reference
  lappend delta_instances [list $name $spare_flop [dict create CLK {net core_clk} D $reference Q [list net $q_net]]]
  dict set delta_roles $name register:$name
}

# Loads that move: every input pin of the mended A0 net but scan pins
foreach {output id} $patch_outputs {
  set net [$block findNet [dict get $derive::a0(raw) $id]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      error "eco_b1: A0 net [$net getName] to be mended drives port [$bterm getName]"
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set delta_ports $output [list output [dict create loads $loads]]
}
dict for {name flag} $new_nets {
  if {![dict exists $delta_ports $name]} {
    lappend delta_wires $name
  }
}
set delta_module htp_core_b1_delta
puts "eco_b1: delta of [llength $delta_instances] cells, [dict size $delta_ports] ports, [llength $delta_wires] wires"

# Delta netlist for review
proc verilog_name {name} {
  set name [string map {\\ ""} $name]
  return [expr {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name] ? $name : "\\$name "}]
}
proc verilog_connection {reference} {
  switch [lindex $reference 0] {
    net {return [verilog_name [lindex $reference 1]]}
    constant {return "1'b[lindex $reference 1]"}
  }
  return ""
}
set channel [open $flow_dir/reports/eco_b1_delta.v w]
puts $channel "// Generated by flow/eco_b1.tcl from $b1_netlist against $a0_dir/6_final.odb; the ECO stage writes it again"
set declarations {}
dict for {name port} $delta_ports {
  lassign $port direction attributes
  if {[dict exists $attributes loads]} {
    lappend declarations "  (* loads = \"[string map {\\ ""} [dict get $attributes loads]]\" *)\n  $direction [verilog_name $name]"
  } else {
    lappend declarations "  $direction [verilog_name $name]"
  }
}
puts $channel "module $delta_module (\n[join $declarations ",\n"]\n);"
foreach name $delta_wires {
  puts $channel "  wire [verilog_name $name];"
}
foreach instance $delta_instances {
  lassign $instance name master pins
  set connections {}
  dict for {pin reference} $pins {
    lappend connections ".$pin\([verilog_connection $reference]\)"
  }
  puts $channel "  // [dict get $delta_roles $name]\n  $master [verilog_name $name] ([join $connections {, }]);"
}
puts $channel "endmodule"
close $channel

# Database names
# Flattened names keep their brackets escaped in the database, while a port's
# bus bit does not.
proc find_net {name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc find_inst {name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spare cells by master, with their group's prefix
# Names are the group's prefix, then flop_N or the cell's kind and copy.
set spare_masters [concat $spare_logic [list $spare_flop]]
set spares [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $spare_masters} {
    continue
  }
  set suffix [expr {$master eq $spare_flop ? "flop" : [regsub {^sky130_fd_sc_hd__} $master {}]}]
  if {![regexp "^(spare_.+)_${suffix}_\\d+\$" [$inst getName] -> prefix]} {
    continue
  }
  set tie_net [$block findNet ${prefix}_tie_low]
  if {$tie_net eq "NULL"} {
    error "eco_b1: spare [$inst getName] has no tie net ${prefix}_tie_low"
  }

  # Unused: every data input on the group's tie net, and a logic cell's output free
  set unused 1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$mterm getName]
    if {$master eq $spare_flop} {
      if {$pin eq "D" && [$iterm getNet] ne $tie_net} {
        set unused 0
      }
    } elseif {[$mterm getIoType] eq "INPUT" && [$iterm getNet] ne $tie_net} {
      set unused 0
    } elseif {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getITermCount] > 1} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend spares $master [list $inst $prefix {*}[center $inst]]
  }
}
foreach master $spare_masters {
  set count [expr {[dict exists $spares $master] ? [llength [dict get $spares $master]] : 0}]
  puts "eco_b1: $count unused $master"
}

# Choice of spare cells for the delta, run again when an input moves to another A0 net
proc choose_spares {} {
  global net_kind drivers readers moved_loads anchors neighbours chosen used waiting
  global net_points net_members net_weight instance_by_name cone instance_nets first_length chosen_length pass load_points
  global delta_ports delta_wires delta_instances delta_roles spares spare_masters spare_flop block dbu fixed
  # Delta nets: input ports are A0 nets, outputs and wires are new
  set net_kind [dict create]
  dict for {name port} $delta_ports {
    lassign $port direction attributes
    switch -- $direction {
      input {
        if {[find_net $name] eq "NULL"} {
          error "eco_b1: input port $name is no net of A0"
        }
        dict set net_kind $name a0
      }
      output {
        if {[find_net $name] ne "NULL"} {
          error "eco_b1: output port $name is a net of A0 already; an output names a new net"
        }
        if {![dict exists $attributes loads] || [string trim [dict get $attributes loads]] eq ""} {
          error "eco_b1: output port $name has no loads attribute"
        }
        dict set net_kind $name new
      }
      default {
        error "eco_b1: port $name is an $direction"
      }
    }
  }
  foreach name $delta_wires {
    if {[dict exists $net_kind $name]} {
      error "eco_b1: wire $name is a port too"
    }
    if {[find_net $name] ne "NULL"} {
      error "eco_b1: wire $name is a net of A0 already"
    }
    dict set net_kind $name new
  }

  # Drivers and loads of each delta net
  set drivers [dict create]
  set readers [dict create]
  foreach instance $delta_instances {
    lassign $instance name master pins
    if {$master ni $spare_masters} {
      error "eco_b1: instance $name is a $master, which no spare group holds"
    }
    set mmaster [[ord::get_db] findMaster $master]
    dict for {pin connection} $pins {
      set mterm [$mmaster findMTerm $pin]
      if {$mterm eq "NULL"} {
        error "eco_b1: instance $name: $master has no pin $pin"
      }
      lassign $connection kind value
      if {$kind ne "net"} {
        continue
      }
      if {![dict exists $net_kind $value]} {
        error "eco_b1: instance $name: net $value is not declared"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[dict exists $drivers $value]} {
          error "eco_b1: net $value has two drivers"
        }
        if {[dict get $net_kind $value] eq "a0"} {
          error "eco_b1: instance $name drives A0 net $value"
        }
        dict set drivers $value [list $name $pin]
      } elseif {$pin ni {CLK SCD SCE} || $master ne $spare_flop} {
        if {[dict get $net_kind $value] eq "a0" && [[find_net $value] getSigType] eq "CLOCK"} {
          error "eco_b1: instance $name reads clock net $value, which stays as built"
        }
        dict lappend readers $value [list $name $pin]
      }
    }
  }
  dict for {name kind} $net_kind {
    if {$kind eq "new" && ![dict exists $drivers $name]} {
      error "eco_b1: new net $name has no driver"
    }
  }

  # A0 pins that move, by output port
  set moved_loads [dict create]
  set anchors [dict create]
  dict for {name port} $delta_ports {
    lassign $port direction attributes
    if {$direction ne "output"} {
      continue
    }
    set pins {}
    foreach item [dict get $attributes loads] {
      if {[regexp {^(.*)/([^/]+)$} $item -> inst_name pin]} {
        set inst [find_inst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
          error "eco_b1: load $item of $name is no pin of A0"
        }
        lappend pins [$inst findITerm $pin]
      } else {
        set net [find_net $item]
        if {$net eq "NULL"} {
          error "eco_b1: load $item of $name is neither a pin nor a net of A0"
        }
        if {[$net getBTermCount] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
          error "eco_b1: net $item drives a port, which stays on its net"
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins $iterm
          }
        }
      }
    }
    foreach iterm $pins {
      if {![$iterm isInputSignal]} {
        error "eco_b1: load [pin_name $iterm] of $name is no input"
      }
      if {[string match spare_* [[$iterm getInst] getName]]} {
        error "eco_b1: load [pin_name $iterm] of $name is a spare cell's pin"
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK")} {
        error "eco_b1: load [pin_name $iterm] of $name is on the clock tree, which stays as built"
      }
      set key [pin_name $iterm]
      if {[dict exists $moved_loads $key]} {
        error "eco_b1: load $key is named twice"
      }
      dict set moved_loads $key [list $iterm $name]
    }
    set driver_instance [lindex [dict get $drivers $name] 0]
    foreach iterm $pins {
      dict lappend anchors $driver_instance [center [$iterm getInst]]
    }
  }

  # Points that pull each delta instance: the A0 drivers it reads and the loads it takes
  foreach instance $delta_instances {
    lassign $instance name master pins
    dict for {pin connection} $pins {
      lassign $connection kind value
      if {$kind ne "net" || [dict get $net_kind $value] ne "a0" || ($master eq $spare_flop && $pin in {CLK SCD SCE})} {
        continue
      }
      set net [find_net $value]
      set point ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set point [center [$iterm getInst]]
        }
      }
      if {$point eq ""} {
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {$point ne ""} {
        dict lappend anchors $name $point
      }
    }
  }

  # Delta instances that share a net
  set neighbours [dict create]
  dict for {net driver} $drivers {
    set members [list [lindex $driver 0]]
    if {[dict exists $readers $net]} {
      foreach reader [dict get $readers $net] {
        lappend members [lindex $reader 0]
      }
    }
    foreach first $members {
      foreach second $members {
        if {$first ne $second} {
          dict lappend neighbours $first $second
        }
      }
    }
  }

  # New registers, output drivers and the gates between them first
  # Each new register takes the unused spare flop nearest to the mean of the
  # A0 drivers that its next-state gates read; each cell that drives A0 loads
  # the unused spare of its kind nearest to the mean of those loads; and each
  # gate on a path from a new register to such a cell the unused spare
  # nearest to the mean of the two.  The next-state logic is the deep part of
  # a change (seven levels of spare gates for the framing-error flag) and
  # must reach the register within the cycle; the loads keep their A0 paths,
  # which then end as short as in A0; and a register's output reaches its
  # loads without a round trip.  Left to the length measure below, the
  # framing-error register went to a channel group beside the status read
  # logic, 1,000 um from its set logic, and B1 missed setup by 0.808 ns at
  # ss; with the register beside the framer alone, its output ran 1,140 um
  # north to the status read gates and their output 790 um back south to the
  # loads beside it, 0.163 ns short (run r20's A0).  The moves by slack at
  # the end may move these cells again.
  set chosen [dict create]
  set used [dict create]
  set fixed [dict create]
  set pulls {}
  foreach instance $delta_instances {
    lassign $instance name master pins
    set role [dict get $delta_roles $name]
    if {![string match register:* $role]} {
      continue
    }
    set points {}
    foreach other $delta_instances {
      set other_name [lindex $other 0]
      if {[dict get $delta_roles $other_name] eq "next:[string range $role 9 end]" && [dict exists $anchors $other_name]} {
        lappend points {*}[dict get $anchors $other_name]
      }
    }
    lappend pulls [list $name $master $points "its next state's A0 drivers"]
  }
  set instance_by_name_all [dict create]
  foreach instance $delta_instances {
    dict set instance_by_name_all [lindex $instance 0] $instance
  }
  set load_points [dict create]
  dict for {key entry} $moved_loads {
    lassign $entry iterm output
    dict lappend load_points [lindex [dict get $drivers $output] 0] [center [$iterm getInst]]
  }
  foreach instance $delta_instances {
    lassign $instance name master pins
    if {[dict exists $load_points $name] && ![string match register:* [dict get $delta_roles $name]]} {
      lappend pulls [list $name $master [dict get $load_points $name] "the A0 loads it drives"]
    }
  }
  # Gates on a path from a new register to an output driver follow them both
  set output_of [dict create]
  dict for {net driver} $drivers {
    dict set output_of [lindex $driver 0] $net
  }
  set between [dict create]
  foreach pull $pulls {
    lassign $pull register
    if {![string match register:* [dict get $delta_roles $register]]} {
      continue
    }
    set front [list [dict get $output_of $register]]
    set ahead [dict create]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach reader [expr {[dict exists $readers $net] ? [dict get $readers $net] : {}}] {
        set gate [lindex $reader 0]
        if {[dict exists $ahead $gate] || [string match register:* [dict get $delta_roles $gate]]} {
          continue
        }
        dict set ahead $gate 1
        if {[dict exists $output_of $gate]} {
          lappend front [dict get $output_of $gate]
        }
      }
    }
    dict for {gate flag} $ahead {
      if {![dict exists $load_points $gate]} {
        dict lappend between $gate $register
      }
    }
  }
  set later_pulls {}
  dict for {gate registers} $between {
    # Output drivers that the gate reaches
    set reached {}
    set front [list [dict get $output_of $gate]]
    set seen [dict create]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach reader [expr {[dict exists $readers $net] ? [dict get $readers $net] : {}}] {
        set next [lindex $reader 0]
        if {[dict exists $seen $next] || [string match register:* [dict get $delta_roles $next]]} {
          continue
        }
        dict set seen $next 1
        if {[dict exists $load_points $next]} {
          lappend reached $next
        } elseif {[dict exists $output_of $next]} {
          lappend front [dict get $output_of $next]
        }
      }
    }
    if {[llength $reached]} {
      lappend later_pulls [list $gate [lindex [dict get $instance_by_name_all $gate] 1] [concat $registers $reached] \
        "the new register and the output driver it lies between"]
    }
  }
  foreach pull [concat $pulls $later_pulls] {
    lassign $pull name master points what
    if {$pull in $later_pulls} {
      # Points of this kind name instances placed just before
      set points [lmap member $points {lrange [dict get $chosen $member] 2 3}]
    }
    if {![llength $points]} {
      continue
    }
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set best ""
    set best_distance inf
    foreach spare [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
      lassign $spare inst prefix spare_x spare_y
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco_b1: no unused $master is left for $name"
    }
    dict set used [[lindex $best 0] getName] $name
    dict set chosen $name $best
    dict set fixed $name 1
    puts [format "eco_b1: %s on %s, %.0f um from the mean of %s (%d)" \
      $name [[lindex $best 0] getName] [expr {$best_distance / double($dbu)}] $what [llength $points]]
  }

  # Choice of spares
  # The other instances, those with the most fixed points first, each to the
  # unused spare of its master nearest to the mean of its points and of the
  # spares already chosen for its neighbours.
  set others {}
  foreach instance $delta_instances {
    if {![dict exists $fixed [lindex $instance 0]]} {
      lappend others $instance
    }
  }
  set waiting [lsort -command {apply {{a b} {
    set count_a [expr {[dict exists $::anchors [lindex $a 0]] ? [llength [dict get $::anchors [lindex $a 0]]] : 0}]
    set count_b [expr {[dict exists $::anchors [lindex $b 0]] ? [llength [dict get $::anchors [lindex $b 0]]] : 0}]
    return [expr {$count_b - $count_a}]
  }}} $others]
  while {[llength $waiting]} {
    set progress 0
    set later {}
    foreach instance $waiting {
      lassign $instance name master pins
      set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
      if {[dict exists $neighbours $name]} {
        foreach other [lsort -unique [dict get $neighbours $name]] {
          if {[dict exists $chosen $other]} {
            lappend points [lrange [dict get $chosen $other] 2 3]
          }
        }
      }
      if {![llength $points]} {
        lappend later $instance
        continue
      }
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set x [expr {$x / [llength $points]}]
      set y [expr {$y / [llength $points]}]
      set best ""
      set best_distance inf
      foreach spare [expr {[dict exists $spares $master] ? [dict get $spares $master] : {}}] {
        lassign $spare inst prefix spare_x spare_y
        if {[dict exists $used [$inst getName]]} {
          continue
        }
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
          set best $spare
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "eco_b1: no unused $master is left for instance $name"
      }
      dict set used [[lindex $best 0] getName] $name
      dict set chosen $name $best
      set progress 1
    }
    if {!$progress} {
      error "eco_b1: instances [lmap item $later {lindex $item 0}] reach no A0 net"
    }
    set waiting $later
  }

  # Improvement of the choice
  # Each instance but those placed first in turn moves to the unused spare of
  # its master that most shortens the weighted half-perimeter of its nets,
  # until no move gains.
  set net_points [dict create]
  set net_members [dict create]
  dict for {name kind} $net_kind {
    dict set net_points $name {}
    dict set net_members $name {}
  }
  foreach instance $delta_instances {
    lassign $instance name master pins
    dict for {pin connection} $pins {
      lassign $connection kind value
      if {$kind eq "net" && !($master eq $spare_flop && $pin in {CLK SCD SCE})} {
        dict lappend net_members $value $name
      }
    }
  }
  dict for {name kind} $net_kind {
    if {$kind eq "a0"} {
      set net [find_net $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend net_points $name [center [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        dict lappend net_points $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  dict for {key entry} $moved_loads {
    dict lappend net_points [lindex $entry 1] [center [[lindex $entry 0] getInst]]
  }
  # Nets in the combinational fan-in of the outputs, back to the delta's flops,
  # lengthen A0 paths that met timing without them, so they weigh four times.
  set net_weight [dict create]
  dict for {name kind} $net_kind {
    dict set net_weight $name 1
  }
  set instance_by_name [dict create]
  foreach instance $delta_instances {
    dict set instance_by_name [lindex $instance 0] $instance
  }
  set cone [dict keys [dict filter $delta_ports script {name port} {expr {[lindex $port 0] eq "output"}}]]
  while {[llength $cone]} {
    set name [lindex $cone 0]
    set cone [lrange $cone 1 end]
    if {[dict get $net_weight $name] > 1} {
      continue
    }
    dict set net_weight $name 4
    if {![dict exists $drivers $name]} {
      continue
    }
    lassign [dict get $instance_by_name [lindex [dict get $drivers $name] 0]] driver master pins
    if {$master eq $spare_flop} {
      continue
    }
    dict for {pin connection} $pins {
      lassign $connection kind value
      if {$kind eq "net" && $pin ne [lindex [dict get $drivers $name] 1]} {
        lappend cone $value
      }
    }
  }

  proc net_length {name} {
    set points [dict get $::net_points $name]
    foreach member [lsort -unique [dict get $::net_members $name]] {
      lappend points [lrange [dict get $::chosen $member] 2 3]
    }
    if {[llength $points] < 2} {
      return 0
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  set instance_nets [dict create]
  dict for {name members} $net_members {
    foreach member [lsort -unique $members] {
      dict lappend instance_nets $member $name
    }
  }
  proc delta_length {} {
    set length 0
    dict for {name members} $::net_members {
      incr length [net_length $name]
    }
    return [expr {double($length) / $::dbu}]
  }
  set first_length [delta_length]
  for {set pass 0} {$pass < 20} {incr pass} {
    set gained 0
    foreach instance $delta_instances {
      lassign $instance name master pins
      if {[dict exists $fixed $name]} {
        continue
      }
      set nets [expr {[dict exists $instance_nets $name] ? [dict get $instance_nets $name] : {}}]
      set current [dict get $chosen $name]
      set best $current
      set best_length 0
      foreach net $nets {
        incr best_length [expr {[dict get $net_weight $net] * [net_length $net]}]
      }
      foreach spare [dict get $spares $master] {
        if {[dict exists $used [[lindex $spare 0] getName]]} {
          continue
        }
        dict set chosen $name $spare
        set length 0
        foreach net $nets {
          incr length [expr {[dict get $net_weight $net] * [net_length $net]}]
        }
        if {$length < $best_length} {
          set best $spare
          set best_length $length
        }
      }
      dict set chosen $name $best
      if {$best ne $current} {
        dict unset used [[lindex $current 0] getName]
        dict set used [[lindex $best 0] getName] $name
        set gained 1
      }
    }
    if {!$gained} {
      break
    }
  }
  set chosen_length [delta_length]
  puts [format "eco_b1: half-perimeter of the delta's nets %.0f um at the nearest spares, %.0f um after %d passes" \
    $first_length $chosen_length $pass]
}

# Slew of the touched nets
# A spare cell far from the loads it now drives, or an A0 cell far from the
# spare cells it now feeds, can meet a long new wire.  Where a load on a
# touched net sees more than this slew, timed on A0's extraction with
# placement estimates on the touched nets, or where a spare cell's wire must
# pass an SRAM over more than buffer_reach, a chain of unused spare and2
# cells, both inputs on the net before, takes over the loads: every load of a net that a spare cell drives, and the spare inputs of
# a net that an A0 cell drives, whose other loads stay as they are.  Loads
# within buffer_reach of each other share a chain.  The way to them runs past
# the nearer end of any SRAM in between and is cut into even stretches of at
# most buffer_reach; where an A0 net is extended, the first stretch is half
# as long, and behind a spare flop, whose output stage is small, the first
# cell stands at the flop: with a first stretch of half length (188 um), the
# kick flop's output drove 103 fF against its 102.5 fF limit at 1.509 ns of
# slew in B1's sign-off (run r21).  A way shorter than one stretch gets one
# cell at its start, except behind a spare cell where it is shorter than
# direct_reach.  A cell goes only where an unused and2 lies within reach of
# its point, since a chain that wandered between distant groups added 14 ns
# to one path, and the chains' own nets are not buffered again.
set repair_slew 1.0
set buffer_reach 400.0
set direct_reach 100.0
set buffer_masters [list [dict get $derive::kinds and2]]
set buffers 0
set buffer_cells [dict create]

# An unused spare and2 near a point, with its inputs on a net; returns its output net
proc spare_buffer {input x y role {trial 0}} {
  global spares used block buffer_masters buffers log_lines dbu
  set best ""
  set best_distance inf
  foreach master $buffer_masters {
    foreach spare [dict get $spares $master] {
      lassign $spare inst prefix spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {![dict exists $used [$inst getName]] && $distance < $best_distance} {
        set best $spare
        set best_distance $distance
        set buffer_master $master
      }
    }
  }
  if {$best eq "" || $best_distance > $::buffer_reach * $dbu} {
    return $input
  }
  lassign $best inst prefix
  set name b1_buffer[incr buffers]
  dict set used [$inst getName] $name
  dict set ::buffer_cells [$inst getName] 1
  if {$trial} {
    set output [trial_net $name]
    foreach pin {A B} {
      trial_connect [$inst findITerm $pin] $input
    }
    trial_connect [$inst findITerm X] $output
    return $output
  }
  release $inst cells
  set tie_net [$block findNet ${prefix}_tie_low]
  release $tie_net nets
  touch $tie_net
  set output [odb::dbNet_create $block $name]
  foreach pin {A B} {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm X] connect $output
  touch $input
  touch $output
  lappend log_lines "spare [$inst getName] $buffer_master $name buffer:$role A=[$input getName] B=[$input getName] X=$name"
  return $output
}

# Way from a driver to its loads for a chain
# Signals route on met1 to met4 only, so where an SRAM lies across the straight
# way, the way runs past the macro's nearer end; a chain laid straight over
# an SRAM row found no spares there and left 1,000 um stretches.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_clearance [expr {20 * $dbu}]

proc chain_way {from_x from_y to_x to_y} {
  global macro_boxes macro_clearance
  set x_min [expr {min($from_x, $to_x)}]
  set x_max [expr {max($from_x, $to_x)}]
  set y_min [expr {min($from_y, $to_y)}]
  set y_max [expr {max($from_y, $to_y)}]
  foreach box $macro_boxes {
    lassign $box low_x low_y high_x high_y
    if {$low_x <= $x_max && $high_x >= $x_min && $low_y > $y_min && $high_y < $y_max} {
      set left [expr {$low_x - $macro_clearance}]
      set right [expr {$high_x + $macro_clearance}]
      set side [expr {abs($from_x - $left) + abs($to_x - $left) <= abs($from_x - $right) + abs($to_x - $right) ? $left : $right}]
      return [list $from_x $from_y $side $from_y $side $to_y $to_x $to_y]
    }
    if {$low_y <= $y_max && $high_y >= $y_min && $low_x > $x_min && $high_x < $x_max} {
      set below [expr {$low_y - $macro_clearance}]
      set above [expr {$high_y + $macro_clearance}]
      set side [expr {abs($from_y - $below) + abs($to_y - $below) <= abs($from_y - $above) + abs($to_y - $above) ? $below : $above}]
      return [list $from_x $from_y $from_x $side $to_x $side $to_x $to_y]
    }
  }
  return [list $from_x $from_y $to_x $to_y]
}

# Point at a distance along a way
proc way_point {way distance} {
  foreach {x0 y0} [lrange $way 0 1] break
  foreach {x1 y1} [lrange $way 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length && $length > 0} {
      set share [expr {$distance / double($length)}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
    set x0 $x1
    set y0 $y1
  }
  return [list $x0 $y0]
}

proc way_length {way} {
  set length 0
  foreach {x0 y0} [lrange $way 0 1] break
  foreach {x1 y1} [lrange $way 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    set x0 $x1
    set y0 $y1
  }
  return $length
}

proc buffer_slow_nets {{trial 0}} {
  global block touched used repair_slew buffer_reach direct_reach dbu buffer_cells
  set names [expr {$trial ? [trial_net_names] : [dict keys $touched]}]
  set buffered 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match *_tie_* $name]} {
      continue
    }
    set spare_driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $used [[$iterm getInst] getName]]} {
        set spare_driven [expr {![dict exists $buffer_cells [[$iterm getInst] getName]]}]
        set driver $iterm
      }
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
        continue
      }
      if {$spare_driven || ([dict exists $used [$inst getName]] && ![dict exists $buffer_cells [$inst getName]])} {
        lappend loads $iterm
        set pin [get_pins -quiet [pin_name $iterm]]
        if {[llength $pin]} {
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
    }
    # A spare's wire that must pass an SRAM runs longer than its estimate: an
    # or2 526 um from its load across an SRAM row met 0.24 pF once routed,
    # against 0.19 pF, at 1.89 ns, where the estimate stayed under this slew.
    set detour 0
    if {$spare_driven} {
      lassign [center [$driver getInst]] driver_x driver_y
      foreach iterm $loads {
        set way [chain_way $driver_x $driver_y {*}[center [$iterm getInst]]]
        if {[llength $way] > 4 && [way_length $way] > $buffer_reach * $dbu} {
          set detour 1
        }
      }
    }
    if {![llength $loads] || ($worst <= $repair_slew && !$detour)} {
      continue
    }
    # Loads far apart get a chain each
    set clusters {}
    foreach iterm $loads {
      lassign [center [$iterm getInst]] pin_x pin_y
      set placed 0
      for {set index 0} {$index < [llength $clusters]} {incr index} {
        lassign [lindex $clusters $index] seed_x seed_y members
        if {abs($pin_x - $seed_x) + abs($pin_y - $seed_y) <= $buffer_reach * $dbu} {
          lset clusters $index 2 [concat $members [list $iterm]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend clusters [list $pin_x $pin_y [list $iterm]]
      }
    }
    foreach cluster $clusters {
      set members [lindex $cluster 2]
      set load_x 0.0
      set load_y 0.0
      foreach iterm $members {
        lassign [center [$iterm getInst]] pin_x pin_y
        set load_x [expr {$load_x + $pin_x / double([llength $members])}]
        set load_y [expr {$load_y + $pin_y / double([llength $members])}]
      }
      set tap_distance inf
      foreach iterm [$net getITerms] {
        if {[lsearch -exact $loads $iterm] >= 0 || ($spare_driven && $iterm ne $driver)} {
          continue
        }
        lassign [center [$iterm getInst]] pin_x pin_y
        if {abs($pin_x - $load_x) + abs($pin_y - $load_y) < $tap_distance} {
          set tap_distance [expr {abs($pin_x - $load_x) + abs($pin_y - $load_y)}]
          set tap_x $pin_x
          set tap_y $pin_y
        }
      }
      set way [chain_way $tap_x $tap_y $load_x $load_y]
      set tap_distance [way_length $way]
      if {$spare_driven && $tap_distance < $direct_reach * $dbu} {
        continue
      }
      # Where an A0 net is extended, the first stretch is half as long as the
      # others, since the A0 driver keeps its own loads too; behind a spare
      # flop the first cell stands at the flop
      set offset 0.0
      if {!$spare_driven} {
        set offset 0.5
      } elseif {[string match *sdfxtp* [[[$driver getInst] getMaster] getName]]} {
        set offset 1.0
      }
      set stretches [expr {max(1, int(ceil($tap_distance / $dbu / $buffer_reach + $offset)))}]
      set count [expr {max(1, $stretches - 1)}]
      set input $net
      for {set index 1} {$index <= $count} {incr index} {
        set share [expr {$stretches == 1 ? 0.0 : ($index - $offset) / ($stretches - $offset)}]
        set input [spare_buffer $input {*}[way_point $way [expr {$tap_distance * $share}]] [derive::plain $name] $trial]
      }
      incr buffered
      if {$trial} {
        foreach iterm $members {
          trial_connect $iterm $input
        }
        continue
      }
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $input
      }
      puts [format "eco_b1: net %s, %.2f ns at %d of %d loads, %d buffers over %.0f um" \
        [derive::plain $name] $worst [llength $members] [llength $loads] $count [expr {$tap_distance / double($dbu)}]]
    }
  }
  return $buffered
}


# Moves by measured slack
# The choice above sees distance only, not how much time A0's paths have
# left.  A0 is timed on its own extraction, and each trial choice is wired
# into the database: nets that a trial changes or creates get placement
# estimates, every other net keeps A0's routed parasitics.  The timer's slack
# at the delta's pins, at the A0 loads that move and at the A0 drivers that
# gain spare loads is then that of the routed paths plus the trial's own
# cells and wires, with the chains that the slew repair above lays on it.
# Each instance in turn, the registers first and then by least slack, takes
# the unused spare within reach that keeps the worst slack highest.
set trial_tie 0.002
set trial_comfort 1.0
set trial_hold_floor 0.1
set trial_passes 4

# Routed timing of A0 at every scene
proc read_a0_parasitics {} {
  global a0_dir scenes
  foreach {scene mode corner} $scenes {
    set file $a0_dir/6_final.[expr {$corner eq "slow" ? "max" : "min"}].spef
    if {![file exists $file]} {
      error "eco_b1: A0's extraction $file is missing"
    }
    read_spef -corner $scene $file
  }
}

proc timer_pin {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "eco_b1: the timer has no pin $name"
  }
  return $pin
}

# Worst setup and hold slack over all scenes through a pin; a pin on no
# constrained path gives inf
proc pin_slacks {pin} {
  set result {}
  foreach property {slack_max slack_min} {
    set value [get_property $pin $property]
    lappend result [expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : inf}]
  }
  return $result
}

# Trial wiring
# Every pin that a trial moves keeps its A0 net in trial_original, and so
# does each object whose dont_touch is lifted, so that everything goes back
# before the edit.
set trial_original [dict create]
set trial_held [dict create]
set trial_nets [dict create]

proc trial_release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set ::trial_held $object 1
  }
}

proc trial_connect {iterm net} {
  if {![dict exists $::trial_original $iterm]} {
    dict set ::trial_original $iterm [$iterm getNet]
  }
  set current [$iterm getNet]
  if {$current eq $net} {
    return
  }
  trial_release [$iterm getInst]
  trial_release $current
  trial_release $net
  if {$current ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

# Nets that the trials have changed, before and now
proc trial_net_names {} {
  set names {}
  dict for {iterm original} $::trial_original {
    foreach net [list $original [$iterm getNet]] {
      if {$net ne "NULL"} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc trial_net {name} {
  if {![dict exists $::trial_nets $name]} {
    dict set ::trial_nets $name [odb::dbNet_create $::block b1_trial_[regsub -all {[^A-Za-z0-9_]} $name _]]
  }
  return [dict get $::trial_nets $name]
}

# Database net of a delta net under the choice in ::chosen: an A0 net, the
# net that the spare's output holds already (a spare flop's scan net), or a
# trial net
proc trial_db_net {name} {
  global net_kind drivers chosen trial_original
  if {[dict get $net_kind $name] eq "a0"} {
    return [find_net $name]
  }
  lassign [dict get $drivers $name] driver pin
  set iterm [[lindex [dict get $chosen $driver] 0] findITerm $pin]
  set original [expr {[dict exists $trial_original $iterm] ? [dict get $trial_original $iterm] : [$iterm getNet]}]
  if {$original ne "NULL"} {
    return $original
  }
  return [trial_net $name]
}

# Wires the choice in ::chosen; pins that it no longer uses go back to A0's nets
proc trial_apply {} {
  global delta_instances chosen spare_flop moved_loads block trial_original
  set wanted [dict create]
  foreach instance $delta_instances {
    lassign $instance name master pins
    lassign [dict get $chosen $name] inst prefix
    dict for {pin connection} $pins {
      lassign $connection kind value
      if {$master eq $spare_flop && $pin in {CLK SCD SCE}} {
        continue
      }
      set iterm [$inst findITerm $pin]
      switch $kind {
        net {
          dict set wanted $iterm [trial_db_net $value]
        }
        constant {
          if {$value == 0} {
            dict set wanted $iterm [$block findNet ${prefix}_tie_low]
          } else {
            set high [$block findNet ${prefix}_tie_high]
            if {$high eq "NULL"} {
              set high [trial_net ${prefix}_tie_high]
              dict set wanted [[$block findInst ${prefix}_tie] findITerm HI] $high
            }
            dict set wanted $iterm $high
          }
        }
      }
    }
  }
  dict for {key entry} $moved_loads {
    lassign $entry iterm port
    dict set wanted $iterm [trial_db_net $port]
  }
  dict for {iterm original} $trial_original {
    if {![dict exists $wanted $iterm]} {
      trial_connect $iterm $original
    }
  }
  dict for {iterm net} $wanted {
    trial_connect $iterm $net
  }
}

# Back to A0: every pin on its own net, trial nets gone, dont_touch as before
proc trial_revert {} {
  global trial_original trial_held trial_nets
  dict for {iterm original} $trial_original {
    trial_connect $iterm $original
  }
  set wrong 0
  dict for {iterm original} $trial_original {
    if {[$iterm getNet] ne $original} {
      incr wrong
    }
  }
  dict for {name net} $trial_nets {
    if {[$net getITermCount] || [$net getBTermCount]} {
      incr wrong
    }
    odb::dbNet_destroy $net
  }
  if {$wrong} {
    error "eco_b1: $wrong pins or nets of the trials did not go back to A0"
  }
  dict for {object flag} $trial_held {
    $object setDoNotTouch 1
  }
  set trial_original [dict create]
  set trial_held [dict create]
  set trial_nets [dict create]
}

# The choice in ::chosen wired, with the chains that the slew repair above
# would lay on it; the spares in use follow the choice
proc trial_wire {} {
  global used buffer_cells buffers chosen
  trial_apply
  set saved [list $used $buffer_cells $buffers]
  set used [dict create]
  dict for {name spare} $chosen {
    dict set used [[lindex $spare 0] getName] $name
  }
  buffer_slow_nets 1
  lassign $saved used buffer_cells buffers
}

# Pins whose slack judges a choice: the delta's own pins, the loads that move
# and the drivers of the A0 nets that the delta reads; hold is taken where
# the delta starts new paths
proc trial_pins {} {
  global delta_instances chosen spare_flop a0_driver_pins load_pins
  set setup_pins $a0_driver_pins
  set hold_pins $load_pins
  foreach instance $delta_instances {
    lassign $instance name master pins
    set spare_name [[lindex [dict get $chosen $name] 0] getName]
    dict for {pin connection} $pins {
      if {[lindex $connection 0] ne "net" || ($master eq $spare_flop && $pin in {CLK SCD SCE})} {
        continue
      }
      set timer [timer_pin $spare_name/$pin]
      lappend setup_pins $timer
      lappend hold_pins $timer
    }
  }
  return [list [concat $setup_pins $load_pins] $hold_pins]
}

# Worst setup slack, or hold slack less its floor, or the slew repair's
# limit less the slew that a load of a changed net keeps after the chains,
# where that is less; the sum of setup slack below a comfort margin; and the
# pin of the worst.  Slew left over the repair's limit is taken as lost
# slack, since it came out over the sign-off limits once routed: on release
# 1.2's A0 a spare flop's output reached 0.11 pF against its 0.10 pF and
# the next cell 1.66 ns.  An A0 load keeps its own routed slew as limit where
# that is higher.
proc measure_choice {names} {
  global trial_comfort trial_hold_floor repair_slew block a0_slews
  lassign [trial_pins] setup_pins hold_pins
  set worst inf
  set where ""
  set comfort 0.0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match *_tie_* $name]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set key [pin_name $iterm]
      set limit [expr {[dict exists $a0_slews $key] ? max($repair_slew, [dict get $a0_slews $key]) : $repair_slew}]
      set slew [get_property [timer_pin $key] slew_max]
      if {[string is double -strict $slew] && $slew > $limit && $limit - $slew < $worst} {
        set worst [expr {$limit - $slew}]
        set where "[pin_name $iterm] slew"
      }
    }
  }
  foreach pin $setup_pins {
    set slack [lindex [pin_slacks $pin] 0]
    if {$slack < $worst} {
      set worst $slack
      set where "[get_full_name $pin] setup"
    }
    set comfort [expr {$comfort + min($slack, $trial_comfort)}]
  }
  foreach pin $hold_pins {
    set slack [lindex [pin_slacks $pin] 1]
    if {$slack < $trial_hold_floor && $slack - $trial_hold_floor < $worst} {
      set worst [expr {$slack - $trial_hold_floor}]
      set where "[get_full_name $pin] hold"
    }
  }
  return [list $worst $comfort $where]
}

# Whether a measured choice beats the best so far: worst slack, then the
# sum, then the weighted half-perimeter
proc measure_better {trial length best best_length} {
  global trial_tie
  lassign $trial worst comfort
  lassign $best best_worst best_comfort
  if {$worst > $best_worst + $trial_tie} {
    return 1
  }
  if {$worst < $best_worst - $trial_tie} {
    return 0
  }
  if {$comfort > $best_comfort + $trial_tie} {
    return 1
  }
  if {$comfort < $best_comfort - $trial_tie} {
    return 0
  }
  return [expr {$length < $best_length}]
}

proc weighted_length {name} {
  global instance_nets net_weight
  set length 0
  foreach net [expr {[dict exists $instance_nets $name] ? [dict get $instance_nets $name] : {}}] {
    incr length [expr {[dict get $net_weight $net] * [net_length $net]}]
  }
  return $length
}

# Spares within reach of an instance: the nearest unused ones of its master to
# each point it connects to (A0 drivers, loads, chosen neighbours) and to
# their mean, and its current one
proc reach_spares {name master count} {
  global anchors neighbours chosen spares used load_points
  set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
  if {[dict exists $load_points $name]} {
    lappend points {*}[dict get $load_points $name]
  }
  if {[dict exists $neighbours $name]} {
    foreach other [lsort -unique [dict get $neighbours $name]] {
      lappend points [lrange [dict get $chosen $other] 2 3]
    }
  }
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / max(1, [llength $points])}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / max(1, [llength $points])}]
  set free {}
  foreach spare [dict get $spares $master] {
    if {![dict exists $used [[lindex $spare 0] getName]]} {
      lappend free $spare
    }
  }
  set found [dict create [[lindex [dict get $chosen $name] 0] getName] [dict get $chosen $name]]
  foreach point [concat [list [list $x $y]] $points] {
    lassign $point point_x point_y
    set ranked [lsort -real -index 0 [lmap spare $free {
      list [expr {abs([lindex $spare 2] - $point_x) + abs([lindex $spare 3] - $point_y)}] $spare
    }]]
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
      dict set found [[lindex $item 1 0] getName] [lindex $item 1]
    }
  }
  return [lmap key [lsort [dict keys $found]] {dict get $found $key}]
}

proc improve_by_timing {} {
  global delta_instances delta_roles chosen used spare_flop moved_loads net_kind block
  global a0_driver_pins load_pins trial_passes load_points dbu a0_slews
  read_a0_parasitics

  # A0's routed slack at the pins that the delta drives or reads
  set load_pins {}
  dict for {key entry} $moved_loads {
    set pin [timer_pin $key]
    lappend load_pins $pin
    lassign [pin_slacks $pin] setup hold
    puts [format "eco_b1: A0 load %s of %s: routed setup slack %.3f ns, hold %.3f ns" $key [lindex $entry 1] $setup $hold]
  }
  set a0_driver_pins {}
  dict for {name kind} $net_kind {
    if {$kind ne "a0" || $name eq "core_clk"} {
      continue
    }
    foreach iterm [[find_net $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [timer_pin [pin_name $iterm]]
        lappend a0_driver_pins $pin
        lassign [pin_slacks $pin] setup hold
        puts [format "eco_b1: A0 driver %s of %s: routed setup slack %.3f ns, hold %.3f ns" [pin_name $iterm] $name $setup $hold]
      }
    }
  }

  # Routed slew of the A0 loads on the nets that the delta changes
  set a0_slews [dict create]
  set a0_nets [lmap name [dict keys $net_kind] {find_net $name}]
  dict for {key entry} $moved_loads {
    lappend a0_nets [[lindex $entry 0] getNet]
  }
  foreach net $a0_nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [get_property [timer_pin [pin_name $iterm]] slew_max]
      if {[$iterm isInputSignal] && [string is double -strict $slew]} {
        dict set a0_slews [pin_name $iterm] $slew
      }
    }
  }

  trial_wire
  set now [measure_choice [trial_net_names]]
  set first $now
  set evaluations 0
  for {set pass 0} {$pass < $trial_passes} {incr pass} {
    # Registers first, then the other instances, each by the least slack at its pins
    set order {}
    foreach instance $delta_instances {
      lassign $instance name master pins
      set spare_name [[lindex [dict get $chosen $name] 0] getName]
      set least inf
      dict for {pin connection} $pins {
        if {[lindex $connection 0] eq "net" && !($master eq $spare_flop && $pin in {CLK SCD SCE})} {
          set least [expr {min($least, [lindex [pin_slacks [timer_pin $spare_name/$pin]] 0])}]
        }
      }
      lappend order [list [expr {$master eq $spare_flop ? 0 : 1}] $least $name $instance]
    }
    set order [lsort -index 2 $order]
    set order [lsort -real -index 1 $order]
    set order [lsort -integer -index 0 $order]
    set gained 0
    foreach item $order {
      set instance [lindex $item 3]
      lassign $instance name master pins
      set current [dict get $chosen $name]
      set best $current
      set best_measure $now
      set best_length [weighted_length $name]
      foreach spare [reach_spares $name $master [expr {$master eq $spare_flop ? 8 : 4}]] {
        if {$spare eq $current} {
          continue
        }
        dict set chosen $name $spare
        trial_wire
        set trial [measure_choice [trial_net_names]]
        incr evaluations
        set length [weighted_length $name]
        if {[measure_better $trial $length $best_measure $best_length]} {
          set best $spare
          set best_measure $trial
          set best_length $length
        }
      }
      dict set chosen $name $best
      trial_wire
      if {$best ne $current} {
        dict unset used [[lindex $current 0] getName]
        dict set used [[lindex $best 0] getName] $name
        set gained 1
        puts [format "eco_b1: %s moves from %s to %s: worst slack %.3f ns at %s" $name \
          [[lindex $current 0] getName] [[lindex $best 0] getName] [lindex $best_measure 0] [lindex $best_measure 2]]
      }
      set now [measure_choice [trial_net_names]]
    }
    if {!$gained} {
      break
    }
  }
  puts [format "eco_b1: measured worst slack of the delta's pins %.3f ns at the nearest spares, %.3f ns at %s after %d passes and %d trials" \
    [lindex $first 0] [lindex $now 0] [lindex $now 2] $pass $evaluations]
  foreach instance $delta_instances {
    lassign $instance name master pins
    set spare_name [[lindex [dict get $chosen $name] 0] getName]
    set least {inf inf}
    dict for {pin connection} $pins {
      if {[lindex $connection 0] eq "net" && !($master eq $spare_flop && $pin in {CLK SCD SCE})} {
        lassign [pin_slacks [timer_pin $spare_name/$pin]] setup hold
        set least [list [expr {min([lindex $least 0], $setup)}] [expr {min([lindex $least 1], $hold)}]]
      }
    }
    puts [format "eco_b1: %s on %s (%s): setup %.3f ns, hold %.3f ns" $name $spare_name [dict get $delta_roles $name] {*}$least]
  }
  trial_revert
  read_a0_parasitics
}

choose_spares

# Inputs that have equal A0 nets take the one whose pins lie nearest to the
# spare cells that read it, and the choice is made again once.
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [center [$iterm getInst]]
  }
  return $points
}
set renamed {}
dict for {name port} $delta_ports {
  if {[lindex $port 0] ne "input" || $name eq "core_clk" || ![dict exists $readers $name]} {
    continue
  }
  set id [dict get $derive::a0(ids) [derive::plain $name]]
  if {![dict exists $derive::alternatives $id]} {
    continue
  }
  set best $name
  set best_cost inf
  foreach alternative [dict get $derive::alternatives $id] {
    if {[dict exists $derive::excluded_all $alternative]} {
      continue
    }
    set candidate [dict get $derive::a0(raw) $alternative]
    set points [pin_points [$block findNet $candidate]]
    set cost 0
    foreach reader [dict get $readers $name] {
      lassign [lrange [dict get $chosen [lindex $reader 0]] 2 3] x y
      set nearest inf
      foreach point $points {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
      }
      set cost [expr {$cost + $nearest}]
    }
    if {$cost < $best_cost || ($cost == $best_cost && $candidate eq $name)} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best ne $name} {
    lappend renamed $name $best
  }
}
if {[llength $renamed]} {
  foreach {old new} $renamed {
    puts "eco_b1: input [derive::plain $old] is read from the equal net [derive::plain $new]"
    dict unset delta_ports $old
    dict set delta_ports $new {input {}}
  }
  set delta_instances [lmap instance $delta_instances {
    lassign $instance name master pins
    dict for {pin reference} $pins {
      foreach {old new} $renamed {
        if {$reference eq [list net $old]} {
          dict set pins $pin [list net $new]
        }
      }
    }
    list $name $master $pins
  }]
  choose_spares
}

# State before the trials and the edit, for the checks at the end
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

improve_by_timing

# Edit
# Spare cells, their tie nets and some A0 cells are dont_touch, which forbids a
# connection change; each is released for its edit and held again after it.
global_route -start_incremental
set released_cells {}
set released_nets {}
proc release {object kind} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released_$kind $object
  }
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# New nets; a spare flop's output keeps the net that carries its scan chain on
set db_nets [dict create]
dict for {name kind} $net_kind {
  if {$kind eq "a0"} {
    dict set db_nets $name [find_net $name]
    continue
  }
  lassign [dict get $drivers $name] driver_instance driver_pin
  set spare_inst [lindex [dict get $chosen $driver_instance] 0]
  set current [[$spare_inst findITerm $driver_pin] getNet]
  if {$current ne "NULL"} {
    dict set db_nets $name $current
  } else {
    dict set db_nets $name [odb::dbNet_create $block [string map {[ \\[ ] \\]} $name]]
  }
}

set log_lines {}
foreach instance $delta_instances {
  lassign $instance name master pins
  lassign [dict get $chosen $name] spare_inst prefix
  release $spare_inst cells
  set tie_net [$block findNet ${prefix}_tie_low]
  release $tie_net nets
  touch $tie_net
  set described {}
  dict for {pin connection} $pins {
    lassign $connection kind value
    set iterm [$spare_inst findITerm $pin]
    if {$master eq $spare_flop && $pin in {CLK SCD SCE}} {
      # Clock and scan stay as A0 built them
      if {$pin eq "CLK" && !($kind eq "net" && $value eq "core_clk")} {
        error "eco_b1: instance $name: a spare flop's CLK stays on its core_clk leaf"
      }
      continue
    }
    if {$kind eq "none"} {
      continue
    }
    if {$kind eq "constant" && $value == 0} {
      if {[$iterm getNet] ne $tie_net} {
        error "eco_b1: [pin_name $iterm] is not on its tie net"
      }
      lappend described "$pin=0"
      continue
    }
    if {$kind eq "constant"} {
      set net [$block findNet ${prefix}_tie_high]
      if {$net eq "NULL"} {
        set tie [$block findInst ${prefix}_tie]
        release $tie cells
        set net [odb::dbNet_create $block ${prefix}_tie_high]
        [$tie findITerm HI] connect $net
      }
      lappend described "$pin=1"
    } else {
      set net [dict get $db_nets $value]
      lappend described "$pin=[$net getName]"
    }
    release $net nets
    touch [$iterm getNet]
    touch $net
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
  lappend log_lines "spare [$spare_inst getName] $master $name [dict get $delta_roles $name] [join $described { }]"
}

# Loads that move onto the delta's outputs
dict for {key entry} $moved_loads {
  lassign $entry iterm port
  set old [$iterm getNet]
  set new [dict get $db_nets $port]
  release [$iterm getInst] cells
  if {$old ne "NULL"} {
    release $old nets
    touch $old
    $iterm disconnect
  }
  release $new nets
  touch $new
  $iterm connect $new
  lappend log_lines "load $key [expr {$old eq "NULL" ? "-" : [$old getName]}] [$new getName]"
}
dict for {name net} $db_nets {
  lappend log_lines "net $name [$net getName]"
}

buffer_slow_nets
set edited_slack [measure_choice [lsort [dict keys $touched]]]
puts [format "eco_b1: measured worst slack of the delta's pins after the edit %.3f ns at %s" [lindex $edited_slack 0] [lindex $edited_slack 2]]

# Function of the edited database
# It is modelled again and simulated against B1 on new values, with each spare
# flop that became a register taking that register's values; every endpoint
# must agree before anything is routed.
set aliases [dict create]
set endpoint_aliases [dict create]
foreach instance $delta_instances {
  lassign $instance name master pins
  if {$master ne $spare_flop} {
    continue
  }
  set spare_name [derive::plain [[lindex [dict get $chosen $name] 0] getName]]
  foreach register $new_registers {
    if {[regsub {\$.*$} $register {}] eq $name} {
      dict set aliases O:$spare_name/Q O:$register/Q
      dict set endpoint_aliases E:$register/D E:$spare_name/D
    }
  }
}
array unset derive::a0_values
derive::model_from_block ::derive::edited $block
derive::compile ::derive::edited
expr {srand(2)}
derive::make_values [derive::guide_cubes $derive::new_nets 64]
derive::simulate ::derive::edited $aliases
derive::simulate ::derive::b1
set compared 0
set differing {}
dict for {key b1_net} $derive::b1(endpoints) {
  if {[string match E:port:scan_out* $key]} {
    continue
  }
  set edited_key [expr {[dict exists $endpoint_aliases $key] ? [dict get $endpoint_aliases $key] : $key}]
  if {![dict exists $derive::edited(endpoints) $edited_key]} {
    lappend differing "$key (missing)"
    continue
  }
  incr compared
  if {[derive::value ::derive::edited [dict get $derive::edited(endpoints) $edited_key]] != [derive::value ::derive::b1 $b1_net]} {
    lappend differing $key
  }
}
puts "eco_b1: edited database against B1 on $derive::width new vectors: $compared endpoints compared, [llength $differing] differ"
if {[llength $differing]} {
  error "eco_b1: the edited database differs from B1 at [llength $differing] endpoints, such as [lrange $differing 0 4]"
}

# Old wires of every touched net go; the router lays them again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_b1: [dict size $touched] nets touched, $rerouted of them had wires"
global_route -end_incremental -allow_congestion

# Detailed route
# Antennas are cured with metal bridges alone, since a diode or repeater would
# be a new cell.
set drc_report $flow_dir/reports/eco_b1_drc.rpt
file delete $drc_report
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -bridge_antennas
set route_seconds [expr {[clock seconds] - $start}]
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $flow_dir/reports/eco_b1_antenna.rpt]
set channel [open $flow_dir/reports/eco_b1_antenna.rpt]
set touched_antennas 0
foreach {all name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
  if {[dict exists $touched $name]} {
    incr touched_antennas
  }
}
close $channel

foreach object $released_cells {
  $object setDoNotTouch 1
}
foreach object $released_nets {
  $object setDoNotTouch 1
}

# Checks of the metal-only rule
# No cell may be added, moved, resized or removed, and only touched nets may
# have other pins than in A0.
set cell_changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend cell_changes "added $name"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend cell_changes "changed $name"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend cell_changes "removed $name"
}
set net_changes {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend net_changes $name
  }
}

# Result
set log [open $flow_dir/reports/eco_b1_spares.txt w]
puts $log "# Generated by flow/eco_b1.tcl: the spare cells of revision B1 (spare, load and net lines)"
puts $log "delta $flow_dir/reports/eco_b1_delta.v from $b1_netlist"
foreach line $log_lines {
  puts $log $line
}
close $log

set summary [open $flow_dir/reports/eco_summary.txt w]
puts $summary "stage eco_b1"
puts $summary "delta_instances [llength $delta_instances]"
puts $summary "endpoints_checked $compared"
puts $summary "spares_used [dict size $used]"
puts $summary [format "delta_half_perimeter_um %.0f" $chosen_length]
puts $summary "loads_moved [dict size $moved_loads]"
puts $summary "nets_touched [dict size $touched]"
puts $summary "nets_rerouted $rerouted"
puts $summary "detailed_route_seconds $route_seconds"
puts $summary "drc_report $drc_report"
puts $summary "detailed_route_violations $markers"
puts $summary "antennas_routed $antennas"
puts $summary "antennas_on_touched_nets $touched_antennas"
puts $summary "cells_changed [llength $cell_changes]"
puts $summary "other_nets_changed [llength $net_changes]"
close $summary
puts [exec cat $flow_dir/reports/eco_summary.txt]

# Only an edit within the spare cells leaves a database
if {[llength $cell_changes] || [llength $net_changes]} {
  error "eco_b1: the edit went beyond the spare cells: [lrange $cell_changes 0 4] [lrange $net_changes 0 4]"
}
write_db $flow_dir/5_eco.odb
