# ============================================================================
# metal.tcl: spare binding and rewiring on the routed ECO revision
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
flow_load $::env(METAL_BASE)/6_final.odb
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
source $::env(METAL_PATCH)
set started [clock seconds]

# ============================================================================
# Start state
# ============================================================================
# Every cell, fill included, is recorded with its master, place and
# orientation; the revision may change none of them.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
global_route -start_incremental

# ============================================================================
# Spares
# ============================================================================
# A spare is any cell whose name starts with spare_ and the island number,
# a tie of the island drives the island's constant nets, a gate is free
# while its output is open, and a flop while its D input is on the island's
# low net.
set spare_island [dict create]
set island_net   [dict create]
set spares       {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master -> level]} {
    set pin [expr {$level eq "LO" ? "L" : "H"}]
    dict set island_net $island [expr {$level eq "LO" ? "const0" : "const1"}] [[$inst findITerm $pin] getNet]
    continue
  }
  dict set spare_island [$inst getName] $island
  lappend spares $inst
}
if {[llength $spares] == 0} {
  error "metal: the database holds no spare cells"
}

proc spare_free {inst} {
  global spare_island island_net
  set island [dict get $spare_island [$inst getName]]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [expr {[[$inst findITerm D] getNet] eq [dict get $island_net $island const0]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set free_spares [dict create]
foreach inst $spares {
  if {[spare_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}
foreach master [lsort [dict keys $free_spares]] {
  puts "metal: [format %-22s $master] [llength [dict get $free_spares $master]] free"
}

# ============================================================================
# Patch cells and their neighbours
# ============================================================================
# Each patch cell is drawn to the pins of the base nets it reads, the
# readers of the nets it drives and the patch cells it shares a net with.
set patch_master [dict create]
set patch_pins   [dict create]
set driver_of    [dict create]
set flop_source  [dict create]
foreach entry $eco_new_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "metal: no master $master_name"
  }
  dict set patch_master $name $master_name
  dict set patch_pins $name $connections
  foreach connection $connections {
    lassign $connection pin reference
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set driver_of $reference $name
    }
  }
}
foreach entry $eco_new_flops {
  lassign $entry name master_name source
  if {![string match SDFHx1* $master_name]} {
    error "metal: new flop $name is a $master_name, not a spare flop"
  }
  dict set patch_master $name $master_name
  dict set patch_pins $name {}
  dict set flop_source $name $source
}
foreach entry $eco_flop_pins {
  lassign $entry name pin reference direction
  dict lappend patch_pins $name [list $pin $reference]
  if {$direction eq "out"} {
    dict set driver_of $reference $name
  }
}

proc base_points {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] > 16} {
    set driver [$net getFirstOutput]
    set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
  }
  set points {}
  foreach iterm $iterms {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set fixed [dict create]
set links [dict create]
foreach name [dict keys $patch_master] {
  dict set fixed $name {}
  dict set links $name {}
}
foreach name [dict keys $patch_master] {
  foreach connection [dict get $patch_pins $name] {
    lassign $connection pin reference
    if {[regexp {^base:(.*)$} $reference -> net_name]} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "metal: base net $net_name is not in the database"
      }
      dict lappend fixed $name {*}[base_points $net]
    } elseif {[dict exists $driver_of $reference] && [dict get $driver_of $reference] ne $name} {
      set other [dict get $driver_of $reference]
      dict lappend links $name $other
      dict lappend links $other $name
    }
  }
}
foreach entry $eco_reconnect {
  lassign $entry inst_name pin reference
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no cell $inst_name in the database"
  }
  if {[dict exists $driver_of $reference]} {
    dict lappend fixed [dict get $driver_of $reference] [$inst getLocation]
  }
}
foreach entry $eco_moved_cuts {
  lassign $entry net_name reference
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal: kept net $net_name is not in the database"
  }
  if {[dict exists $driver_of $reference]} {
    dict lappend fixed [dict get $driver_of $reference] {*}[base_points $net]
  }
}

