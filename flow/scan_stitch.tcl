# -----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by placement
# -----------------------------------------------------------------------------

# The flops are cut into eight columns of equal count, west to east. Each
# chain runs south down the west half of its column and back north up the
# east half, so that it starts and ends near its pins on the north edge.
# SDFH has only QN, so every stage inverts the shifted bit.

set chain_count 8
set block [ord::get_db_block]

# =============================================================================
# Scan flops by location
# =============================================================================

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop [$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# =============================================================================
# Chains
# =============================================================================

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first  [expr {$chain * $total / $chain_count}]
  set last   [expr {($chain + 1) * $total / $chain_count - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set down   [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$middle - 1}]]]
  set up     [lsort -integer -index 1 [lrange $column $middle end]]
  set order  [lmap entry [concat $down $up] { lindex $entry 2 }]

  # Head
  set previous [scan_port_net $block "scan_in\[$chain\]"]

  # Body
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
      $output connect $previous
    }
  }

  # Tail: the RTL ties scan_out low, so the port leaves its tie net first.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set tie [$port getNet]
  if {$tie ne "NULL"} {
    $port disconnect
    set loads [lsearch -all -not [lmap term [$tie getITerms] { $term getIoType }] OUTPUT]
    if {[llength [$tie getBTerms]] == 0 && [llength $loads] == 0} {
      foreach term [$tie getITerms] {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
  $port connect $previous

  puts "scan: chain $chain has [llength $order] flops"
}
