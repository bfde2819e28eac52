# Nets led round a crowded channel mouth, routed again
#
# Sourced by the route and ECO stages.  The global route counts row channel
# 1's west mouth about 35% over its capacity on every gcell row, where
# detailed routing lays the wires without violations.  A net that a repair
# round adds there is led round the orbit column, and no later round routes
# it again (release 1.3: 2,499 um of wire for the 258 um span into
# load_slew17720; r37: 2,305 um for a 388 um span behind an ECO round's
# load_slew27743, 3.61 ns of slew, which ended the ECO stage with 16 limit
# violations).  Routed again on the drawn wires, such nets take the short
# way, so every net whose wire is over three times the half perimeter of its
# pins and 1 mm longer is routed again, after each detailed route.

# Signal nets whose wire is a detour: dict net -> {span length} in database units
proc find_detours {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set detours [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || \
        [$net getITermCount] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [[$net getWire] getLength]
    if {$length > 3 * $span && $length > $span + 1000 * $dbu} {
      dict set detours $net [list $span $length]
    }
  }
  return $detours
}

# Route the detours again, globally and in detail; the router's report goes to
# drc_report.  Returns the number of nets routed again; each is logged with label.
proc reroute_detours {drc_report label} {
  global route_iterations
  set detours [find_detours]
  if {![dict size $detours]} {
    return 0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The router takes a net as changed once one of its pins is connected again
  global_route -start_incremental
  foreach net [dict keys $detours] {
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    foreach iterm [$net getITerms] {
      if {![[$iterm getInst] isDoNotTouch]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter $route_iterations
  dict for {net figures} $detours {
    lassign $figures span length
    puts [format "%s: detour %s, span %.1f um, wire %.1f um, now %.1f um" $label [$net getName] \
      [expr {$span / double($dbu)}] [expr {$length / double($dbu)}] [expr {[[$net getWire] getLength] / double($dbu)}]]
  }
  return [dict size $detours]
}