# mean place of the fixed points and placed links, in rounds
proc relax {positions} {
  global fixed links
  for {set round 0} {$round < 24} {incr round} {
    foreach name [dict keys $fixed] {
      if {[dict exists $positions $name] && [lindex [dict get $positions $name] 2] eq "bound"} {
        continue
      }
      set points [dict get $fixed $name]
      foreach other [dict get $links $name] {
        if {[dict exists $positions $other]} {
          lappend points [lrange [dict get $positions $other] 0 1]
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      dict set positions $name [list [expr {round($sx / [llength $points])}] \
                                     [expr {round($sy / [llength $points])}] free]
    }
  }
  return $positions
}

# ============================================================================
# Binding
# ============================================================================
# Flops are bound first, each to the nearest free spare flop on a leaf of
# its own clock; then each gate to the nearest free spare of its master, the
# places of the cells still free being worked out again after each choice.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return "gate:[string map {\\ {}} [$inst getName]]"
    }
    if {![regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set order {}
foreach name [dict keys $patch_master] {
  if {[dict exists $flop_source $name]} {
    set order [linsert $order 0 $name]
  } else {
    lappend order $name
  }
}

set positions [dict create]
set bound     [dict create]
foreach name $order {
  set positions [relax $positions]
  if {![dict exists $positions $name]} {
    error "metal: patch cell $name has no placed neighbour"
  }
  lassign [dict get $positions $name] ax ay
  set master_name [dict get $patch_master $name]
  set candidates [expr {[dict exists $free_spares $master_name] ? [dict get $free_spares $master_name] : {}}]
  set best ""
  set best_distance 0
  foreach inst $candidates {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[dict exists $flop_source $name]
        && [clock_source [$inst findITerm CLK]] ne [dict get $flop_source $name]} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "metal: no free spare $master_name left for $name"
  }
  dict set free_spares $master_name [lsearch -all -inline -not -exact $candidates $best]
  dict set bound $name $best
  lassign [$best getLocation] x y
  dict set positions $name [list $x $y bound]
  puts "metal: $name on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its pins' centre"
}

# ============================================================================
# Rewiring
# ============================================================================
# dont_touch on a spare, its tie nets or a kept net is lifted for the edit
# and put back after it, since the database refuses to disconnect a
# dont_touch instance. New nets take the prefix metal. Touched nets are
# kept as objects, as kept nets change their names.
set touched_nets [dict create]
set net_of_new   [dict create]

proc metal_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc nearest_island {inst} {
  global spare_island island_net block
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach name [dict keys $spare_island] {
    lassign [[$block findInst $name] getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [dict get $spare_island $name]
      set best_distance $distance
    }
  }
  return $best
}

proc metal_net {reference reader} {
  global block spare_island island_net net_of_new
  if {$reference in {const0 const1}} {
    set name [$reader getName]
    set island [expr {[dict exists $spare_island $name] ? [dict get $spare_island $name] : [nearest_island $reader]}]
    return [dict get $island_net $island $reference]
  }
  if {![regexp {^(base|new):(.*)$} $reference -> kind name]} {
    error "metal: net reference $reference not understood"
  }
  if {$kind eq "base"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "metal: base net $name is not in the database"
    }
    # An input port's net is held between pin and port buffer, so a new
    # reader takes the buffer's output.
    if {[$net isDoNotTouch] && [llength [$net getBTerms]] > 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
              return [$output getNet]
            }
          }
        }
      }
      error "metal: port net $name has no port buffer to read from"
    }
    return $net
  }
  if {[dict exists $net_of_new $name]} {
    return [dict get $net_of_new $name]
  }
  set net [odb::dbNet_create $block [metal_name "metal.$name"]]
  dict set net_of_new $name $net
  return $net
}

