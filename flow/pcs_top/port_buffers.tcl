# -----------------------------------------------------------------------------
# port_buffers.tcl : cells at the top's ports by interface
# -----------------------------------------------------------------------------

# Hooked after global routing, and sourced by report_placed.tcl and the tree
# hook with port_stage set. Each port is counted by the cell that it meets
# first: the driver of an output, the single load of an input. An input net
# with several loads counts as unbuffered.
if {![info exists port_stage]} {
  set port_stage global_route
}
set port_report $::env(REPORTS_DIR)/${port_stage}_port_buffers.rpt

# Named cells
# port_drivers.tcl holds every port buffer at its named cell before the first
# repair and notes both cells in the database, so from then on any other
# first cell, or a buffer or port net that is free to change, stops the
# flow. The clocks have no port buffer, and the scan_en trunk is not counted.
set block [ord::get_db_block]
set unbuffered_ports {clk pclk}
set held_from_here [expr {$port_stage ne "global_place"}]
if {$held_from_here} {
  set named_cells {}
  foreach property {port_buffer_cell mac_output_buffer_cell} {
    set found [odb::dbStringProperty_find $block $property]
    if {$found eq "NULL"} {
      error "port buffers at $port_stage: the database has no $property, so the port cells cannot be checked"
    }
    lappend named_cells [$found getValue]
  }
  lassign $named_cells port_cell mac_driver
}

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

set counts [dict create]
set unsorted 0
set strays {}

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
      if {[[$term getMTerm] getIoType] eq $wanted && ![string match scan_en_trunk_* [[$term getInst] getName]]} {
        lappend terms $term
      }
    }
    if {[llength $terms] == 1} {
      set inst [[lindex $terms 0] getInst]
      set cell [[$inst getMaster] getName]
      if {$held_from_here && $name ni $unbuffered_ports} {
        set named [expr {[regexp {^mac_(tx_ready|rx_)} $name] ? $mac_driver : $port_cell}]
        if {$cell ne $named || ![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
          lappend strays [format "%-24s %-20s %-24s named %s%s%s" $name [$inst getName] $cell $named \
            [expr {[$inst isDoNotTouch] ? "" : ", buffer not held"}] [expr {[$net isDoNotTouch] ? "" : ", net not held"}]]
        }
      }
    } elseif {[llength $terms] == 0} {
      set cell "no cell"
    } else {
      set cell "unbuffered ([llength $terms] loads)"
      if {$held_from_here && $name ni $unbuffered_ports} {
        lappend strays [format "%-24s %s" $name $cell]
      }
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
lappend lines "ports off their named buffer: [llength $strays]"
lappend lines {*}[lmap line $strays { string cat "  " $line }]

set report [open $port_report w]
puts $report [join $lines "\n"]
close $report
puts "port buffers at $port_stage:"
puts [join $lines "\n"]

if {$held_from_here && ([llength $strays] > 0 || $unsorted > 0)} {
  error "port buffers at $port_stage: [llength $strays] ports off their named buffer,\
    $unsorted outside every interface (see $port_report)"
}
