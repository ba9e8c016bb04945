# -----------------------------------------------------------------------------
# scan_stitch.tcl : top scan chains stitched by placement
# -----------------------------------------------------------------------------

# The RTL threads the 48 partition chains over chains 0 to 14 and ties
# scan_out[15] low. Here the top's own clk flops are cut into fifteen slices
# of equal count, west to east, and slice c is put at the tail of chain c,
# between the last partition on that chain and scan_out[c], so that every
# partition pin keeps its RTL connection. The pclk flops of the APB bridge
# make chain 15 alone. SDFH has only QN, so every stage inverts the shifted
# bit.

set clk_chains 15
set block [ord::get_db_block]

# =============================================================================
# Clock domain of each scan flop
# =============================================================================

# The clock net is followed back through buffers and gates to its port.
proc ::scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net ""
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set net [$term getNet]
      }
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan flop [$inst getName] is already stitched"
  }
  lassign [$inst getLocation] x y
  switch [::scan_clock_port $inst] {
    clk     { lappend clk_flops [list $x $y $inst] }
    pclk    { lappend pclk_flops [list $x $y $inst] }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}
puts "scan: [llength $clk_flops] clk flops and [llength $pclk_flops] pclk flops"

proc ::scan_port_net {block name} {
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

# Each flop's SI takes the net before it, and its QN net is returned.
proc ::scan_thread {block previous flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$flop getName]"]
      $output connect $previous
    }
  }
  return $previous
}

# A slice runs east along its lower rows and back west along its upper rows.
# A synchronizer's second stage follows its first stage straight after, so
# that the first stage feeds no other flop, on SI either.
proc ::scan_order {entries partners} {
  set entries [lsort -integer -index 1 $entries]
  set middle [expr {[llength $entries] / 2}]
  set lower [lsort -integer -index 0 [lrange $entries 0 [expr {$middle - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $entries $middle end]]
  set order {}
  foreach entry [concat $lower $upper] {
    set flop [lindex $entry 2]
    lappend order $flop
    if {[dict exists $partners [$flop getName]]} {
      lappend order [dict get $partners [$flop getName]]
    }
  }
  return $order
}

# Second stages leave the lists and come back behind their first stages.
proc ::scan_pair_stages {block entries partners_name} {
  upvar $partners_name partners
  set second {}
  foreach entry $entries {
    set name [[lindex $entry 2] getName]
    if {[string match *stage1* $name]} {
      set partner [$block findInst [string map {stage1 stage2} $name]]
      if {$partner ne "NULL"} {
        dict set partners $name $partner
        lappend second [$partner getName]
      }
    }
  }
  return [lmap entry $entries {
    expr {[[lindex $entry 2] getName] in $second ? [continue] : $entry}
  }]
}

# =============================================================================
# Chains 0 to 14: the partitions, then a top slice
# =============================================================================

# A port buffer stands at the port, on the core's edge.
set port_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc ::scan_port_buffer {block master port name} {
  set buffer [odb::dbInst_create $block $master $name]
  set box [$port getBBox]
  set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The output port, or the port buffer in front of it, that takes a chain's
# last QN.
proc ::scan_out_sink {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no connected port $name"
  }
  set sink $port
  foreach term [[$port getNet] getITerms] {
    if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set sink [[$term getInst] findITerm A]
    }
  }
  return $sink
}

# scan_out[c] reads the last partition on chain c in the RTL. The slice takes
# that net, and the port takes the slice's last QN instead.
set partners {}
set clk_flops  [::scan_pair_stages $block $clk_flops partners]
set pclk_flops [::scan_pair_stages $block $pclk_flops partners]
set clk_flops  [lsort -integer -index 0 $clk_flops]
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set sink [::scan_out_sink $block "scan_out\[$chain\]"]
  set head [$sink getNet]
  if {$head eq "NULL"} {
    error "scan_out\[$chain\] reads no partition"
  }

  set first [expr {$chain * $total / $clk_chains}]
  set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
  set order [::scan_order [lrange $clk_flops $first $last] $partners]

  $sink disconnect
  set tail [::scan_thread $block $head $order]

  # With no port buffer yet, the port's own net would stay behind as a link
  # inside the chain under the port's name, and the last flop's QN would
  # drive the port with its functional loads. The link is renamed and the
  # port gets a buffer of its own.
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$sink eq $port} {
    $head rename "scan_link_$chain"
    set buffer [::scan_port_buffer $block $port_cell $port scan_output_$chain]
    set output_net [odb::dbNet_create $block scan_output_${chain}_net]
    $port connect $output_net
    [$buffer findITerm Y] connect $output_net
    set sink [$buffer findITerm A]
  }
  $sink connect $tail
  puts [format "scan: chain %d ends on %d top flops ahead of scan_out\[%d\]" $chain [llength $order] $chain]
}

# =============================================================================
# Chain 15: pclk flops
# =============================================================================

# The chain never ends on a synchronizer's first stage, because its second
# stage always follows it.
set order [::scan_order $pclk_flops $partners]

# The flow buffered the ports before the chains existed, and scan_in[15]
# and scan_out[15] had no logic then, so each gets its port buffer here.

set port [$block findBTerm "scan_in\[$clk_chains\]"]
set buffer [::scan_port_buffer $block $port_cell $port scan_input_$clk_chains]
[$buffer findITerm A] connect [::scan_port_net $block [$port getName]]
set head [odb::dbNet_create $block scan_input_${clk_chains}_net]
[$buffer findITerm Y] connect $head
set tail [::scan_thread $block $head $order]

# The RTL ties scan_out[15] low. The port, or the port buffer in front of
# it, leaves the tie net, which goes once nothing else reads it.
set port [$block findBTerm "scan_out\[$clk_chains\]"]
set sink [::scan_out_sink $block "scan_out\[$clk_chains\]"]
set tie [$sink getNet]
$sink disconnect
if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
  set loads [lsearch -all -not [lmap term [$tie getITerms] { $term getIoType }] OUTPUT]
  if {[llength $loads] == 0} {
    foreach term [$tie getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie
  }
}
if {$sink eq $port} {
  set buffer [::scan_port_buffer $block $port_cell $port scan_output_$clk_chains]
  set output_net [odb::dbNet_create $block scan_output_${clk_chains}_net]
  $port connect $output_net
  [$buffer findITerm Y] connect $output_net
  set sink [$buffer findITerm A]
}
$sink connect $tail
puts "scan: chain $clk_chains takes [llength $order] pclk flops, ending on [[lindex $order end] getName]"
