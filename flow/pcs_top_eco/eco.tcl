# -----------------------------------------------------------------------------
# eco.tcl : functional patch on the routed top level
# -----------------------------------------------------------------------------

set started [clock seconds]

# =============================================================================
# Base layout and timing
# =============================================================================

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(BASE_DB)

# Mission-mode constraints, with the port budgets counted from the built
# tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(BASE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc report_slack {stage} {
  set setup [worst_slack -max -corner slow]
  set tns   [total_negative_slack -max -corner slow]
  set hold  [worst_slack -min -corner fast]
  set hold_tns [total_negative_slack -min -corner fast]
  puts [format "eco slack %-6s setup SS %7.1f ps  TNS %8.1f ps  hold FF %7.1f ps  TNS %8.1f ps" \
    $stage $setup $tns $hold $hold_tns]
}

# The base's extracted parasitics, read once for each corner
read_spef -corner slow $::env(BASE_SPEF)
read_spef -corner fast $::env(BASE_SPEF)
report_slack before

# =============================================================================
# Patch netlist
# =============================================================================

source $::env(PATCH)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base layout"
  }
  return $inst
}

# Of the routed nets that carry a patch input, the one whose driver stands
# nearest the changed register is taken. The others would lengthen the
# band's horizontal wiring for nothing.
proc nearest_net {choices anchor} {
  lassign [center [find_inst $anchor]] x y
  set best ""
  set best_distance ""
  foreach choice $choices {
    if {[lindex $choice 0] eq "port"} {
      set bterm [[ord::get_db_block] findBTerm [lindex $choice 1]]
      set net   [$bterm getNet]
      set box   [$bterm getBBox]
      set here  [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set inst [find_inst [lindex $choice 1]]
      set net  [[$inst findITerm [lindex $choice 2]] getNet]
      set here [center $inst]
    }
    set distance [expr {abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc patch_net {kind argument anchor} {
  if {$kind eq "reuse"} {
    return [nearest_net $argument $anchor]
  }
  set net [[ord::get_db_block] findNet $argument]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $argument]
  }
  return $net
}

# Routing layers as the base was routed
set tech         [$db getTech]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set top_layer    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_layer  [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_layer-$top_layer

# Incremental routing follows every edit from here on.
global_route -start_incremental

# Fill masters, taken from the fill that the base flow placed
set fill_masters {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_masters $master] < 0} {
      lappend fill_masters $master
    }
  }
}
remove_fillers

# Every cell of the base stays where it is.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

set touched [dict create]

# New cells at their changed register
set added {}
foreach cell $patch_cells {
  lassign $cell name master_name anchor connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin kind argument
    set net [patch_net $kind $argument $anchor]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  lassign [center [find_inst $anchor]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $name
}

# Changed registers take the patch's next state.
set orphans {}
foreach register $patch_registers {
  lassign $register name pin kind argument
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $kind $argument $name]
  dict set touched [[$iterm getNet] getName] 1
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    lappend orphans [$old getName]
  }
}

# =============================================================================
# Dead logic
# =============================================================================

# A gate whose outputs reach no load is removed, and its inputs are looked at
# again. Registers, blocks and physical cells are never removed.
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  return 0
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [has_load $net]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed {}
set queue $orphans
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![removable $inst]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      set input [$pin getNet]
      if {[$pin isInputSignal] && $input ne "NULL"} {
        lappend inputs [$input getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      dict set touched $input 1
      lappend queue $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# =============================================================================
# Placement
# =============================================================================

global_connect
detailed_placement
check_placement

foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# =============================================================================
# Routing
# =============================================================================

# The wires of every net whose pins changed are taken out, so that the
# router connects them anew from the updated guides.
set rerouted 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt -verbose 1

if {[file size $::env(REPORT_DIR)/eco_route_drc.rpt] > 0} {
  error "eco: the router left violations, see eco_route_drc.rpt"
}
set antenna_faults [check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt]
if {$antenna_faults > 0} {
  error "eco: $antenna_faults antenna violations after routing"
}

# =============================================================================
# Fill and results
# =============================================================================

filler_placement $fill_masters
global_connect
check_placement

# =============================================================================
# Timing of the patched layout
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORT_DIR)/eco.spef
read_spef -corner slow $::env(REPORT_DIR)/eco.spef
read_spef -corner fast $::env(REPORT_DIR)/eco.spef

# Paths through the patch
set patch_pins [get_pins -of_objects [get_cells $added] -filter "direction == output"]
report_checks -path_delay max -corner slow -through $patch_pins -format end -endpoint_count 1 -group_path_count 5
report_checks -path_delay min -corner fast -through $patch_pins -format end -endpoint_count 1 -group_path_count 5
report_slack after

# No repair is run, because it would also size or buffer base cells. A
# patch path that misses stops the script instead.
set patch_setup ""
set patch_hold  ""
foreach pin $patch_pins {
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {$patch_setup eq "" || $setup < $patch_setup} {
    set patch_setup $setup
  }
  if {$patch_hold eq "" || $hold < $patch_hold} {
    set patch_hold $hold
  }
}
puts [format "eco slack patch  setup %7.1f ps  hold %7.1f ps" $patch_setup $patch_hold]
if {$patch_setup < 0 || $patch_hold < 0} {
  error "eco: a path through the patch misses timing"
}

# =============================================================================
# Results
# =============================================================================

write_db $::env(ECO_DB)

set changes [open $::env(REPORT_DIR)/eco_changes.txt w]
foreach name $added {
  puts $changes "added $name"
}
foreach name $removed {
  puts $changes "removed $name"
}
dict for {name _} $touched {
  puts $changes "rerouted $name"
}
close $changes

# The frozen comparison counts a removed cell as a placement change. The
# removed cells differ from one base build to the next, so the list is
# written here for the sign-off configuration to include.
set frozen [open $::env(REPORT_DIR)/frozen.toml w]
puts $frozen "\[frozen\]"
puts $frozen "except = \[[join [lmap name $removed {string cat ' $name '}] {, }]\]"
puts $frozen "reason = \"gates of the old next-state cones of the changed registers and their buffers, left without loads by the patch\""
close $frozen

puts "eco cells added [llength $added] removed [llength $removed] nets rerouted $rerouted"
puts "eco run time [expr {[clock seconds] - $started}] s"
