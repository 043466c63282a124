# ============================================================================
# check_floorplan.tcl: placed block against floorplan and scan targets
# ============================================================================
# Reads the placed DEF, the scan chain file and the flow's settings, prints
# one PASS or FAIL line per target and exits 1 on any failure or on anything
# it cannot read.

set build    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set def_file [expr {[info exists ::env(FLOW_CHECK_DEF)] ? $::env(FLOW_CHECK_DEF) : "$build/3_place.def"}]
set chains   [expr {[info exists ::env(FLOW_CHECK_CHAINS)] ? $::env(FLOW_CHECK_CHAINS) : "$build/scan_chains.txt"}]
set settings [file join [file dirname [info script]] .. flow setup.tcl]

# Targets. Utilization is set to 52% at the floorplan from the netlist with
# its scan flops and taps; placement adds input buffers, tie cells and
# repair buffers, which have taken 1.5 to 1.7 points. The band allows that growth
# and the rounding of the core to rows and sites, and no more. The outline is
# frozen since RTL freeze, so the netlist that keeps the ECO points starts at
# 52.4% on it, and the upper edge allows for those 0.4 points.
set utilization_target 52.0
set utilization_low    51.0
set utilization_high   54.5

# The 900 MHz grade (FLOW_GRADE=fast) has a top of its own. Its netlist
# carries the metal-only revision's logic (about 32 um2, 0.14 points) and
# its placement repairs setup with a 30 ps margin, which upsizes and
# buffers the paths of the shorter period (up to 0.5 points more). The
# 850 MHz band stays as it is.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "fast"} {
  set utilization_high 55.2
}

# The spare islands and their ties are counted in the utilization, and the
# top of the band rises by their area (about 0.25% of the core), because
# they are added on the frozen outline after the band was set.
set spare_kinds {
  inv    INVx2_ASAP7_75t_R  2
  buf    BUFx2_ASAP7_75t_R  1
  nand2  NAND2x1_ASAP7_75t_R 1
  nor2   NOR2x1_ASAP7_75t_R 1
  aoi22  AOI22x1_ASAP7_75t_R 1
  oai22  OAI22x1_ASAP7_75t_R 1
  xor2   XOR2x1_ASAP7_75t_R 1
  hold   HB1xp67_ASAP7_75t_R 1
  flop   SDFHx1_ASAP7_75t_R 2
  tielo  TIELOx1_ASAP7_75t_R 1
  tiehi  TIEHIx1_ASAP7_75t_R 1
}
set spare_islands_min  25
set spare_hclk_flops   4
set spare_grid_reach   4.0
set aspect_target      1.3
set aspect_tolerance   0.02
set halo               2.0
set slvt_limit         32.0
set top_routing_layer  M7

