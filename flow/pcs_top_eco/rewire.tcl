# -----------------------------------------------------------------------------
# rewire.tcl : spare-cell rewiring of the routed top from the binding
# -----------------------------------------------------------------------------

read_db $::env(BASE_DB)
set block [ord::get_db_block]

# =============================================================================
# Binding
# =============================================================================

# Each line: instance, pin, old net, new net, then words that describe it.
set binding {}
set file [open $::env(BINDING)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lappend binding [lrange [regexp -all -inline {\S+} $line] 0 3]
}
close $file

# Every pin must still carry its old net, so that a rebuilt base with other
# names stops here instead of taking a wrong net.
set touched [dict create]
foreach entry $binding {
  lassign $entry instance_name pin old new
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "eco: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance_name has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $old} {
    error "eco: $instance_name/$pin is on $current, the binding expects $old"
  }
  if {$old ne "-"} {
    dict set touched $old 1
  }
  dict set touched $new 1
}

# =============================================================================
# Rewiring
# =============================================================================

# Spares, their ties and their tie nets are don't-touch, which also bars
# rewiring, so the mark is lifted for the edit and set again after it.
set held {}
foreach entry $binding {
  set instance [$block findInst [lindex $entry 0]]
  if {[$instance isDoNotTouch]} {
    $instance setDoNotTouch 0
    lappend held $instance
  }
}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

foreach entry $binding {
  lassign $entry instance_name pin old new
  set iterm [[$block findInst $instance_name] findITerm $pin]
  set net [$block findNet $new]
  if {$net eq "NULL"} {
    if {![string match eco_* $new]} {
      error "eco: no net $new, and only eco_* nets are made"
    }
    set net [odb::dbNet_create $block $new]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
}

foreach object [lsort -unique $held] {
  $object setDoNotTouch 1
}

# A spare input left on no net stops the ECO.
foreach instance [$block getInsts] {
  if {![string match spare_* [$instance getName]]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco: [$instance getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# A net that loses a pin loses its wires, which the scratch layout routes
# anew. A net that only gains pins keeps its wires, and gets a branch to
# each new pin, so that its wires on the upper layers stay.
foreach entry $binding {
  set old [lindex $entry 2]
  if {$old ne "-"} {
    set wire [[$block findNet $old] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

write_db $::env(REWIRED_DB)
write_def $::env(REWIRED_DEF)
set file [open $::env(CHANGED_NETS) w]
puts $file [join [dict keys $touched] \n]
close $file
puts "eco rewired [llength $binding] pins on [dict size $touched] nets"
