# ============================================================================
# cts.tcl: clock trees, macro clock pins and timing repair
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/repair.tcl
flow_load $::env(FLOW_BUILD)/3_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Macro clock pins off the tree
# ============================================================================
# The tree builder would put the macro clock pins on a macro tree of their
# own, balanced apart from the registers. They are taken off the clock net
# here and hung on the register tree below, each pin at its own offset. A
# pin behind a clock gate is reached through the gate, whose clock input is
# taken off the clock net instead.

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin is not connected"
    }
    set sink   $iterm
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set sink [[$driver getInst] findITerm CLK]
      set net  [$sink getNet]
    }
    lappend macro_clock_pins [list $inst $pin $net $sink]
    $sink disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# ============================================================================
# Clock trees
# ============================================================================
# Clock wires are estimated on M5 (setup.tcl). The skew bound keeps the port
# registers near the mean arrival, which the port budgets count from.

set tree_skew 30
clock_tree_synthesis -max_skew $tree_skew
set_propagated_clock [all_clocks]

# The spare flops stay free for the tree builder and are held from here on,
# so that timing repair leaves every spare as the island placed it.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set ::clock_tree_built 1
estimate_parasitics -placement

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================
# Each pin gets a buffer of its own, placed at a tap of the tree (the driver
# or a load pin of a tree net) and wired from there to the pin, or to the
# clock input of the pin's gate. Targets are set at the
# slow corner: rclk level with the registers that launch the read address
# and enable, wclk 40 ps ahead of the registers that launch the write data,
# address and enable, so that the write inputs meet the 50 ps macro hold
# with few buffers. The buffer's delay is taken as a fixed part and a part
# growing with its wire; both are fitted to the measured arrivals after each
# pass, and a pin off its target moves to a better tap.

set macro_buffer_cell BUFx6f_ASAP7_75t_R
set wclk_lead         40.0
set arrival_tolerance 5.0
set tap_reach         60.0

# tree nets below a root, through buffers only
proc tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# mean slow arrival of the registers that launch into the given macro pins
proc launch_mean {pins} {
  set times {}
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if {[is_cell_pin $start] && [is_register [get_cells -of_objects $start]]} {
      lappend times [clock_arrival $start slow]
    }
  }
  if {![llength $times]} {
    error "cts: no register launches into [get_full_name [lindex $pins 0]]"
  }
  return [mean_of $times]
}

