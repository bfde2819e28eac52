# Copy of the final layout with one logic cell moved east by one site, as a DEF for the layer XOR

source flow/settings.tcl
set output [setting_from_env XOR_MOVED_DEF $flow_dir/xor_moved/final.def]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $flow_dir/6_final.odb

# The first logic cell by name, spares, fill, taps and diodes aside
set block [ord::get_db_block]
set chosen ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match spare_* $name] ||
      [regexp {__(fill|decap|tapvpwrvgnd|diode)_} $master]} {
    continue
  }
  if {$chosen eq "" || [string compare $name [$chosen getName]] < 0} {
    set chosen $inst
  }
}
if {$chosen eq ""} {
  error "no logic cell to move"
}

# Its wires stay where they were; only the cell's own layers matter here
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$chosen getLocation] x y
$chosen setLocation [expr {$x + $site_width}] $y
puts "moved [$chosen getName] ([[$chosen getMaster] getName]) from $x $y by $site_width database units"

file mkdir [file dirname $output]
write_def $output
