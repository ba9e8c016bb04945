# -----------------------------------------------------------------------------
# spare_cells.tcl : spare cell clusters on a regular grid
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

foreach name {SPARE_SHARE SPARE_DISTANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spares: $name is not set"
  }
}
set share    $::env(SPARE_SHARE)
set distance $::env(SPARE_DISTANCE)

# =============================================================================
# Cluster contents
# =============================================================================

# Function, cell, input pins and the tie cell that holds them
set functions {
  nand NAND2x1  {A B}       high
  nor  NOR2x1   {A B}       low
  inv  INVx1    {A}         low
  buf  BUFx2    {A}         low
  ao21 AO21x1   {A1 A2 B}   low
  xor  XOR2x1   {A B}       low
  hold HB1xp67  {A}         low
  flop DFFHQNx1 {D}         low
}

# Placement rows of a cluster, bottom to top
set layout {
  {flop tiehi tielo}
  {xor nand inv}
  {nor ao21 buf hold}
}

set masters [dict create tiehi [$db findMaster TIEHIx1_ASAP7_75t_R] tielo [$db findMaster TIELOx1_ASAP7_75t_R]]
foreach {function cell inputs tie} $functions {
  dict set masters $function [$db findMaster ${cell}_ASAP7_75t_R]
}
dict for {function master} $masters {
  if {$master eq "NULL"} {
    error "spares: no cell for $function"
  }
}

set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
  error "spares: clk has no net"
}

# =============================================================================
# Areas and own cells
# =============================================================================

set core [$block getCoreArea]
set core_bottom [$core yMin]
if {![info exists ::spare_areas]} {
  set ::spare_areas [list [list core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]]
}

set macros {}
set own {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the design already holds [$inst getName]"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend own [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# =============================================================================
# Grid by share and distance
# =============================================================================

# The count is the larger of the share rule and the distance rule, and the
# grid takes the fewest clusters that meet both. Of equal counts the grid
# whose pitch is nearest to square is taken.
set placed_cells 0
set placed_clusters 0
foreach area $::spare_areas {
  lassign $area area_name left bottom right top omitted
  set width  [expr {$right - $left}]
  set height [expr {$top - $bottom}]

  set cells 0
  foreach point $own {
    lassign $point x y
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      incr cells
    }
  }
  set cells_per_cluster [expr {[llength $functions] / 4 - [llength $omitted]}]
  set by_share [expr {int(ceil($share * $cells / $cells_per_cluster))}]

  set best {}
  for {set columns 1} {$columns <= 400} {incr columns} {
    set spare [expr {$distance - $width / $columns / 2.0}]
    if {$spare <= 0} {
      continue
    }
    set rows [expr {max(int(ceil($height / (2.0 * $spare))), int(ceil(double($by_share) / $columns)), 1)}]
    set count [expr {$columns * $rows}]
    set aspect [expr {abs(log(($width / $columns) / ($height / $rows)))}]
    if {$best eq {} || $count < [lindex $best 2] || ($count == [lindex $best 2] && $aspect < [lindex $best 3])} {
      set best [list $columns $rows $count $aspect]
    }
  }
  if {$best eq {}} {
    error "spares: no grid keeps $area_name within $distance um"
  }
  lassign $best columns rows count
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]

  # ===========================================================================
  # Clusters
  # ===========================================================================

  set index 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round(($left + ($column + 0.5) * $pitch_x) * $dbu)}]
      set y [expr {round(($bottom + ($row + 0.5) * $pitch_y) * $dbu)}]

      # A point on an SRAM moves to the nearest side outside it, because the
      # legalizer would otherwise scatter the cluster round the macro.
      foreach box $macros {
        set clear [expr {2 * $dbu}]
        if {$x > [$box xMin] - $clear && $x < [$box xMax] + $clear && $y > [$box yMin] - $clear && $y < [$box yMax] + $clear} {
          set moves [list \
            [list [expr {$x - [$box xMin] + $clear}] [expr {[$box xMin] - $clear}] $y] \
            [list [expr {[$box xMax] + $clear - $x}] [expr {[$box xMax] + $clear}] $y] \
            [list [expr {$y - [$box yMin] + $clear}] $x [expr {[$box yMin] - $clear}]] \
            [list [expr {[$box yMax] + $clear - $y}] $x [expr {[$box yMax] + $clear}]]]
          foreach move [lsort -integer -index 0 $moves] {
            lassign $move cost new_x new_y
            if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
              set x $new_x
              set y $new_y
              break
            }
          }
        }
      }

      set cluster [format "spare_%s%02d" $area_name $index]
      set high [odb::dbNet_create $block ${cluster}_high]
      set low  [odb::dbNet_create $block ${cluster}_low]
      set ties [dict create high $high low $low]

      set base_row [expr {($y - $core_bottom) / $row_height - 1}]
      set row_index 0
      foreach group $layout {
        set group_width 0
        set group [lmap function $group {if {$function in $omitted} continue; set function}]
        foreach function $group {
          incr group_width [[dict get $masters $function] getWidth]
        }
        set cell_x [expr {($x - $group_width / 2 - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
        set cell_y [expr {$core_bottom + ($base_row + $row_index) * $row_height}]
        foreach function $group {
          set master [dict get $masters $function]
          set inst [odb::dbInst_create $block $master ${cluster}_$function]
          $inst setLocation $cell_x $cell_y
          $inst setPlacementStatus PLACED
          incr cell_x [$master getWidth]
          incr placed_cells
        }
        incr row_index
      }

      [[$block findInst ${cluster}_tiehi] findITerm H] connect $high
      [[$block findInst ${cluster}_tielo] findITerm L] connect $low
      foreach {function cell inputs tie} $functions {
        if {$function in $omitted} {
          continue
        }
        set inst [$block findInst ${cluster}_$function]
        foreach pin $inputs {
          [$inst findITerm $pin] connect [dict get $ties $tie]
        }
      }
      if {"flop" ni $omitted} {
        [[$block findInst ${cluster}_flop] findITerm CLK] connect $clock_net
      }

      # Repair must leave the combinational spares and their ties as they are.
      # The flop stays free, because the tree builder passes over a sink that
      # may not be touched.
      foreach function {nand nor inv buf ao21 xor hold tiehi tielo} {
        set_dont_touch ${cluster}_$function
      }
      set_dont_touch ${cluster}_high
      set_dont_touch ${cluster}_low

      incr index
    }
  }
  incr placed_clusters $count
  puts [format "spares: %s %.1f x %.1f um, %d own cells, %d clusters by share, grid %d x %d of %.1f x %.1f um, largest distance %.1f um" \
    $area_name $width $height $cells $by_share $columns $rows $pitch_x $pitch_y [expr {($pitch_x + $pitch_y) / 2.0}]]
}
global_connect
puts "spares: $placed_clusters clusters, $placed_cells cells"
