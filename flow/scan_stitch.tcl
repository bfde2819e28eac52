# Scan stitch, sourced after global placement; the chain report goes to $::env(SCAN_REPORT), else the flow folder

# Its own namespace keeps its variables apart from those of the flow that sources it
namespace eval scan {

    set block [ord::get_db_block]
    set chain_count 8
    set report_file build/flow/scan_chains.rpt
    if {[info exists ::env(FLOW_DIR)]} {
        set report_file $::env(FLOW_DIR)/scan_chains.rpt
    }
    if {[info exists ::env(SCAN_REPORT)]} {
        set report_file $::env(SCAN_REPORT)
    }
    set scan_enable [[$block findBTerm scan_en] getNet]

    # Output pin that drives a net, or nothing
    proc driver_of {net} {
        foreach terminal [$net getITerms] {
            if {[$terminal isOutputSignal]} {
                return $terminal
            }
        }
        return ""
    }

    # Clock of a flop, found through buffers, inverters and clock gates back to a port
    proc clock_port {net} {
        set seen 0
        while {[incr seen] < 64} {
            foreach port [$net getBTerms] {
                if {[$port getIoType] eq "INPUT"} {
                    return [$port getName]
                }
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                error "clock net [$net getName] has no driver"
            }
            set instance [$driver getInst]
            set master_name [[$instance getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp_* $master_name]} {
                set net [[$instance findITerm CLK] getNet]
            } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} $master_name]} {
                set net [[$instance findITerm A] getNet]
            } else {
                error "clock net [$net getName] is driven by [$instance getName], a $master_name"
            }
        }
        error "clock net [$net getName] leads to no port"
    }

    # Instance name as the netlist writes it, without the database's escapes
    proc name_of {instance} {
        string map {\\ {}} [$instance getName]
    }

    proc center {instance} {
        set box [$instance getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Scan flops by clock
    # Spare flops are scan flops already and join the chains like the others
    set flops_by_clock {core_clk {} link_clk {}}
    foreach instance [$block getInsts] {
        set master_name [[$instance getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__df} $master_name]} {
            if {![string match *sync_stage1* [$instance getName]]} {
                error "[$instance getName] is a plain $master_name: the scan swap has not run"
            }
            continue
        }
        if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master_name]} {
            continue
        }
        set clock [clock_port [[$instance findITerm CLK] getNet]]
        if {![dict exists $flops_by_clock $clock]} {
            error "[$instance getName] is clocked from port $clock"
        }
        dict lappend flops_by_clock $clock [list $instance {*}[center $instance]]
    }

    # Order by location
    # Each clock's flops are walked in bands from north to south, in alternate directions, with the last band
    # running west to east. The link clock's flops, all in the south-east, follow the core clock's, so only one
    # chain passes between the clocks. Cutting that walk into equal parts gives chains that each hold one
    # region.
    set all_flops [concat {*}[dict values $flops_by_clock]]
    set south [tcl::mathfunc::min {*}[lmap flop $all_flops {lindex $flop 2}]]
    set north [tcl::mathfunc::max {*}[lmap flop $all_flops {lindex $flop 2}]]
    set bands [expr {4 * $chain_count}]
    set band_height [expr {max(1, ($north - $south + 1) / $bands + 1)}]
    set order {}
    foreach clock {core_clk link_clk} {
        set keyed {}
        foreach flop [dict get $flops_by_clock $clock] {
            lassign $flop instance x y
            set band [expr {($north - $y) / $band_height}]
            set along [expr {($bands - 1 - $band) % 2 == 0 ? $x : -$x}]
            lappend keyed [list $band $along $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [list [lindex $entry 2] $clock]
        }
    }

    # Cut into chains
    # Chain lengths differ by one flop at most
    set total [llength $order]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        lappend chains [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length
    }

    # Output net of a flop, made where the flop drives nothing
    proc output_net {block instance} {
        set net [[$instance findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$instance getName]_scan]
            [$instance findITerm Q] connect $net
        }
        return $net
    }

    # A new cell placed at a point, for detailed placement to legalize
    proc add_cell {block master_name name x y} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        return $cell
    }

    # A tie cell's output net that has lost its last load goes, and so does the tie cell once it drives nothing
    proc remove_tie {net} {
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver [driver_of $net]
        if {[llength [$net getITerms]] != 1 || $driver eq ""} {
            return
        }
        set tie [$driver getInst]
        if {![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
            return
        }
        $driver disconnect
        odb::dbNet_destroy $net
        foreach terminal [$tie getITerms] {
            if {[$terminal isOutputSignal] && [$terminal getNet] ne "NULL"} {
                return
            }
        }
        odb::dbInst_destroy $tie
    }

    # Scan output port
    # The RTL ties the port low, mostly through a buffer, which then takes the chain's last flop instead
    proc drive_output {block port_name net x y name} {
        set port_net [[$block findBTerm $port_name] getNet]
        set driver [driver_of $port_net]
        if {$driver ne "" && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
            set buffer [$driver getInst]
            set tie_net [[$buffer findITerm A] getNet]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $net
        } else {
            set tie_net ""
            if {$driver ne ""} {
                set tie_net $port_net
                $driver disconnect
            }
            set buffer [add_cell $block sky130_fd_sc_hd__buf_2 $name $x $y]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $port_net
        }
        if {$tie_net ne ""} {
            remove_tie $tie_net
        }
        return $buffer
    }

    # Stitch
    # A chain starts at its scan_in port and ends at its scan_out port, each through a buffer. Where it passes
    # from one clock to the other, a lockup latch that is open while the launching clock is low holds the bit
    # for half a cycle, so the capturing flop sees it whatever the skew between the two trees.
    set lockups 0
    set summary {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set flops [lindex $chains $chain]
        lassign [lindex $flops 0 0] first x y
        set input [add_cell $block sky130_fd_sc_hd__buf_2 scan_in_buffer_$chain $x $y]
        set port_net [[$block findBTerm scan_in\[$chain\]] getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block scan_in\[$chain\]]
            [$block findBTerm scan_in\[$chain\]] connect $port_net
        }
        [$input findITerm A] connect $port_net
        set previous [odb::dbNet_create $block scan_in_buffered_$chain]
        [$input findITerm X] connect $previous
        set previous_clock [lindex $flops 0 1]
        set previous_flop [lindex $flops 0 0]
        set wire 0
        set previous_point [list $x $y]
        set crossings {}
        foreach entry $flops {
            lassign $entry flop clock
            lassign $flop instance x y
            if {$clock ne $previous_clock} {
                set lockup [add_cell $block sky130_fd_sc_hd__dlxtn_1 scan_lockup_$lockups {*}[lrange $previous_flop 1 2]]
                [$lockup findITerm D] connect $previous
                [$lockup findITerm GATE_N] connect [[[lindex $previous_flop 0] findITerm CLK] getNet]
                set previous [odb::dbNet_create $block scan_lockup_${lockups}_q]
                [$lockup findITerm Q] connect $previous
                lappend crossings "$previous_clock to $clock at [$lockup getName]"
                incr lockups
            }
            set data [$instance findITerm SCD]
            $data disconnect
            $data connect $previous
            set enable [$instance findITerm SCE]
            if {[$enable getNet] ne $scan_enable} {
                $enable disconnect
                $enable connect $scan_enable
            }
            incr wire [expr {abs($x - [lindex $previous_point 0]) + abs($y - [lindex $previous_point 1])}]
            set previous_point [list $x $y]
            set previous [output_net $block $instance]
            set previous_clock $clock
            set previous_flop $flop
        }
        lassign [lindex $flops end 0] last x y
        if {[string match *sync_stage1* [$last getName]]} {
            error "chain $chain ends on a synchronizer's first stage"
        }
        drive_output $block scan_out\[$chain\] $previous $x $y scan_out_buffer_$chain
        lappend summary [list $chain [llength $flops] [name_of $first] [name_of $last] $wire $crossings]
    }

    # Report
    set lengths [lmap line $summary {lindex $line 1}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set per_micron [$block getDbUnitsPerMicron]
    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "Scan chains of [$block getName]"
    puts $report ""
    puts $report "flops           [llength $order] ([llength [dict get $flops_by_clock core_clk]] core_clk, [llength [dict get $flops_by_clock link_clk]] link_clk)"
    puts $report "chains          $chain_count"
    puts $report "length          $shortest to $longest ([format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]% apart)"
    puts $report "lockup latches  $lockups"
    puts $report ""
    puts $report [format "%-6s %7s %10s  %-66s %-66s %s" chain flops wire_um first last crossings]
    foreach line $summary {
        lassign $line chain length first last wire crossings
        puts $report [format "%-6s %7d %10.0f  %-66s %-66s %s" $chain $length [expr {double($wire) / $per_micron}] $first $last [join $crossings {, }]]
    }
    puts $report ""
    puts $report "Order of each chain, from scan_in to scan_out"
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        puts $report ""
        puts $report "chain $chain"
        foreach entry [lindex $chains $chain] {
            puts $report "  [name_of [lindex $entry 0 0]] [lindex $entry 1]"
        }
    }
    close $report
    puts "scan stitch: [llength $order] flops in $chain_count chains of $shortest to $longest, $lockups lockup latches; report in $report_file"

}
