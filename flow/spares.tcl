# ============================================================================
# spares.tcl: spare cell islands on a fixed grid
# ============================================================================

# Cells of one island, in two rows: the gates and the low tie in the first,
# the flops and the high tie in the second
set spare_gates {
  inv_0   INVx2_ASAP7_75t_R
  inv_1   INVx2_ASAP7_75t_R
  buf_0   BUFx2_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  aoi22_0 AOI22x1_ASAP7_75t_R
  oai22_0 OAI22x1_ASAP7_75t_R
  xor2_0  XOR2x1_ASAP7_75t_R
  hold_0  HB1xp67_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_R
}
set spare_flops {
  flop_0  SDFHx1_ASAP7_75t_R
  flop_1  SDFHx1_ASAP7_75t_R
  tiehi   TIEHIx1_ASAP7_75t_R
}

# NAND2 and AOI22 inputs go high, every other input low, so that no spare
# output sits at a level that keeps its stack leaking in full.
set spare_high_inputs {nand2_0 aoi22_0}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Returns {island clock x y} in microns. The middle band (pick, operand
# selects, ALUs) gets two rows of eight, the north band and the strip beside
# the scratchpads one row at every other column, the centre gap one island
# at each macro row, and the west end, beside the register block, three
# hclk islands from the south edge up to the FP row.
proc spare_grid {block} {
  set dbu  [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {[$core xMin] / double($dbu)}]
  set core_y0 [expr {[$core yMin] / double($dbu)}]
  set core_x1 [expr {[$core xMax] / double($dbu)}]
  set core_y1 [expr {[$core yMax] / double($dbu)}]
  set halo 2.0

  foreach kind {irf frf spad all} {
    set box($kind) {1e9 1e9 -1e9 -1e9}
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set edges [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
                    [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
    if {![regexp {u_(irf|frf|spad)} [$inst getName] -> kind]} {
      error "spares: macro [$inst getName] matches no row"
    }
    foreach row [list $kind all] {
      lassign $box($row) x0 y0 x1 y1
      lassign $edges ex0 ey0 ex1 ey1
      set box($row) [list [expr {min($x0, $ex0)}] [expr {min($y0, $ey0)}] \
                          [expr {max($x1, $ex1)}] [expr {max($y1, $ey1)}]]
    }
  }
  lassign $box(irf)  irf_x0 irf_y0 irf_x1 irf_y1
  lassign $box(frf)  frf_x0 frf_y0 frf_x1 frf_y1
  lassign $box(spad) spad_x0 spad_y0 spad_x1 spad_y1
  lassign $box(all)  all_x0 all_y0 all_x1 all_y1

  # centre gap: the widest space between macros of the integer row
  set gap_x0 0
  set gap_x1 0
  set edges {}
  foreach inst [$block getInsts] {
    if {[string match *u_irf* [$inst getName]]} {
      lappend edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] \
                          [expr {[[$inst getBBox] xMax] / double($dbu)}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set left  [lindex $edges [expr {$index - 1}] 1]
    set right [lindex $edges $index 0]
    if {$right - $left > $gap_x1 - $gap_x0} {
      set gap_x0 $left
      set gap_x1 $right
    }
  }

  set pitch    [expr {($core_x1 - $core_x0) / 8.0}]
  set middle_0 [expr {$frf_y1 + $halo}]
  set middle_1 [expr {$irf_y0 - $halo}]
  set north_y  [expr {($irf_y1 + $halo + $core_y1) / 2.0}]
  set south_y  [expr {($core_y0 + $frf_y0 - $halo) / 2.0}]
  set irf_y    [expr {($irf_y0 + $irf_y1) / 2.0}]
  set frf_y    [expr {($frf_y0 + $frf_y1) / 2.0}]
  set west_x   [expr {($core_x0 + $all_x0 - $halo) / 2.0}]
  set gap_x    [expr {($gap_x0 + $gap_x1) / 2.0}]

  set points {}
  foreach fraction {0.3333 0.6667} {
    set y [expr {$middle_0 + $fraction * ($middle_1 - $middle_0)}]
    for {set column 0} {$column < 8} {incr column} {
      lappend points [list core_clk [expr {$core_x0 + ($column + 0.5) * $pitch}] $y]
    }
  }
  foreach column {1 3 5 7} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch}]
    lappend points [list core_clk $x $north_y]
    if {$x < $spad_x0 - $halo - 4.0 || $x > $spad_x1 + $halo + 4.0} {
      lappend points [list core_clk $x $south_y]
    }
  }
  lappend points [list core_clk $gap_x $irf_y] [list core_clk $gap_x $frf_y]
  set register_top [expr {$frf_y1 + $halo}]
  foreach fraction {0.15 0.5 0.85} {
    lappend points [list hclk $west_x [expr {$core_y0 + $fraction * ($register_top - $core_y0)}]]
  }

  set grid {}
  set island 0
  foreach point $points {
    lappend grid [concat [format %02d $island] $point]
    incr island
  }
  return $grid
}

# ----------------------------------------------------------------------------
# Placement of one row of an island
# ----------------------------------------------------------------------------
# Finds the free run of sites nearest to (x, y) that holds width microns,
# on rows not yet used by the island, away from fixed cells such as taps.
proc spare_free_run {block x y width used_rows fixed} {
  set dbu  [$block getDbUnitsPerMicron]
  set need [expr {round($width * $dbu)}]
  set best {}
  foreach row [$block getRows] {
    set bbox  [$row getBBox]
    set row_y [$bbox yMin]
    set dy [expr {abs(($row_y + [$bbox dy] / 2.0) / $dbu - $y)}]
    if {$row_y in $used_rows || $dy > 4.0} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set blocked {}
    foreach box $fixed {
      lassign $box bx0 by0 bx1 by1
      if {$by1 > $row_y && $by0 < [$bbox yMax]} {
        lappend blocked [list $bx0 $bx1]
      }
    }
    set origin [$bbox xMin]
    set target [expr {round($x * $dbu - $need / 2.0)}]
    set target [expr {$origin + round(double($target - $origin) / $site_width) * $site_width}]
    set found 0
    for {set step 0} {$step < [$row getSiteCount] && !$found} {incr step} {
      foreach start [list [expr {$target + $step * $site_width}] [expr {$target - $step * $site_width}]] {
        if {$start < [$bbox xMin] || $start + $need > [$bbox xMax]} {
          continue
        }
        set free 1
        foreach span $blocked {
          if {$start < [lindex $span 1] && [lindex $span 0] < $start + $need} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {$dy + abs(($start + $need / 2.0) / $dbu - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $start]
          }
          set found 1
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free run of $width um near ($x, $y)"
  }
  return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
# Cells are created FIRM (FIXED in the DEF) in their rows, so the placements
# that follow keep the grid and place the logic around them. Gate inputs and
# flop data are tied within the island on dont_touch nets, which tie repair
# leaves alone, and gate outputs stay open. The flops hang on the clock
# port's own net, so the tree builder puts them on ungated leaves. Their
# scan enable joins the others, their output net carries only the chain, and
# the stitch adds their scan input.
proc spare_islands {block} {
  global spare_gates spare_flops spare_high_inputs
  set db  [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "spares: no scan_en net"
  }

  # taps and macros, and each island as it is placed
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      set ibox [$inst getBBox]
      lappend fixed [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]
    }
  }

  set count 0
  set area 0.0
  foreach island [spare_grid $block] {
    lassign $island number clock x y
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
      error "spares: clock port $clock has no net"
    }
    set used_rows {}
    set cells [dict create]
    foreach {list} [list $spare_gates $spare_flops] {
      set masters {}
      set width 0.0
      foreach {kind master_name} $list {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "spares: no cell $master_name"
        }
        lappend masters $kind $master
        set width [expr {$width + [$master getWidth] / double($dbu)}]
      }
      lassign [spare_free_run $block $x $y $width $used_rows $fixed] row start
      set row_box [$row getBBox]
      lappend used_rows [$row_box yMin]
      lappend fixed [list $start [$row_box yMin] [expr {$start + round($width * $dbu)}] [$row_box yMax]]
      foreach {kind master} $masters {
        set inst [odb::dbInst_create $block $master spare_${number}_$kind]
        $inst setOrient [$row getOrient]
        $inst setLocation $start [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        set start [expr {$start + [$master getWidth]}]
        dict set cells $kind $inst
        incr count
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }

    set low  [odb::dbNet_create $block spare_${number}_lo]
    set high [odb::dbNet_create $block spare_${number}_hi]
    [[dict get $cells tielo] findITerm L] connect $low
    [[dict get $cells tiehi] findITerm H] connect $high
    dict for {kind inst} $cells {
      if {[string match tie* $kind]} {
        continue
      }
      if {[string match flop_* $kind]} {
        [$inst findITerm D]   connect $low
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE]  connect $scan_en
        [$inst findITerm QN]  connect [odb::dbNet_create $block spare_${number}_${kind}_qn]
        continue
      }
      set net [expr {$kind in $spare_high_inputs ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
    foreach net [list $low $high] {
      $net setDoNotTouch 1
    }
    dict for {kind inst} $cells {
      if {![string match flop_* $kind]} {
        $inst setDoNotTouch 1
      }
    }
  }
  puts [format "spares: %d islands, %d cells, %.1f um2" [llength [spare_grid $block]] $count $area]
}