proc metal_connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched_nets $old 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets $net 1
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# A spare flop's output already drives the next scan input of its chain,
# and that net becomes the new register's output.
foreach entry $eco_flop_pins {
  lassign $entry name pin reference direction
  if {$direction ne "out"} {
    continue
  }
  regexp {^new:(.*)$} $reference -> net_name
  set spare [dict get $bound $name]
  set net [[$spare findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [metal_name "metal.$net_name"]]
    metal_connect $spare $pin $net
  }
  dict set net_of_new $net_name $net
}

# Kept nets whose logic changed: their readers move to the new net, which
# takes the kept name once the patch is wired. The move comes first, since
# patch gates may read the kept net's old driver.
set renames {}
set moved_readers 0
foreach entry $eco_moved_cuts {
  lassign $entry name target
  set old [$block findNet $name]
  if {[llength [$old getBTerms]] > 0} {
    error "metal: kept net $name drives a port"
  }
  # a scan input stays: where the kept net is a register's output, the
  # next flop of its chain keeps reading the register
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]
        || ([[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]])} {
      continue
    }
    set reader [$iterm getInst]
    metal_connect $reader [[$iterm getMTerm] getName] [metal_net $target $reader]
    incr moved_readers
  }
  if {[string match new:* $target]} {
    lappend renames $old [metal_net $target {}] $name
  }
}
foreach entry $eco_flop_pins {
  lassign $entry name pin reference direction
  if {$direction eq "in"} {
    set spare [dict get $bound $name]
    metal_connect $spare $pin [metal_net $reference $spare]
  }
}

foreach entry $eco_new_cells {
  lassign $entry name master_name connections
  set spare [dict get $bound $name]
  foreach connection $connections {
    lassign $connection pin reference
    metal_connect $spare $pin [metal_net $reference $spare]
  }
}

foreach entry $eco_reconnect {
  lassign $entry name pin reference
  if {$name eq "port"} {
    error "metal: output port $pin changes, which the revision may not do"
  }
  set inst [$block findInst $name]
  metal_connect $inst $pin [metal_net $reference $inst]
}

foreach {old new name} $renames {
  $old rename "metal.base.[$old getName]"
  $new rename [metal_name $name]
}

# ============================================================================
# Spare buffers on long nets
# ============================================================================
# A net that a bound spare drives to sinks far apart is split: the sinks
# gather in at most two groups by place, and each group more than 20 um
# from the driver takes the free spare buffer nearest to its centre. An X1
# output reaches the slew limit at SS at about 120 um of wire.
proc iterm_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}
set buffers_used 0
set buffer_free [expr {[dict exists $free_spares BUFx2_ASAP7_75t_R] ? [dict get $free_spares BUFx2_ASAP7_75t_R] : {}}]
foreach name $order {
  set spare [dict get $bound $name]
  foreach output [$spare getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    lassign [iterm_place $output] dx dy
    set xs [lmap iterm $sinks {lindex [iterm_place $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [iterm_place $iterm] 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs $dx] - [tcl::mathfunc::min {*}$xs $dx]
                    + [tcl::mathfunc::max {*}$ys $dy] - [tcl::mathfunc::min {*}$ys $dy]) / 1000.0}]
    if {$span <= 80.0 && [llength $sinks] < 6} {
      continue
    }
    # two groups, split at the middle of the sinks' widest spread
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set values [expr {$wide_x ? $xs : $ys}]
    set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
    set groups [dict create low {} high {}]
    foreach iterm $sinks value $values {
      dict lappend groups [expr {$value < $middle ? "low" : "high"}] $iterm
    }
    foreach side {low high} {
      set members [dict get $groups $side]
      if {[llength $members] == 0} {
        continue
      }
      set cx 0.0
      set cy 0.0
      foreach iterm $members {
        lassign [iterm_place $iterm] x y
        set cx [expr {$cx + double($x) / [llength $members]}]
        set cy [expr {$cy + double($y) / [llength $members]}]
      }
      if {abs($cx - $dx) + abs($cy - $dy) <= 20000} {
        continue
      }
      set best ""
      set best_distance 0
      foreach buffer $buffer_free {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $cx) + abs($by - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $buffer
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "metal: no free spare buffer left for [$net getName]"
      }
      set buffer_free [lsearch -all -inline -not -exact $buffer_free $best]
      dict set free_spares BUFx2_ASAP7_75t_R $buffer_free
      set buffered [odb::dbNet_create $block "metal.buffer_$buffers_used"]
      metal_connect $best A $net
      metal_connect $best Y $buffered
      foreach iterm $members {
        metal_connect [$iterm getInst] [[$iterm getMTerm] getName] $buffered
      }
      dict set bound "metal.buffer_$buffers_used" $best
      lappend order "metal.buffer_$buffers_used"
      puts "metal: [$net getName] to [llength $members] sinks through [$best getName],\
        [format %.1f [expr {$best_distance / 1000.0}]] um from their centre"
      incr buffers_used
    }
  }
}
puts "metal: spare buffers on long nets: $buffers_used"

