# -----------------------------------------------------------------------------
# report_placed.tcl : timing and utilization of the placed top
# -----------------------------------------------------------------------------

# Hooked after global and after detailed placement. The resized database
# exists only by the second.
source $::env(BUILD_DIR)/pcs_top/floorplan.tcl

if {[file exists $::env(RESULTS_DIR)/3_4_place_resized.odb]} {
  set stage detailed
  set def_file $::env(RESULTS_DIR)/3_place.def
} else {
  set stage global
  set def_file $::env(RESULTS_DIR)/3_3_place_gp.def
}
set report_file $::env(REPORTS_DIR)/${stage}_place_summary.rpt

# =============================================================================
# Constraints
# =============================================================================

set setup_check [with_output_to_variable check_text { check_setup -verbose }]

# =============================================================================
# Timing at SS and FF
# =============================================================================

estimate_parasitics -placement

set lines {}
lappend lines "stage: $stage placement" "" "check_setup:" [string trim $check_text] ""
foreach {corner kind} {slow max fast min} {
  set wns [sta::worst_slack_cmd $kind]
  lappend lines [format "%-5s %-4s worst slack %8.1f ps  total negative %10.1f ps" \
    $corner $kind [sta::time_sta_ui $wns] [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]]
}

lappend lines "" "worst setup paths (start -> end, slack ps):"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  lappend lines [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

lappend lines "" "worst hold paths (start -> end, slack ps):"
foreach path [find_timing_paths -path_delay min -group_path_count 10 -sort_by_slack] {
  lappend lines [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# =============================================================================
# Utilization
# =============================================================================

# The top's placement area is the north band and the west region. Cells in
# the strips and channels (port buffers, repeaters) are counted apart.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set die   [$block getDieArea]
set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]

set band_area [expr {($core_right - $core_left) * ($::floorplan(band_top) - $::floorplan(band_bottom))}]
set west_area [expr {($::floorplan(west_right) - $::floorplan(west_left)) * \
  ($::floorplan(band_bottom) - $::floorplan(west_bottom))}]

set inside 0.0
set outside 0.0
set outside_count 0
set partition_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr partition_count
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]

  # Spare cells stay out of utilization.
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  set in_band [expr {$y >= $::floorplan(band_bottom)}]
  set in_west [expr {$x <= $::floorplan(west_right) && $y >= $::floorplan(west_bottom)}]
  if {$in_band || $in_west} {
    set inside [expr {$inside + $area}]
  } else {
    set outside [expr {$outside + $area}]
    incr outside_count
  }
}
set flat_area [expr {$inside + $outside + $partition_count * $::floorplan(partition_cell_area)}]

lappend lines ""
lappend lines [format "band and west region  %9.1f um2 of cells in %9.1f um2  utilization %5.1f%%" \
  $inside [expr {$band_area + $west_area}] [expr {100.0 * $inside / ($band_area + $west_area)}]]
lappend lines [format "strips and channels   %9.1f um2 in %d cells" $outside $outside_count]
lappend lines [format "spare cells           %9.1f um2 in %d cells, not counted" $spare_area $spare_count]
lappend lines [format "flat over the die     %9.1f um2 of cells and SRAMs in %9.1f um2  utilization %5.1f%%" \
  $flat_area $die_area [expr {100.0 * $flat_area / $die_area}]]

# =============================================================================
# Band slices over their partitions
# =============================================================================

# Each register of u_retime_k and u_slice_k should stand over partition k,
# up to the middle of the channels beside it.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_partition_(\d+)$} [$inst getName] -> index]} {
    set box [$inst getBBox]
    dict set spans $index [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set half_channel [expr {$::floorplan(channel) / 2.0}]
foreach index [lsort -integer [dict keys $spans]] {
  lassign [dict get $spans $index] left right
  set total 0
  set over 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_(retime|slice)_$index\\." [$inst getName]]} {
      continue
    }
    incr total
    set x [expr {([lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] / 2.0) / $dbu}]
    if {$x >= $left - $half_channel && $x <= $right + $half_channel} {
      incr over
    }
  }
  lappend lines [format "band slice %d: %4d of %4d registers over partition %d" $index $over $total $index]
}

# =============================================================================
# Supplies
# =============================================================================

set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
lappend lines "supply pins without a net: $unconnected"

set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# =============================================================================
# Port buffers
# =============================================================================

set port_stage ${stage}_place
source [file join [file dirname [info script]] port_buffers.tcl]

write_def $def_file
