# -----------------------------------------------------------------------------
# flat_timing.tcl : top and partitions timed flat, one mode and corner
# -----------------------------------------------------------------------------

set mode   $::env(MODE)
set corner $::env(CORNER)

# =============================================================================
# Netlists and parasitics of both levels
# =============================================================================

# The partitions are linked from their own routed netlist, not from their
# timing view, so that paths inside them are timed with the top's clocks.
foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pcs_top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == pcs_partition" *] { get_full_name $cell }]]
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}
puts "flat: [llength $partitions] partitions annotated in mode $mode at $corner"

# =============================================================================
# Slack
# =============================================================================

# Paths between registers, across the partition edges too, and port paths
# are listed apart. The port budgets count from the mean arrival at the
# registers, which here takes in the partitions' registers as well, so port
# slack differs a little from the top's own sign-off.
proc ::is_port {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

set out [open $::env(OUT_SLACK) w]
puts $out "mode\tcorner\tcheck\tworst_ps\ttotal_ps\tstart\tend"
foreach {check kind} {setup max hold min} {
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
  set worst {internal "" port ""}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set group [expr {[::is_port $start] || [::is_port $end] ? "port" : "internal"}]
    if {[dict get $worst $group] eq ""} {
      dict set worst $group [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    }
  }
  dict for {group entry} $worst {
    if {$entry eq ""} {
      continue
    }
    lassign $entry slack start end
    set name [expr {$group eq "port" ? "port_$check" : $check}]
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%s" $mode $corner $name $slack $total $start $end]
    puts [format "flat: %s %s %s worst %.1f ps, %s -> %s" $mode $corner $name $slack $start $end]
  }
}
close $out

# =============================================================================
# Clock arrival at every sink
# =============================================================================

# Flops and SRAM clock pins across both levels are the tree's sinks, the
# spare flops of both levels included. Clock gates sit a level up on purpose
# and are left out. The timer lists an SRAM's read clock among the
# registers, but not its write clock, and the SRAM's view marks it as a
# memory rather than a macro, so SRAMs are found by either mark.
proc ::is_sram {cell} {
  return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

if {[info exists ::env(OUT_ARRIVALS)]} {
  set sinks {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {![string match ICG* [get_property $cell ref_name]]} {
        dict set sinks [get_full_name $pin] [list [get_name $clock] $pin]
      }
    }
  }

  foreach cell [get_cells -hierarchical *] {
    if {![::is_sram $cell]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        set clock [get_name [lindex [get_property $pin clocks] 0]]
        dict set sinks [get_full_name $pin] [list $clock $pin]
      }
    }
  }

  set out [open $::env(OUT_ARRIVALS) w]
  puts $out "clock\tkind\tpin\tearly\tlate"
  set counts {flop 0 macro 0}
  dict for {name entry} $sinks {
    lassign $entry clock pin
    set kind [expr {[::is_sram [get_cells -of_objects $pin]] ? "macro" : "flop"}]
    dict incr counts $kind
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f" $clock $kind $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  close $out
  set spares [llength [lsearch -all -regexp [dict keys $sinks] {(^|/)spare_}]]
  puts "flat: [dict size $sinks] clock sinks written, [dict get $counts flop] flops ($spares spare)\
    and [dict get $counts macro] SRAM clock pins"
}