# used gates stay out of any later repair
foreach name [dict keys $bound] {
  set spare [dict get $bound $name]
  if {![dict exists $flop_source $name]} {
    $spare setDoNotTouch 1
  }
}

set map [open $::env(FLOW_BUILD)/spare_map.txt w]
puts $map "# spare cell, patch cell bound to it"
foreach name $order {
  puts $map "[[dict get $bound $name] getName] $name"
}
close $map
file copy -force $::env(METAL_BASE)/scan_chains.txt $::env(FLOW_BUILD)/scan_chains.txt

# ============================================================================
# Routing of the changed nets
# ============================================================================
# Only nets whose pins changed lose their wires; every other wire is loaded
# as it is, though the router may still move one to make way.
set rerouted {}
foreach net [dict keys $touched_nets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route \
  -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set drc_count 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set drc_file [open $report_dir/5_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
global_connect
set route_seconds [expr {[clock seconds] - $started}]

# ============================================================================
# Cells held
# ============================================================================
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    lappend changed_cells "added $name"
  } elseif {[dict get $start_cells $name] ne $now} {
    lappend changed_cells "changed $name"
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed_cells "removed $name"
  }
}
if {[llength $changed_cells] > 0} {
  error "metal: cells differ from the ECO revision: [lrange $changed_cells 0 9]"
}

# ============================================================================
# Figures
# ============================================================================
set used_by_kind [dict create]
foreach name [dict keys $bound] {
  dict incr used_by_kind [[[dict get $bound $name] getMaster] getName]
}
set channel [open $report_dir/metal_rerouted.txt w]
puts $channel [join [lsort $rerouted] "\n"]
close $channel
set figures [open $report_dir/metal_figures.txt w]
foreach master [lsort [dict keys $used_by_kind]] {
  set left [expr {[dict exists $free_spares $master] ? [llength [dict get $free_spares $master]] : 0}]
  puts $figures [format "spares_used %-22s %3d of %3d" $master [dict get $used_by_kind $master] \
    [expr {[dict get $used_by_kind $master] + $left}]]
}
foreach {key value} [list \
    spares_used       [dict size $bound] \
    readers_moved     $moved_readers \
    nets_rerouted     [llength $rerouted] \
    router_violations $drc_count \
    route_seconds     $route_seconds] {
  puts $figures [format "%-18s %d" $key $value]
}
close $figures
set channel [open $report_dir/metal_figures.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  puts "metal: $line"
}
close $channel
flow_gates
write_db $::env(FLOW_BUILD)/5_route.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_route.spef
read_spef  $::env(FLOW_BUILD)/5_route.spef
set stage 5_route
set stage_figures [list router_violations $drc_count nets_rerouted [llength $rerouted]]
source [file dirname [info script]]/stage_report.tcl
