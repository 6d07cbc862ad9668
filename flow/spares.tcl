# Spare clusters are fixed after the power grid and before placement, so
# that a later fix on metal and via layers finds them where control logic
# lands. Each one holds the cells of a small combinational fix and one tie
# cell that holds all of their inputs low, on a net of its own. Their
# outputs stay open.

proc spare_region_box {name} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    if {[$region getName] eq $name} {
      set box [lindex [$region getBoundaries] 0]
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "SPARES no region $name"
}

# The row that holds the whole span from x1 to x2 at height y, or NULL.
proc spare_row_at {x1 x2 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x1 >= [$box xMin] && $x2 <= [$box xMax]} {
      return $row
    }
  }
  return NULL
}

# Distance in DBU from a box to the nearest macro, and whether it touches a
# placement blockage.
proc spare_clearance {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set nearest 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x2, $x1 - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y2, $y1 - [$box yMax], 0)}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 0
    }
  }
  return $nearest
}

# Upright TopMetal1 straps, widened by the margin, in DBU. Their via stacks
# close Metal2 to Metal4 over the rails below them, which leaves a cell
# under a strap with few ways to its pins.
proc strap_keepouts {margin} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box getDY] > [$box getDX]} {
          lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }
  return [lsort -unique $keepouts]
}

proc place_spare_cluster {index x y keepouts} {
  global spare_cells spare_tie_cell
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [list [$db findMaster $spare_tie_cell]]
  set roles [list tie]
  foreach {name count} $spare_cells {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters [$db findMaster $name]
      lappend roles [regsub {_\d+$} [string map {sg13g2_ {}} $name] {}]_$copy
    }
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }

  # Left edge on a site, row by the centre, then a row higher at a time
  # until the span fits a row with no blockage.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core_west [[$block getCoreArea] xMin]
  set x1 [expr {$core_west + int(round(($x * $dbu - $width / 2.0 - $core_west) / $site_width)) * $site_width}]
  set x2 [expr {$x1 + $width}]
  foreach keepout [lsort -integer -index 0 $keepouts] {
    lassign $keepout low high
    if {$x1 < $high && $x2 > $low} {
      set x1 [expr {$core_west + int(ceil(($high - $core_west) / double($site_width))) * $site_width}]
      set x2 [expr {$x1 + $width}]
    }
  }
  set row NULL
  foreach attempt {0 1 2 3 4 5 6 7} {
    set row [spare_row_at $x1 $x2 [expr {round($y * $dbu)}]]
    if {$row ne "NULL" && [spare_clearance $x1 [[$row getBBox] yMin] $x2 [[$row getBBox] yMax]] > 0} {
      break
    }
    set row NULL
    set y [expr {$y + [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  }
  if {$row eq "NULL"} {
    error "SPARES cluster $index at $x $y finds no free row"
  }

  # The tie cell stands in the middle of the row of cells.
  set order [concat [lrange $roles 1 6] [list tie] [lrange $roles 7 end]]
  set tie_net [odb::dbNet_create $block [format spare_%02d_low $index]]
  set left $x1
  foreach role $order {
    set master [lindex $masters [lsearch -exact $roles $role]]
    set inst [odb::dbInst_create $block $master [format spare_%02d_%s $index $role]]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$role eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  return [list [expr {$x1 / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]]
}

# Clusters stand on an even grid inside each region, inset from its edges
# and kept clear of the macros, so that none falls in an SRAM's pin row. A
# region of six or more takes at least two rows, so that the long north-west
# region has clusters near its registers at either height.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts [strap_keepouts [expr {round($spare_strap_margin * $dbu)}]]
if {[llength $keepouts] == 0} {
  error "SPARES finds no TopMetal1 straps; the power grid must come first"
}
set spare_index 0
foreach {region count} $spare_clusters {
  lassign [lmap value [spare_region_box $region] {expr {$value / double($dbu)}}] x1 y1 x2 y2
  set x1 [expr {$x1 + $spare_inset}]
  set y1 [expr {$y1 + $spare_inset}]
  set x2 [expr {$x2 - $spare_inset}]
  set y2 [expr {$y2 - $spare_inset}]
  set rows [expr {max(1, int(round(sqrt($count * ($y2 - $y1) / ($x2 - $x1)))))}]
  if {$count >= 6} {
    set rows [expr {max($rows, 2)}]
  }
  set columns [expr {int(ceil($count / double($rows)))}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set row [expr {$slot / $columns}]
    set in_row [expr {min($columns, $count - $row * $columns)}]
    set column [expr {$slot % $columns}]
    set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $in_row}]
    set y [expr {$y1 + ($row + 0.5) * ($y2 - $y1) / $rows}]
    lassign [place_spare_cluster $spare_index $x $y $keepouts] placed_x placed_y
    puts [format "SPARES cluster %02d in %s at %.2f %.2f" $spare_index $region $placed_x $placed_y]
    incr spare_index
  }
}

# Clearance from the macros, checked once all clusters stand.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    set clearance [spare_clearance [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$clearance < $spare_macro_clearance * $dbu} {
      error "SPARES [$inst getName] stands [expr {$clearance / $dbu}] um from a macro"
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[$box xMin] < [lindex $keepout 1] && [$box xMax] > [lindex $keepout 0]} {
        error "SPARES [$inst getName] stands under a TopMetal1 strap"
      }
    }
  }
}
# Placement, repair and the tree builder leave dont-touch cells and nets
# alone. It is set once the supply pins are joined, because a dont-touch
# cell takes no new connection.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "SPARES $spare_index clusters, [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]] cells"

