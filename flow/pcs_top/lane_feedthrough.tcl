# -----------------------------------------------------------------------------
# lane_feedthrough.tcl : lane paths through the top, one corner
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
set kind [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $kind]

# =============================================================================
# Routed top, partitions as views
# =============================================================================

foreach library $::env(LIBS) {
  read_liberty $library
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# =============================================================================
# Paths
# =============================================================================

# A lane input runs from its port to a partition pin, and a lane output from
# a partition pin to its port. The first cell is the one next to the port,
# and the cell count leaves the partition out.
set lane_inputs  [get_ports -regexp {lane_(tx_ready|rx_data|rx_valid).*}]
set lane_outputs [get_ports -regexp {lane_(tx_data|tx_valid|rx_slip).*}]

proc ::path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] ne "pcs_partition" && [get_full_name $cell] ni [lmap item $cells { get_full_name $item }]} {
      lappend cells $cell
    }
  }
  return $cells
}

set out [open $::env(OUT) w]
puts $out "corner\tcheck\tdirection\tport\tslack_ps\tfirst_cell\tcells\tpartition_pin"
set summary [dict create]
foreach {direction ports} [list input $lane_inputs output $lane_outputs] {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ports -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay $kind -group_path_count 100000 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    error "lane feed-through: no $direction path at $corner"
  }

  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set port [get_full_name [expr {$direction eq "input" ? $start : $end}]]
    set partition_pin [get_full_name [expr {$direction eq "input" ? $end : $start}]]
    set cells [::path_cells $path]
    if {[llength $cells] == 0} {
      error "lane feed-through: $port has no cell between its port and $partition_pin"
    }
    set first [expr {$direction eq "input" ? [lindex $cells 0] : [lindex $cells end]}]
    set first_cell [get_property $first ref_name]
    set slack [get_property $path slack]
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%d\t%s" $corner $check $direction $port $slack \
      $first_cell [llength $cells] $partition_pin]

    dict incr summary [list $direction cell $first_cell]
    dict incr summary [list $direction depth [llength $cells]]
    if {![dict exists $summary [list $direction worst]] || $slack < [lindex [dict get $summary [list $direction worst]] 0]} {
      dict set summary [list $direction worst] [list $slack $port $first_cell [llength $cells] $partition_pin]
    }
    dict incr summary [list $direction paths]
  }
}
close $out

# =============================================================================
# Summary
# =============================================================================

set lines {}
foreach direction {input output} {
  lassign [dict get $summary [list $direction worst]] slack port first_cell depth partition_pin
  lappend lines [format "lane %-6s %s at %s: %d paths, worst %.1f ps, %s (%s, %d cells) %s" $direction $check \
    $corner [dict get $summary [list $direction paths]] $slack $port $first_cell $depth $partition_pin]
  foreach key [lsort [dict keys $summary [list $direction cell *]]] {
    lappend lines [format "  first cell %-24s %5d" [lindex $key 2] [dict get $summary $key]]
  }
  foreach key [lsort [dict keys $summary [list $direction depth *]]] {
    lappend lines [format "  cells on path %-21s %5d" [lindex $key 2] [dict get $summary $key]]
  }
}
set report [open $::env(OUT_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