# taps of each root: {net x y pin}, one at the driver and one at each load
# of a tree net; arrivals are found when first needed
set taps [dict create]
foreach root [lsort -unique [lmap entry $macro_clock_pins {lindex $entry 2}]] {
  set list {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lassign [iterm_centre $iterm] x y
        lappend list [list $net $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  dict set taps $root $list
  puts "cts: [llength $list] taps on the tree of [$root getName]"
}

set tap_arrivals [dict create]
proc tap_arrival {pin_name} {
  global tap_arrivals
  if {![dict exists $tap_arrivals $pin_name]} {
    dict set tap_arrivals $pin_name [clock_arrival [get_pins $pin_name] slow]
  }
  return [dict get $tap_arrivals $pin_name]
}

proc distance_um {x0 y0 x1 y1} {
  global dbu
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# best tap: predicted arrival nearest the target, nearer taps on a tie,
# taps already tried for this pin left out
set buffer_fixed 30.0
set buffer_per_um 0.5
proc pick_tap {root pin_x pin_y target tried {bias 0.0}} {
  global taps tap_reach buffer_fixed buffer_per_um
  set best ""
  set best_cost 1e9
  foreach reach [list $tap_reach [expr {3 * $tap_reach}] 1e6] {
    foreach tap [dict get $taps $root] {
      lassign $tap net x y pin_name
      set distance [distance_um $x $y $pin_x $pin_y]
      if {$distance > $reach || [dict exists $tried $pin_name]} {
        continue
      }
      set predicted [expr {[tap_arrival $pin_name] + $buffer_fixed + $buffer_per_um * $distance + $bias}]
      set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "cts: no tap left for a macro clock pin at $pin_x $pin_y"
  }
  return $best
}

proc hang_on_tap {buffer tap} {
  lassign $tap net x y
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffer_master [$db findMaster $macro_buffer_cell]
set hookups {}
set current [dict create]
foreach entry $macro_clock_pins {
  lassign $entry inst pin root sink
  set macro_name [$inst getName]
  set wrapper    [regsub {\.u_macro$} $macro_name {}]
  if {$pin eq "rclk"} {
    set target [launch_mean [get_pins "$macro_name/raddr_in* $macro_name/ren_in"]]
  } else {
    set target [expr {[launch_mean [get_pins "$macro_name/wdata_in* $macro_name/waddr_in* $macro_name/wen_in"]] - $wclk_lead}]
  }
  lassign [iterm_centre $sink] pin_x pin_y

  # the gate's own output net already carries the pin's name
  set net_name $wrapper.$pin
  if {$sink ne [$inst findITerm $pin]} {
    set net_name $wrapper.${pin}_gate
    [[$inst findITerm $pin] getNet] setSigType CLOCK
  }
  set buffer [odb::dbInst_create $block $buffer_master $wrapper.${pin}_buffer]
  set net    [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $sink connect $net
  set tap [pick_tap $root $pin_x $pin_y $target {}]
  hang_on_tap $buffer $tap
  dict set current $buffer $tap
  lappend hookups [list $inst $pin $root $buffer $target $pin_x $pin_y]
}

# Each pass measures every pin, fits the buffer's fixed delay and delay per
# um to all pins, and moves the pins that missed, with what the line missed
# by at that pin so far as its own bias. A pin keeps the arrival of each tap
# it tried, and ends on the best of them.
set tried [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  detailed_placement
  estimate_parasitics -placement

  set samples {}
  foreach hookup $hookups {
    lassign $hookup inst pin root buffer target pin_x pin_y
    set tap     [dict get $current $buffer]
    set arrival [clock_arrival [get_pins [$inst getName]/$pin] slow]
    dict set tried $buffer [lindex $tap 3] [list $arrival $tap]
    lappend samples [list [distance_um [lindex $tap 1] [lindex $tap 2] $pin_x $pin_y] \
      [expr {$arrival - [tap_arrival [lindex $tap 3]]}]]
  }

  # least-squares line through the buffer delays against wire length
  set n [llength $samples]
  set sx 0.0
  set sy 0.0
  set sxx 0.0
  set sxy 0.0
  foreach sample $samples {
    lassign $sample x y
    set sx  [expr {$sx + $x}]
    set sy  [expr {$sy + $y}]
    set sxx [expr {$sxx + $x * $x}]
    set sxy [expr {$sxy + $x * $y}]
  }
  set spread [expr {$n * $sxx - $sx * $sx}]
  if {$spread > 1e-6} {
    set buffer_per_um [expr {max(0.0, ($n * $sxy - $sx * $sy) / $spread)}]
  }
  set buffer_fixed [expr {($sy - $buffer_per_um * $sx) / $n}]

  set moved 0
  foreach hookup $hookups {
    lassign $hookup inst pin root buffer target pin_x pin_y
    set arrival [lindex [dict get $tried $buffer [lindex [dict get $current $buffer] 3]] 0]
    if {abs($arrival - $target) <= $arrival_tolerance} {
      continue
    }
    set misses {}
    dict for {pin_name entry} [dict get $tried $buffer] {
      lassign $entry arrival tap
      lappend misses [expr {$arrival - [tap_arrival $pin_name] - $buffer_fixed
                            - $buffer_per_um * [distance_um [lindex $tap 1] [lindex $tap 2] $pin_x $pin_y]}]
    }
    set tap [pick_tap $root $pin_x $pin_y $target [dict get $tried $buffer] [mean_of $misses]]
    hang_on_tap $buffer $tap
    dict set current $buffer $tap
    incr moved
  }
  puts [format "cts: pass %d, buffer %.1f ps + %.2f ps/um, %d macro clock pins moved" \
    $pass $buffer_fixed $buffer_per_um $moved]
  if {$moved == 0} {
    break
  }
}

# Pins still off target go back to their best tap. Pins that share tree
# nets shift each other a little, so the arrivals are measured again after
# each return, and the best taps chosen again.
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach hookup $hookups {
    lassign $hookup inst pin root buffer target
    set best ""
    set least 1e9
    dict for {pin_name entry} [dict get $tried $buffer] {
      lassign $entry arrival tap
      if {abs($arrival - $target) < $least} {
        set least [expr {abs($arrival - $target)}]
        set best  $tap
      }
    }
    if {[lindex $best 3] ne [lindex [dict get $current $buffer] 3]} {
      hang_on_tap $buffer $best
      dict set current $buffer $best
      incr moved
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set missed 0
  foreach hookup $hookups {
    lassign $hookup inst pin root buffer target
    set tap     [dict get $current $buffer]
    set arrival [clock_arrival [get_pins [$inst getName]/$pin] slow]
    dict set tried $buffer [lindex $tap 3] [list $arrival $tap]
    if {abs($arrival - $target) > $arrival_tolerance} {
      incr missed
    }
  }
  puts "cts: return $round, $moved macro clock pins back on their best tap, $missed off target"
  if {$moved == 0} {
    break
  }
}

# later repairs keep these buffers, the gates and their nets as they are
foreach hookup $hookups {
  lassign $hookup inst pin root buffer
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  set pin_net [[$inst findITerm $pin] getNet]
  if {$pin_net ne [[$buffer findITerm Y] getNet]} {
    set_dont_touch [get_cells [[[$pin_net getFirstOutput] getInst] getName]]
    set_dont_touch [get_nets [$pin_net getName]]
  }
}

file mkdir $::env(FLOW_BUILD)/reports
set hookup_file [open $::env(FLOW_BUILD)/reports/4_cts_macro_clocks.txt w]
puts $hookup_file "# macro clock pin, slow-corner target and arrival (ps), feeding tree net"
foreach hookup $hookups {
  lassign $hookup inst pin root buffer target
  set line [format "%-32s %s target %7.1f arrival %7.1f from %s" [$inst getName] $pin $target \
    [clock_arrival [get_pins [$inst getName]/$pin] slow] [[[$buffer findITerm A] getNet] getName]]
  set pin_net [[$inst findITerm $pin] getNet]
  if {$pin_net ne [[$buffer findITerm Y] getNet]} {
    append line " through [[[$pin_net getFirstOutput] getInst] getName]"
  }
  puts $hookup_file $line
}
close $hookup_file

# ============================================================================
# Constraints after the tree
# ============================================================================
# Port budgets now count from the mean register arrival (a reference pin),
# so the constraints are read again with the tree in place.

flow_read_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
# Setup at the slow corner, hold at both. The hold margin covers the change
# from placement estimates to routed and extracted wires.

set hold_margin 5

repair_design
flow_repair_setup $cts_setup_margin

lassign [flow_repair_hold $hold_margin] hold_buffers macro_hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
flow_gates

write_db $::env(FLOW_BUILD)/4_cts.odb

set stage 4_cts
set stage_figures [list hold_buffers $hold_buffers macro_hold_buffers $macro_hold_buffers]
source [file dirname [info script]]/stage_report.tcl
