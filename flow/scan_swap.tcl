# Scan swap, sourced after the floorplan: each flip-flop but a synchronizer's first stage becomes its scan twin

# Its own namespace keeps its variables apart from those of the flow that sources it
namespace eval scan {

    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    if {$scan_enable eq "NULL"} {
        error "scan_en drives no net"
    }

    # Flip-flops to swap
    # A synchronizer's first stage takes the other clock's signal and stays a plain flop, out of the chains
    set swaps {}
    set first_stages 0
    foreach instance [$block getInsts] {
        set master_name [[$instance getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> kind]} {
            continue
        }
        if {[string match *sync_stage1* [$instance getName]]} {
            incr first_stages
            continue
        }
        set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$kind]
        if {$twin eq "NULL"} {
            error "[$instance getName] is a $master_name, which has no scan twin"
        }
        lappend swaps $instance $twin
    }

    # Swap
    # The twin takes the flop's name and nets. Its scan input holds the flop's own output until the chains are
    # stitched after global placement.
    set swap_count {}
    foreach {instance twin} $swaps {
        set instance_name [$instance getName]
        set connections {}
        foreach terminal [$instance getITerms] {
            set net [$terminal getNet]
            if {$net ne "NULL"} {
                lappend connections [[$terminal getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $instance
        set scan_flop [odb::dbInst_create $block $twin $instance_name]
        foreach {pin net} $connections {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SCE] connect $scan_enable
        set flop_output [[$scan_flop findITerm Q] getNet]
        if {$flop_output eq "NULL"} {
            set flop_output [odb::dbNet_create $block ${instance_name}_scan]
            [$scan_flop findITerm Q] connect $flop_output
        }
        [$scan_flop findITerm SCD] connect $flop_output
        dict incr swap_count [$twin getName]
    }

    puts "scan swap: [expr {[llength $swaps] / 2}] flip-flops swapped, $first_stages synchronizer first stages kept"
    dict for {master_name number} $swap_count {
        puts [format "  %-28s %6d" $master_name $number]
    }

}
