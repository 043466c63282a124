# ============================================================================
# floorplan.tcl: outline, macro rows, pins and the M7 reservation
# ============================================================================

source [file dirname [info script]]/setup.tcl
flow_read_design
flow_set_rc
flow_set_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ============================================================================
# Area
# ============================================================================
# Flops are counted at the size of their scan twins, which the scan step
# swaps in next. Utilization counts cells, taps and macros over the core.

set target_utilization 0.52
set aspect             1.3
set site_width         0.054
set row_height         0.27
set tap_distance       25.0
set macro_master_name  fakeregfile_64x64

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps: the checkerboard puts one every two tap distances in each row, and
# each macro adds end caps to the rows it cuts
set tap_master   [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area     [expr {[um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
set macro_height [um [[$db findMaster $macro_master_name] getHeight]]
set macro_width  [um [[$db findMaster $macro_master_name] getWidth]]
set macro_count  [llength [lsearch -all -exact \
  [lmap inst [$block getInsts] {[$inst getMaster] getName}] $macro_master_name]]

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
  set core_width  [expr {$core_area / $core_height}]
  set rows        [expr {round($core_height / $row_height)}]
  set taps        [expr {$rows * ($core_width / (2 * $tap_distance) + 2) \
                         + $macro_count * ceil($macro_height / $row_height)}]
  set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

puts [format "floorplan: estimate %.3f x %.3f um at %.0f %%" \
  $core_width $core_height [expr {100.0 * $target_utilization}]]

# The outline was sized so at RTL freeze and is held since, so later RTL
# changes only move the starting utilization.
set core_width  [expr {3191 * $site_width}]
set core_height [expr {491 * $row_height}]

# a margin of four rows and twenty sites keeps the pins off the rows
set margin      1.08
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2 (flops as scan twins), macros %.1f um2, taps %d (%.1f um2)" \
  $cell_area $macro_area [expr {int($taps)}] [expr {$taps * $tap_area}]]
puts [format "floorplan: core %.3f x %.3f um, aspect %.3f, utilization %.1f %%" \
  $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
flow_set_layers

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

# ============================================================================
# Macro rows
# ============================================================================
# Both copies of a bank face each other across a channel, pins inward, so
# the two read ports of one operand meet bit by bit in the channel and the
# write data crosses it straight on M4. The read data lies in the lowest
# 6 um of the LEF edge: the integer row keeps it at the bottom (R0, MY) and
# the FP row turns it to the top (MX, R180), both toward the middle band.

set halo 2.0

# Channel width from its wires. The channel mouth carries the read data of
# both copies, one set of write data and write address, both read
# addresses and the controls. Vertical tracks are M3, M5 and the two thirds
# of M7 left by the reservation; half of them are taken as usable because
# the channel rows and the pin escapes use the rest. 10 um also leaves room
# for about five hold buffers on each write input.
set macro_master [$db findMaster $macro_master_name]
foreach kind {rdata_out wdata_in raddr_in waddr_in ren_in wen_in rclk wclk} {
  set pin_count($kind) 0
}
foreach mterm [$macro_master getMTerms] {
  set kind [lindex [split [$mterm getName] {[}] 0]
  if {[info exists pin_count($kind)]} {
    incr pin_count($kind)
  }
}
set channel_wires [expr {2 * ($pin_count(rdata_out) + $pin_count(raddr_in) + $pin_count(ren_in) + $pin_count(rclk)) \
                         + $pin_count(wdata_in) + $pin_count(waddr_in) + $pin_count(wen_in) + $pin_count(wclk)}]
set vertical_tracks_per_um [expr {1.0 / 0.036 + 1.0 / 0.048 + (2.0 / 3.0) / 0.064}]
set channel_min [expr {$channel_wires / (0.5 * $vertical_tracks_per_um)}]
set channel     [expr {max(10.0, ceil($channel_min))}]
puts [format "floorplan: channel wires %d, %.1f vertical tracks/um, least channel %.1f um, channel %.1f um" \
  $channel_wires $vertical_tracks_per_um $channel_min $channel]

# four pairs in a row, halos outside each pair; the spare width goes half
# to the centre gap, where the pick unit's wires cross, and a quarter to
# each end
set pair_width [expr {2 * $macro_width + $channel}]
set pair_span  [expr {$pair_width + 2 * $halo}]
set spare      [expr {$core_width - 4 * $pair_span}]
if {$spare < 0} {
  error "floorplan: four macro pairs ([expr {4 * $pair_span}] um) do not fit the core width $core_width um"
}
set end_width  [expr {$spare / 4.0}]
set gap_width  [expr {$spare / 2.0}]
set pair_x [list \
  [expr {$core_x0 + $end_width + $halo}] \
  [expr {$core_x0 + $end_width + $pair_span + $halo}] \
  [expr {$core_x0 + $end_width + 2 * $pair_span + $gap_width + $halo}] \
  [expr {$core_x0 + $end_width + 3 * $pair_span + $gap_width + $halo}]]

# Bands from south to north: scratchpad pair on the core edge, FP row, middle
# band (pick, operand muxes, ALUs), integer row, north band (thread buffers).
# Of the height left to the two logic bands the north band takes a fifth,
# the share of the thread buffers in the cell estimate.
set spad_y     $core_y0
set frf_y      [expr {$spad_y + $macro_height + 2 * $halo}]
set free       [expr {$core_height - 3 * $macro_height - 5 * $halo}]
set north_band [expr {max(4.0, 0.2 * $free)}]
set middle     [expr {$free - $north_band}]
set irf_y      [expr {$core_y1 - $north_band - $halo - $macro_height}]
if {$middle < 10.0} {
  error "floorplan: middle band of $middle um is too thin for the pick unit"
}
puts [format "floorplan: ends %.2f um, centre gap %.2f um, middle band %.2f um, north band %.2f um" \
  $end_width $gap_width $middle $north_band]

# macros by master name; bank and copy from the instance name
set rf_macros {}
set spad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master_name} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_(irf|frf)_b([0-3])_([ab])} $name -> kind bank copy]} {
    lappend rf_macros [list $inst $kind $bank $copy]
  } elseif {[regexp {u_spad([01])} $name -> bank]} {
    lappend spad_macros [list $inst $bank]
  } else {
    error "floorplan: macro $name matches no bank"
  }
}
if {[llength $rf_macros] != 16 || [llength $spad_macros] != 2} {
  error "floorplan: expected 16 register-file and 2 scratchpad macros"
}

# In each pair copy a sits west with its pins east (mirrored), copy b east
# with its pins west.
proc place_rf_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

foreach entry $rf_macros {
  lassign $entry inst kind bank copy
  set x [lindex $pair_x $bank]
  if {$copy eq "b"} {
    set x [expr {$x + $macro_width + $channel}]
  }
  if {$kind eq "irf"} {
    set y $irf_y
    set orient [expr {$copy eq "a" ? "MY" : "R0"}]
  } else {
    set y $frf_y
    set orient [expr {$copy eq "a" ? "R180" : "MX"}]
  }
  place_rf_macro $inst $x $y $orient
}

# scratchpad pair under FP pair 2, beside the MAU, same facing
foreach entry $spad_macros {
  lassign $entry inst bank
  set x [lindex $pair_x 2]
  if {$bank == 1} {
    set x [expr {$x + $macro_width + $channel}]
  }
  place_rf_macro $inst $x $spad_y [expr {$bank == 0 ? "MY" : "R0"}]
}

# ============================================================================
# Keep-outs
# ============================================================================
# The halo around each macro is a hard placement blockage, so that the
# global placer sees it; the tap step cuts the rows by the same halo.

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([um [$box xMin]] - $halo, $core_x0)}]
  set y0 [expr {max([um [$box yMin]] - $halo, $core_y0)}]
  set x1 [expr {min([um [$box xMax]] + $halo, $core_x1)}]
  set y1 [expr {min([um [$box yMax]] + $halo, $core_y1)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ============================================================================
# Pins
# ============================================================================

# A drop-in grade takes the released block's pins from FLOW_PIN_DEF.
if {[info exists ::env(FLOW_PIN_DEF)] && $::env(FLOW_PIN_DEF) ne ""} {
  source [file dirname [info script]]/pins_copy.tcl
  copy_pins $block $::env(FLOW_PIN_DEF)
} else {
  source [file dirname [info script]]/pins.tcl
}

# ============================================================================
# M7 reservation
# ============================================================================
# The top level routes buses over the block on every third M7 track. Each
# one is a routing obstruction of the track's wire width over the whole die
# height, so the router and the power grid keep off it and the abstract
# shows it.

set m7        [[$db getTech] findLayer M7]
set m7_grid   [$block findTrackGrid $m7]
set m7_width  [um [$m7 getWidth]]
set reserved  0
set index     0
foreach x [$m7_grid getGridX] {
  if {$index % 3 == 0} {
    set xc [um $x]
    create_obstruction -layer M7 -region [list \
      [expr {$xc - $m7_width / 2.0}] 0 [expr {$xc + $m7_width / 2.0}] $die_height]
    incr reserved
  }
  incr index
}
puts "floorplan: $reserved of $index M7 tracks reserved"

# ============================================================================
# Taps
# ============================================================================

source [file dirname [info script]]/taps.tcl

# ============================================================================
# Power grid
# ============================================================================

source [file dirname [info script]]/pdn.tcl

# ============================================================================
# ECO points
# ============================================================================
# Synthesis keeps these nets under their names for the ECO (Nosing-EXU
# Specification, section 12). Their drivers are kept as well, so that
# repair neither removes nor restructures the gate behind each name; the
# loads may still be buffered. Each point must be found. The list is set
# per build by FLOW_POINTS; the 900 MHz grade keeps none.
set eco_points {}
if {$::env(FLOW_POINTS) ne ""} {
  set points_file [open $::env(FLOW_POINTS)]
  foreach line [split [read $points_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend eco_points $line
    }
  }
  close $points_file
  if {[llength $eco_points] == 0} {
    error "floorplan: $::env(FLOW_POINTS) names no ECO point"
  }
}
set eco_kept [dict create]
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  foreach point $eco_points {
    if {[regexp "^${point}(\\\[\[0-9\]+\\\])?\$" $name]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "floorplan: ECO point [$net getName] has no driver"
      }
      [$driver getInst] setDoNotTouch 1
      dict incr eco_kept $point
    }
  }
}
foreach point $eco_points {
  if {![dict exists $eco_kept $point]} {
    error "floorplan: ECO point $point names no net"
  }
}
puts "floorplan: ECO point drivers kept: [dict values $eco_kept]"

flow_gates

write_db $::env(FLOW_BUILD)/1_floorplan.odb
