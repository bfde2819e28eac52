# Power grid of htp_core: met1 rails, met4 and met5 straps, SRAM rings joined from met5

source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $flow_dir/1_floorplan.odb

# Supplies, the SRAMs' included
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Met5 phase from the SRAM field
set sram_y {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_y [lindex [$inst getLocation] 1]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_y0 [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set field_y0 [expr {[tcl::mathfunc::min {*}$sram_y] / double($dbu)}]
set strap5_offset [expr {fmod($field_y0 + $strap5_macro_offset - $core_y0, $strap5_pitch)}]

# Core grid
# The met5 straps run to the west and east die edges, where block pins take the
# chip's feed at both ends; the keep-out's obstructions cut every strap that would
# cross it, so the straps in its band are fed from the east only.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
# Each macro's met4 ring takes vias from the met5 straps that cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Block pins only where the met5 straps meet the west and east die edges
# The straps that end at the keep-out also get a pin over their whole length,
# which would feed them everywhere; those shapes are dropped.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length_limit [expr {round(2 * $strap5_width * $dbu)}]
foreach net_name [list $power_net $ground_net] {
  set bterm [$block findBTerm $net_name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set at_edge [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
      if {$at_edge && [$box getDX] <= $pin_length_limit} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach shape $shapes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus FIRM
  }
  puts "pdn: $net_name has [llength $shapes] block pins on the west and east edges"
}

write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
