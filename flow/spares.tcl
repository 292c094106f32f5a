source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# island mix, largest first
# The kit has no 2:1 mux cell, so AO22x1 and one of the inverters serve as one.
set spare_mix {
  SDFHx1 2 AOI22x1 2 AO22x1 2 AOI21x1 2 OAI21x1 2 BUFx4f 2 HB4xp67 2
  NAND2x1 4 NOR2x1 4 BUFx2 2 HB2xp67 2 INVx2 4 TIELOx1 3 TIEHIx1 1
}
set spare_pitch 20.0
set spare_reach 20.0
set spare_rows 3
set spare_halo 2.0
set spare_share {0.015 0.030}

proc um {value} {
  return [expr {round($value * $::unit)}]
}

# keep-outs: macros with their halo, the channels' blockages and the east strip
set keepouts {}
set cell_keepouts {}
set strip_x [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [um $spare_halo]
  set outline [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend keepouts $outline
  lappend cell_keepouts $outline
  if {[string match *u_vector_queue* [$inst getName]]} {
    set strip_x [expr {min($strip_x, [$box xMax])}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend cell_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strip [list $strip_x [$core yMin] [$core xMax] [$core yMax]]
lappend keepouts $strip

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}

# rows by height: orientation, site width and the free intervals
set levels {}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict set levels $y orient [$row getOrient]
  dict set levels $y height [expr {[$box yMax] - $y}]
  dict set levels $y site [[$row getSite] getWidth]
  dict lappend segments $y [list [$box xMin] [$box xMax]]
}
set level_ys [lsort -integer [dict keys $levels]]

proc block_interval {y x1 x2} {
  global blocked
  dict lappend blocked $y [list $x1 $x2]
}

set blocked {}
foreach y $level_ys {
  dict set blocked $y {}
}
proc block_box {x1 y1 x2 y2} {
  global level_ys levels
  foreach y $level_ys {
    set top [expr {$y + [dict get $levels $y height]}]
    if {$y < $y2 && $top > $y1} {
      block_interval $y $x1 $x2
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $keepouts {
  block_box {*}$box
}

proc fits {y x1 x2} {
  global segments blocked
  set within 0
  foreach segment [dict get $segments $y] {
    lassign $segment left right
    if {$x1 >= $left && $x2 <= $right} {
      set within 1
    }
  }
  if {!$within} {
    return 0
  }
  foreach interval [dict get $blocked $y] {
    lassign $interval left right
    if {$x1 < $right && $x2 > $left} {
      return 0
    }
  }
  return 1
}

# island layout: cells dealt to the rows, widest first, one site apart
set db [ord::get_db]
set cells {}
foreach {base count} $spare_mix {
  set master [$db findMaster ${base}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "spares: no master ${base}_ASAP7_75t_L"
  }
  set kind [string tolower $base]
  for {set index 0} {$index < $count} {incr index} {
    lappend cells [list $master ${kind}_$index]
  }
}
set site [dict get $levels [lindex $level_ys 0] site]
set row_cells [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
foreach cell $cells {
  set row 0
  for {set index 1} {$index < $spare_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  set width [[lindex $cell 0] getWidth]
  lset row_cells $row end+1 $cell
  lset row_widths $row [expr {[lindex $row_widths $row] + $width + $site}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]

# the island's cells from the lowest of its rows at x, or nothing if any overlaps
proc island_at {index x} {
  global level_ys row_cells spare_rows site levels
  if {$index < 0 || $index + $spare_rows > [llength $level_ys]} {
    return {}
  }
  set x [expr {$x - $x % $site}]
  set placed {}
  for {set row 0} {$row < $spare_rows} {incr row} {
    set y [lindex $level_ys [expr {$index + $row}]]
    set left $x
    foreach cell [lindex $row_cells $row] {
      set right [expr {$left + [[lindex $cell 0] getWidth]}]
      if {![fits $y $left $right]} {
        return {}
      }
      lappend placed [list {*}$cell $left $y [dict get $levels $y orient]]
      set left [expr {$right + $site}]
    }
  }
  return $placed
}

# nearest free place to a centre, searched outwards in rows and steps of ten sites
proc place_island {x y} {
  global level_ys island_width spare_rows site levels unit
  set row_height [dict get $levels [lindex $level_ys 0] height]
  set origin_x [expr {round($x - $island_width / 2.0)}]
  set origin_row 0
  foreach level $level_ys {
    if {$level + $spare_rows * $row_height / 2.0 <= $y} {
      incr origin_row
    }
  }
  set step [expr {10 * $site}]
  set candidates {}
  for {set dr -40} {$dr <= 40} {incr dr} {
    for {set dx -40} {$dx <= 40} {incr dx} {
      set distance [expr {hypot($dx * $step, $dr * $row_height)}]
      lappend candidates [list $distance $dr $dx]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance dr dx
    set placed [island_at [expr {$origin_row + $dr}] [expr {$origin_x + $dx * $step}]]
    if {[llength $placed]} {
      return $placed
    }
  }
  error "spares: no free place for an island near ([expr {$x / $unit}], [expr {$y / $unit}])"
}

set islands {}
proc add_island {x y} {
  global islands
  set placed [place_island $x $y]
  set x1 [tcl::mathfunc::min {*}[lmap cell $placed {lindex $cell 2}]]
  set y1 [tcl::mathfunc::min {*}[lmap cell $placed {lindex $cell 3}]]
  set x2 0
  set y2 0
  foreach cell $placed {
    lassign $cell master name left bottom
    set x2 [expr {max($x2, $left + [$master getWidth])}]
    set y2 [expr {max($y2, $bottom + [$master getHeight])}]
  }
  block_box $x1 $y1 $x2 $y2
  lappend islands [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $placed]
}

# one island beside the AHB slave's state register, where its address phase
# decodes a transfer
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_ahb.state*} [$inst getName]]} {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
}
if {!$count} {
  error "spares: no u_ahb.state register"
}
add_island [expr {$sum_x / $count}] [expr {$sum_y / $count}]

# the grid
set pitch [um $spare_pitch]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {![inside $x $y $keepouts]} {
      add_island $x $y
    }
  }
}

# a column along the east strip, whose output stage can hold none
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  add_island [expr {$strip_x - $island_width / 2 - [um 0.5]}] $y
}

# reach: every point of the standard-cell area within spare_reach of an
# island's centre, islands added at the farthest point until it holds
# The channels between macros hold only buffers, and the east strip only the
# output stage, so both are left out; the strip's farthest point is printed.
set reach [um $spare_reach]
set sample [um 1.0]
while 1 {
  set worst 0
  set worst_point {}
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $sample} {
      if {[inside $x $y $cell_keepouts] || [inside $x $y [list $strip]]} {
        continue
      }
      set nearest Inf
      foreach island $islands {
        set nearest [expr {min($nearest, hypot($x - [lindex $island 0], $y - [lindex $island 1]))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  if {$worst <= $reach} {
    break
  }
  puts "spares: ([format %.1f [expr {[lindex $worst_point 0] / double($unit)}]],\
    [format %.1f [expr {[lindex $worst_point 1] / double($unit)}]]) is\
    [format %.1f [expr {$worst / double($unit)}]] um from the nearest island, one added"
  add_island {*}$worst_point
}

set strip_worst 0
for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $sample} {
  for {set x $strip_x} {$x <= [$core xMax]} {incr x $sample} {
    set nearest Inf
    foreach island $islands {
      set nearest [expr {min($nearest, hypot($x - [lindex $island 0], $y - [lindex $island 1]))}]
    }
    set strip_worst [expr {max($strip_worst, $nearest)}]
  }
}

# instances: fixed, every input on a tie-low of its island, every output open
set tie_lo_master [$db findMaster TIELOx1_ASAP7_75t_L]
set manifest [open $::env(REPORTS_DIR)/spares.tsv w]
puts $manifest "name\tmaster\tx_um\ty_um\torient\tisland"
set spare_area 0
set spare_count 0
set island_index 0
foreach island $islands {
  set prefix [format spare_i%02d $island_index]
  set ties {}
  set inputs {}
  foreach cell [lindex $island 2] {
    lassign $cell master name x y orient
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$master eq $tie_lo_master} {
      set net [odb::dbNet_create $block ${prefix}_tie_lo[llength $ties]]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    puts $manifest [format "%s\t%s\t%.3f\t%.3f\t%s\t%d" [$inst getName] [$master getName] \
      [expr {$x / double($unit)}] [expr {$y / double($unit)}] $orient $island_index]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    incr spare_count
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index * [llength $ties] / [llength $inputs]}]]
    incr index
  }
  incr island_index
}
close $manifest
global_connect

# share of the standard-cell area, taps and macros aside
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
set share [expr {$spare_area / $cell_area}]
puts [format "spares: %d islands, %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, farthest point %.1f um from an island (east strip %.1f um)" \
  [llength $islands] $spare_count $spare_area [expr {100 * $share}] $cell_area [expr {$worst / double($unit)}] \
  [expr {$strip_worst / double($unit)}]]
lassign $spare_share low high
if {$share < $low || $share > $high} {
  error "spares: [format %.2f [expr {100 * $share}]]% of the standard-cell area, outside $low to $high"
}

write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
