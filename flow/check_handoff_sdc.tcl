# -----------------------------------------------------------------------------
# check_handoff_sdc.tcl : hand-off SDC read back in a clean session
# -----------------------------------------------------------------------------

set design $::env(DESIGN)
set corner $::env(CORNER)
set sdc    $::env(SDC)
set label  "read-back [file tail $sdc] at $corner"
set faults {}
set notes  {}

# =============================================================================
# Text of the file
# =============================================================================

set handle [open $sdc]
set text [read $handle]
close $handle

set header "^# $design\\.\\S+ : hand-off constraints, mode (\\S+), corner (\\S+)$"
if {![regexp -line $header $text -> mode written]} {
  lappend faults "no header line naming $design, its mode and its corner"
}

# Each file must carry its own figures, because the integrator has no copy of
# the sign-off helper that the project's constraints source.
set number 0
foreach line [split $text \n] {
  incr number
  foreach {pattern reason} {
    {^\s*source\M}                             "sources another file"
    {/opt/signoff}                             "names the sign-off install"
    {\m(at_mean_arrival|mean_clock_arrival)\M} "calls the mean-arrival helper"
  } {
    if {[regexp $pattern $line]} {
      lappend faults "line $number $reason"
    }
  }
}

# =============================================================================
# Netlist, libraries and the file
# =============================================================================

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $design

# A query that matches nothing is only a warning to the timer, so every
# message of read_sdc counts as a fault here.
set messages ""
if {[catch {with_output_to_variable messages { read_sdc $sdc }} error]} {
  lappend faults "read_sdc stopped: $error"
}
foreach line [split [string trim $messages] \n] {
  if {$line ne ""} {
    lappend faults "read_sdc: $line"
  }
}

read_spef $::env(SPEF)

# =============================================================================
# Unconstrained ports and endpoints
# =============================================================================

# The timer lists, under one warning line each, ports without a delay,
# endpoints without a setup or hold check and the like. Three kinds stand
# as notes: an input that drives nothing, an input without a delay whose
# paths a set_max_delay bounds, and an endpoint whose setup is timed but
# which has no hold check, as behind set_false_path -hold.

source $::env(TIMER_LINES)
with_output_to_variable report { check_setup -verbose }
set kind ""
set open_names {}
foreach line [split $report \n] {
  if {[regexp $setup_list_head $line -> kind]} {
    continue
  }
  if {![regexp {^\s+(\S+)\s*$} $line -> name] || $kind eq ""} {
    if {[string trim $line] ne ""} {
      lappend faults "check_setup: $line"
    }
    continue
  }
  set port [get_ports -quiet $name]
  set pin  [get_pins -quiet $name]
  if {[string match "*$setup_no_input_delay*" $kind] && [llength $port]
      && [llength [find_timing_paths -from $port -path_delay max]]} {
    lappend notes "$name has no input delay, its paths are bounded by set_max_delay"
  } elseif {[string match "*$setup_unconstrained*" $kind] && [llength $port]
            && [get_property $port direction] eq "input" && [llength [get_fanout -from $port -flat]] == 1} {
    lappend notes "$name drives nothing"
  } elseif {[string match "*$setup_unconstrained*" $kind] && [llength $pin]
            && [llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend notes "$name is timed for setup only"
  } else {
    dict lappend open_names $kind $name
  }
}

# Long lists are cut to their first eight names.
dict for {kind names} $open_names {
  set shown [lrange $names 0 7]
  if {[llength $names] > 8} {
    lappend shown "and [expr {[llength $names] - 8}] more"
  }
  lappend faults "[llength $names] $kind: [join $shown {, }]"
}

# =============================================================================
# Verdict
# =============================================================================

foreach note $notes {
  puts "$label: note $note"
}
foreach fault $faults {
  puts "$label: FAIL $fault"
}

if {[llength $faults]} {
  puts "$label: FAIL, [llength $faults] faults"
  exit 1
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s: pass, mode %s written at %s, worst setup %.1f ps, hold %.1f ps, %d notes" \
  $label $mode $written $setup $hold [llength $notes]]
