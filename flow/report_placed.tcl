# -----------------------------------------------------------------------------
# report_placed.tcl : timing and checks of the placed partition
# -----------------------------------------------------------------------------

set report_file $::env(REPORTS_DIR)/placed_summary.rpt
set def_file    $::env(RESULTS_DIR)/3_place.def

# =============================================================================
# Constraints
# =============================================================================

# Every endpoint must be constrained and every clock must reach its registers.
with_output_to_variable check_text { check_setup -verbose }

# =============================================================================
# Timing, worst of SS and FF
# =============================================================================

estimate_parasitics -placement

set lines {}
lappend lines "check_setup:"
lappend lines [string trim $check_text]
foreach {check kind} {setup max hold min} {
  set wns [sta::worst_slack_cmd $kind]
  lappend lines [format "%-5s worst slack %8.1f ps  total negative %10.1f ps" \
    $check [sta::time_sta_ui $wns] [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]]
}

lappend lines "" "worst setup paths (start -> end, slack ps):"
foreach path [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
  lappend lines [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

lappend lines "" "worst hold paths (start -> end, slack ps):"
foreach path [find_timing_paths -path_delay min -group_path_count 10 -sort_by_slack] {
  lappend lines [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# =============================================================================
# Scan enable, supplies and legality
# =============================================================================

set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
lappend lines "" "scan_en drives [llength [$scan_net getITerms]] pins from its port"

set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
lappend lines "supply pins without a net: $unconnected"
if {[catch {check_placement -verbose} message]} {
  lappend lines "placement check: $message"
} else {
  lappend lines "placement check: clean"
}

set report [open $report_file w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

write_def $def_file
write_verilog $::env(RESULTS_DIR)/3_place.v