set failures 0
proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc run_checks {} {
  global def_file chains settings halo failures
  global utilization_target utilization_low utilization_high aspect_target aspect_tolerance
  global slvt_limit top_routing_layer
  global spare_kinds spare_islands_min spare_hclk_flops spare_grid_reach

  foreach file [list $def_file $chains $settings] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_def $def_file

  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]

  # --------------------------------------------------------------------------
  # Outline and utilization
  # --------------------------------------------------------------------------
  set core_aspect [expr {[$core dx] / double([$core dy])}]
  set die_aspect  [expr {[$die dx] / double([$die dy])}]
  verdict [expr {abs($core_aspect - $aspect_target) <= $aspect_tolerance * $aspect_target
                 && abs($die_aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    aspect [format "core %.3f, die %.3f, target %.2f" $core_aspect $die_aspect $aspect_target]

  set used 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set spare_share [expr {100.0 * $spare_area / ([$core dx] * double([$core dy]))}]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set top [expr {$utilization_high + $spare_share}]
  verdict [expr {$utilization >= $utilization_low && $utilization <= $top}] utilization \
    [format "%.2f %% (cells, taps, spares and macros over the core), band %.1f to %.2f (%.1f and %.2f of spares)" \
      $utilization $utilization_low $top $utilization_high $spare_share]

  set slvt_share [expr {100.0 * $slvt / $cells}]
  verdict [expr {$slvt_share <= $slvt_limit}] slvt_share \
    [format "%.2f %% of %d cells, limit %.0f %%" $slvt_share $cells $slvt_limit]

  # --------------------------------------------------------------------------
  # Macros: rows, orientation, keep-outs
  # --------------------------------------------------------------------------
  set expected_orient [dict create irf,a MY irf,b R0 frf,a R180 frf,b MX spad,0 MY spad,1 R0]
  set row_y [dict create]
  set macros {}
  set wrong {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {u_(irf|frf)_b[0-3]_([ab])} $name -> kind copy]} {
      set key $kind,$copy
    } elseif {[regexp {u_spad([01])} $name -> bank]} {
      set kind spad
      set key spad,$bank
    } else {
      lappend wrong "$name (no bank)"
      continue
    }
    if {[$inst getOrient] ne [dict get $expected_orient $key]} {
      lappend wrong "$name [$inst getOrient]"
    }
    dict lappend row_y $kind [[$inst getBBox] yMin]
  }
  verdict [expr {[llength $macros] == 18 && [llength $wrong] == 0}] macro_orientation \
    [expr {[llength $wrong] ? "wrong: [join $wrong {, }]" : "[llength $macros] macros, IRF MY/R0, FRF R180/MX, scratchpad MY/R0"}]

  set rows_ok 1
  dict for {kind ys} $row_y {
    if {[llength [lsort -unique $ys]] != 1} {
      set rows_ok 0
    }
  }
  if {$rows_ok} {
    set rows_ok [expr {[lindex [dict get $row_y spad] 0] < [lindex [dict get $row_y frf] 0]
                       && [lindex [dict get $row_y frf] 0] < [lindex [dict get $row_y irf] 0]}]
  }
  verdict $rows_ok macro_rows "integer row north, FP row below it, scratchpad pair in the south band"

  # on the manufacturing grid, fixed, and with the M4 pins on M4 tracks
  set grid [$tech getManufacturingGrid]
  set m4_tracks [dict create]
  foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    dict set m4_tracks $y 1
  }
  set off_grid {}
  foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || (![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM")} {
      lappend off_grid "[$inst getName] off grid or movable"
    }
    set pin_box [[$inst findITerm {rdata_out[0]}] getBBox]
    if {![dict exists $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
      lappend off_grid "[$inst getName] pins off the M4 tracks"
    }
  }
  verdict [expr {[llength $off_grid] == 0}] macro_grid \
    [expr {[llength $off_grid] ? [join $off_grid {, }] : "all fixed on the manufacturing grid, pins on M4 tracks"}]

  # each macro's halo is a hard placement blockage, no row enters it and no
  # cell sits in it
  set halo_dbu [expr {round($halo * $dbu)}]
  set missing {}
  foreach inst $macros {
    set box [$inst getBBox]
    set hx0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
    set hy0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
    set hx1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
    set hy1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set bbox [$blockage getBBox]
      if {![$blockage isSoft] && [$bbox xMin] <= $hx0 && [$bbox yMin] <= $hy0
          && [$bbox xMax] >= $hx1 && [$bbox yMax] >= $hy1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing "[$inst getName] blockage"
    }
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < $hx1 && [$rbox xMax] > $hx0 && [$rbox yMin] < $hy1 && [$rbox yMax] > $hy0} {
        lappend missing "[$inst getName] row [$row getName]"
        break
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cbox [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cbox xMin] < [$box xMax] + $halo_dbu && [$cbox xMax] > [$box xMin] - $halo_dbu
          && [$cbox yMin] < [$box yMax] + $halo_dbu && [$cbox yMax] > [$box yMin] - $halo_dbu} {
        lappend missing "[$inst getName] in the halo of [$macro getName]"
      }
    }
    if {[llength $missing] > 20} {
      break
    }
  }
  verdict [expr {[llength $missing] == 0}] macro_halos \
    [expr {[llength $missing] ? [join [lrange $missing 0 9] {, }] : "2 um halos blocked, cut from the rows and free of cells"}]

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------
  set edges [dict create]
  set wrong {}
  set beyond {}
  set x_mid [expr {([$die xMin] + [$die xMax]) / 2}]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend wrong "$name has [llength $pins] pins"
      continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend beyond "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[$box xMax] >= [$die xMax]} {
      set edge east
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
    } else {
      set edge inside
    }
    switch -regexp -- $name {
      {^(fe[01]_|redirect[01]_|complete[01]_|core_clk$)} { set want north }
      {^lsu[01]_}                                       { set want south }
      {^(h|status_|core_rst_n$|scan_)}                  { set want west }
      default                                           { set want unknown }
    }
    set want_layer [expr {$want eq "west" ? "M6" : "M5"}]
    if {$edge ne $want || $layer ne $want_layer} {
      lappend wrong "$name on $edge $layer"
    }
    if {[regexp {^lsu[01]_load_} $name]} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($centre - $x_mid) > [$die dx] / 4} {
        lappend wrong "$name [expr {($centre - $x_mid) / double($dbu)}] um from the centre"
      }
    }
    dict incr edges $edge
  }
  verdict [expr {[llength $wrong] == 0}] pin_sides \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : "by edge: $edges, none east, load returns at the south centre"}]

  # a pin shape beyond the die would overlap the block that abuts this edge
  verdict [expr {[llength $beyond] == 0}] pin_inside \
    [expr {[llength $beyond] ? "beyond the die (dbu): [join [lrange $beyond 0 4] {, }]" : "every pin shape inside the die"}]

  # --------------------------------------------------------------------------
  # Routing layers and the M7 reservation
  # --------------------------------------------------------------------------
  set layers_ok 0
  set text [read [set channel [open $settings]]]
  close $channel
  if {[regexp {set_routing_layers\s+-signal\s+(M\d)-(M\d)\s+-clock\s+(M\d)-(M\d)} $text -> s0 s1 c0 c1]} {
    set layers_ok [expr {$s1 eq $top_routing_layer && $c1 eq $top_routing_layer
                         && [string range $s0 1 end] >= 1 && [string range $c0 1 end] >= 1}]
    set detail "signal $s0-$s1, clock $c0-$c1"
  } else {
    set detail "no set_routing_layers line in the flow settings"
  }
  verdict $layers_ok routing_layers $detail

  set m7       [$tech findLayer M7]
  set m7_width [$m7 getWidth]
  set blocked  [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] - [$box xMin]}]
    }
  }
  set tracks [[$block findTrackGrid $m7] getGridX]
  set open_reserved 0
  set extra 0
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    set is_blocked [expr {[dict exists $blocked $x] && [dict get $blocked $x] >= $m7_width}]
    if {$index % 3 == 0 && !$is_blocked} {
      incr open_reserved
    }
    if {$index % 3 != 0 && [dict exists $blocked $x]} {
      incr extra
    }
  }

  # no supply shape may sit on a reserved track either
  set on_reserved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} {
          continue
        }
        for {set index 0} {$index < [llength $tracks]} {incr index 3} {
          set x [lindex $tracks $index]
          if {[$box xMin] < $x + $m7_width && [$box xMax] > $x - $m7_width} {
            incr on_reserved
            break
          }
        }
      }
    }
  }
  verdict [expr {$open_reserved == 0 && $extra == 0 && $on_reserved == 0}] m7_reservation \
    "[llength $tracks] M7 tracks, [dict size $blocked] blocked over the die height, $open_reserved of every third left open, $extra others blocked, $on_reserved supply shapes on reserved tracks"

  # --------------------------------------------------------------------------
  # Spare islands
  # --------------------------------------------------------------------------
  # Each island of the layout's grid (flow/spares.tcl) holds its full set of
  # cells, fixed and within reach of its grid point, with its flops on the
  # island's clock and every gate input and flop data pin on the island's
  # own ties.
  source [file join [file dirname [info script]] .. flow spares.tcl]
  set grid [spare_grid $block]
  set problems {}
  set hclk_flops 0
  set spare_count 0
  foreach island $grid {
    lassign $island number clock x y
    foreach {kind master count} $spare_kinds {
      set found 0
      foreach index {0 1 {}} {
        set name [expr {$index eq "" ? "spare_${number}_$kind" : "spare_${number}_${kind}_$index"}]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        incr found
        incr spare_count
        if {[[$inst getMaster] getName] ne $master} {
          lappend problems "$name is a [[$inst getMaster] getName]"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          lappend problems "$name is not fixed"
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {abs($cx - $x) > $spare_grid_reach || abs($cy - $y) > $spare_grid_reach} {
          lappend problems [format "%s lies at (%.1f, %.1f), off its grid point (%.1f, %.1f)" $name $cx $cy $x $y]
        }
        if {$kind eq "flop"} {
          if {[clock_source [$inst findITerm CLK]] ne $clock} {
            lappend problems "$name is not on $clock"
          } elseif {$clock eq "hclk"} {
            incr hclk_flops
          }
          set data [[$inst findITerm D] getNet]
          if {$data eq "NULL" || [$data getName] ne "spare_${number}_lo"} {
            lappend problems "$name has its data off the island's low tie"
          }
        } elseif {![string match tie* $kind]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
                || ![string match "spare_${number}_??" [[$iterm getNet] getName]])} {
              lappend problems "$name/[[$iterm getMTerm] getName] is not on the island's ties"
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
              lappend problems "$name/[[$iterm getMTerm] getName] drives a net"
            }
          }
        }
      }
      if {$found != $count} {
        lappend problems "island $number has $found of $count $kind"
      }
    }
  }
  set named 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr named
    }
  }
  if {$named != $spare_count} {
    lappend problems "[expr {$named - $spare_count}] spare cells belong to no island"
  }
  if {[llength $grid] < $spare_islands_min} {
    lappend problems "[llength $grid] islands, fewer than $spare_islands_min"
  }
  if {$hclk_flops < $spare_hclk_flops} {
    lappend problems "$hclk_flops hclk spare flops, fewer than $spare_hclk_flops"
  }
  verdict [expr {[llength $problems] == 0}] spare_islands \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : [format "%d islands, %d cells (%.1f um2), %d hclk flops, each on its grid point" [llength $grid] $spare_count [expr {$spare_area / $dbu / $dbu}] $hclk_flops]}]

  # --------------------------------------------------------------------------
  # Scan chains
  # --------------------------------------------------------------------------
  set chain_flops [dict create]
  set chain_order {}
  set channel [open $chains]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index clock length]} {
      lappend chain_order $index
      dict set chain_flops $index clock $clock
      dict set chain_flops $index length $length
      dict set chain_flops $index flops {}
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      dict with chain_flops $index {
        lappend flops $name
      }
    }
  }
  close $channel

  set scan_ports 0
  while {[$block findBTerm "scan_in\[$scan_ports\]"] ne "NULL"} {
    incr scan_ports
  }
  set problems {}
  set seen [dict create]
  set lengths [dict create]
  foreach index $chain_order {
    set clock [dict get $chain_flops $index clock]
    set flops [dict get $chain_flops $index flops]
    if {[llength $flops] != [dict get $chain_flops $index length]} {
      lappend problems "chain $index lists [llength $flops] flops"
    }
    dict lappend lengths $clock [llength $flops]

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach name $flops {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend problems "chain $index: no $name"
        break
      }
      dict set seen $name 1
      if {![driven_from [[$inst findITerm SI] getNet] $previous]} {
        lappend problems "chain $index broken at $name"
        break
      }
      if {[clock_source [$inst findITerm CLK]] ne $clock} {
        lappend problems "chain $index: $name is not on $clock"
      }
      set previous [[$inst findITerm QN] getNet]
    }
    # the chain file keeps the brackets of escaped names escaped
    if {[regexp {\.stage1(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [lindex $flops end]]]} {
      lappend problems "chain $index ends on a synchronizer first stage"
    }
    if {[string match spare_* [lindex $flops end]]} {
      lappend problems "chain $index ends on a spare flop"
    }
    if {![driven_from [[$block findBTerm "scan_out\[$index\]"] getNet] $previous]} {
      lappend problems "chain $index does not reach scan_out\[$index\]"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      lappend problems "[$inst getName] in no chain"
      if {[llength $problems] > 20} {
        break
      }
    }
  }
  set balance {}
  dict for {clock list} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
    if {$spread > 1} {
      lappend problems "chains of $clock differ by $spread flops"
    }
    lappend balance "$clock [llength $list] x [tcl::mathfunc::min {*}$list]-[tcl::mathfunc::max {*}$list]"
  }
  if {[llength $chain_order] != $scan_ports} {
    lappend problems "[llength $chain_order] chains for $scan_ports scan ports"
  }
  verdict [expr {[llength $problems] == 0}] scan_chains \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "[llength $chain_order] chains, [join $balance {, }], one clock each, stitched as listed"}]
}

# true when net carries source's value, directly or through buffers, delay
# cells and pairs of inverters that repair may have put between them
proc driven_from {net source} {
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {$net eq $source && !$inverted} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  set edge ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]$edge
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    switch -regexp -- [[[$driver getInst] getMaster] getName] {
      {^ICG}            { set input CLK }
      {^(BUF|HB)}       { set input A }
      {^(INV|CKINV)}    {
        set input A
        set edge [expr {$edge eq "" ? ":falling" : ""}]
      }
      default           { break }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return none
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
