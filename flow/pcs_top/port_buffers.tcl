# -----------------------------------------------------------------------------
# port_buffers.tcl : cells at the top's ports by interface
# -----------------------------------------------------------------------------

# Hooked after global routing, and sourced by report_placed.tcl with
# port_stage set. Each port is counted by the cell that it meets first: the
# driver of an output, the single load of an input. An input net with several
# loads counts as unbuffered.
if {![info exists port_stage]} {
  set port_stage global_route
}
set port_report $::env(REPORTS_DIR)/${port_stage}_port_buffers.rpt

set interfaces {
  {MAC          input   {^mac_tx_(valid|port|data|ctrl)}}
  {MAC          output  {^mac_(tx_ready|rx_)}}
  {lane         input   {^lane_(tx_ready|rx_data|rx_valid)}}
  {lane         output  {^lane_(tx_data|tx_valid|rx_slip)}}
  {APB          input   {^(paddr|psel|penable|pwrite|pwdata)}}
  {APB          output  {^(prdata|pready|pslverr)}}
  {scan         input   {^(scan_en|test_mode|scan_in)}}
  {scan         output  {^scan_out}}
  {clock/reset  input   {^(clk|pclk|rst_n|presetn)$}}
}

set block [ord::get_db_block]
set counts [dict create]
set unsorted 0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  set group ""
  foreach interface $interfaces {
    lassign $interface label kind pattern
    if {$kind eq $direction && [regexp $pattern $name]} {
      set group "$label $direction"
      break
    }
  }
  if {$group eq ""} {
    incr unsorted
    continue
  }

  set net [$bterm getNet]
  set cell "no net"
  if {$net ne "NULL"} {
    set wanted [expr {$direction eq "output" ? "OUTPUT" : "INPUT"}]
    set terms {}
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] eq $wanted} {
        lappend terms $term
      }
    }
    if {[llength $terms] == 1} {
      set cell [[[[lindex $terms 0] getInst] getMaster] getName]
    } elseif {[llength $terms] == 0} {
      set cell "no cell"
    } else {
      set cell "unbuffered ([llength $terms] loads)"
    }
  }
  dict incr counts [list $group $cell]
}

# Table
set lines [list [format "%-20s %-34s %6s" interface "first cell" ports]]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $counts]]] {
  lassign $key group cell
  lappend lines [format "%-20s %-34s %6d" $group $cell [dict get $counts $key]]
}
lappend lines "ports outside every interface: $unsorted"

set report [open $port_report w]
puts $report [join $lines "\n"]
close $report
puts "port buffers at $port_stage:"
puts [join $lines "\n"]
