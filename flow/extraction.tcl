# Extraction of a written DEF as sign-off runs it, for the ECO and final stages

# The router's own extraction reads short nets about 29% more capacitance than
# sign-off's, and long nets' wire delay 8% less, whatever its rules and cut
# resistances.  OpenROAD extracts the written DEF instead, with the commands
# and values that sign-off uses, and gave sign-off's SPEF to the byte on the A0
# trial layout.  Slow scenes take the maximum rules and fast scenes the minimum.
set extraction {
  if {[catch {
    read_lef @tech_lef@
    read_lef @cell_lef@
    read_lef @sram_lef@
    read_def @def@
    foreach {layer ohms} {@cuts@} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file @rules_max@
    write_spef @stem@.max.spef
    extract_parasitics -ext_model_file @rules_min@
    write_spef @stem@.min.spef
  } message]} {
    puts "Error: $message"
    exit 1
  }
}

proc read_extraction {def stem} {
  global extraction eco_extractor threads tech_lef cell_lef sram_lef rc_rules_max rc_rules_min
  global eco_cut_resistance flow_dir scenes
  file delete $stem.max.spef $stem.min.spef
  set script [string map [list @tech_lef@ $tech_lef @cell_lef@ $cell_lef @sram_lef@ $sram_lef @def@ $def \
    @cuts@ $eco_cut_resistance @rules_max@ $rc_rules_max @rules_min@ $rc_rules_min @stem@ $stem] $extraction]
  set log $flow_dir/logs/extraction.log
  exec {*}$eco_extractor -no_splash -threads $threads << $script >> $log 2>@1
  foreach {scene mode corner} $scenes {
    read_spef -corner $scene $stem.[expr {$corner eq "slow" ? "max" : "min"}].spef
  }
}

# Sign-off's extraction of a written DEF into stem.max.spef and stem.min.spef,
# for a session that reads one corner's file itself (the clock check)
proc extract_def {def stem log} {
  global extraction eco_extractor threads tech_lef cell_lef sram_lef rc_rules_max rc_rules_min eco_cut_resistance
  file delete $stem.max.spef $stem.min.spef
  set script [string map [list @tech_lef@ $tech_lef @cell_lef@ $cell_lef @sram_lef@ $sram_lef @def@ $def \
    @cuts@ $eco_cut_resistance @rules_max@ $rc_rules_max @rules_min@ $rc_rules_min @stem@ $stem] $extraction]
  exec {*}$eco_extractor -no_splash -threads $threads << $script >> $log 2>@1
  foreach file [list $stem.max.spef $stem.min.spef] {
    if {![file exists $file]} {
      error "extraction of $def wrote no $file"
    }
  }
}
