# ============================================================================
# eco.tcl: functional ECO on the routed base database
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
flow_load $::env(ECO_BASE)/6_final.odb
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set db         [ord::get_db]
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
source $::env(ECO_PATCH)

# ============================================================================
# Start state
# ============================================================================
# Every cell of the base is recorded with its place, so that the cells the
# ECO moves can be counted, and fill comes out so that new cells find room.
set start_place  [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_place  [$inst getName] [$inst getLocation]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# ============================================================================
# Patch
# ============================================================================
# New nets and cells take the prefix eco. A constant input gets a tie cell
# of its own beside its reader.
set new_insts {}
set touched_nets [dict create]
set tie_count 0

# Names from the patch are plain; the database keeps the brackets of a
# netlist's escaped names escaped, and so must every name that the ECO adds,
# or the DEF, netlist and parasitics name its cells and nets differently.
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {reference reader} {
  global block db new_insts tie_count
  if {$reference in {const0 const1}} {
    set master [expr {$reference eq "const0" ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    set pin    [expr {$reference eq "const0" ? "L" : "H"}]
    set tie [odb::dbInst_create $block [$db findMaster $master] "eco.tie_[incr tie_count]"]
    lappend new_insts $tie
    set net [odb::dbNet_create $block "eco.tie_net_$tie_count"]
    [$tie findITerm $pin] connect $net
    return $net
  }
  if {![regexp {^(base|new):(.*)$} $reference -> kind name]} {
    error "eco: net reference $reference not understood"
  }
  if {$kind eq "base"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: base net $name is not in the database"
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
      error "eco: port net $name has no port buffer to read from"
    }
    return $net
  }
  # A net that synthesis named from the RTL keeps its name where the base
  # has no net of that name, so that a later fix finds it; generated names
  # take the prefix eco.
  global plain_nets
  if {[dict exists $plain_nets $name]} {
    return [dict get $plain_nets $name]
  }
  set net [$block findNet [eco_name "eco.$name"]]
  if {$net ne "NULL"} {
    return $net
  }
  if {![regexp {(^|\.)_(port)?[0-9]+_$} $name] && [$block findNet [eco_name $name]] eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name $name]]
    dict set plain_nets $name $net
    return $net
  }
  return [odb::dbNet_create $block [eco_name "eco.$name"]]
}
set plain_nets [dict create]

proc eco_connect {inst pin net} {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# kept nets whose logic changed: their readers move to the new net
set moved_readers 0
set renames {}
foreach entry $eco_moved_cuts {
  lassign $entry name target
  set old [$block findNet $name]
  if {$old eq "NULL"} {
    error "eco: kept net $name is not in the database"
  }
  set new [eco_net $target {}]
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $new
    incr moved_readers
  }
  foreach bterm [$old getBTerms] {
    error "eco: kept net $name drives a port"
  }
  if {[string match new:* $target]} {
    lappend renames $old $new $name
  }
}

# new gates
foreach entry $eco_new_cells {
  lassign $entry name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_name $name]]
  lappend new_insts $inst
  foreach connection $connections {
    lassign $connection pin reference
    eco_connect $inst $pin [eco_net $reference $inst]
  }
}

# inputs of registers, macros and ports that take new logic
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  if {$name eq "port"} {
    error "eco: output port $pin changes, which the ECO may not do"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the database"
  }
  eco_connect $inst $pin [eco_net $reference $inst]
}

# New flops are scan flops from the start, with their data pins as the
# patch gives them; clock, scan enable and scan input follow placement.
set new_flops {}
set flop_clock [dict create]
foreach entry $eco_new_flops {
  lassign $entry name master_name clock_source
  dict set flop_clock $name $clock_source
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    error "eco: new flop $name is a $master_name, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [eco_name $name]]
  lappend new_insts $inst
  lappend new_flops $inst
}
foreach entry $eco_flop_pins {
  lassign $entry name pin reference direction
  eco_connect [$block findInst $name] $pin [eco_net $reference {}]
}

# The name of a kept net goes with its function: the new net takes it, and
# the base net, which now feeds only the patch, is renamed.
foreach {old new name} $renames {
  $old rename "eco.base.[$old getName]"
  $new rename [eco_name $name]
}

# ============================================================================
# Placement
# ============================================================================
# Each new cell starts at the mean place of the cells on its nets, nets of
# more than 16 pins counted by their driver alone, and is then legalized
# with every other cell locked.
proc eco_anchor {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    if {[llength $others] > 16} {
      set driver [$net getFirstOutput]
      set others [expr {$driver eq "NULL" || $driver eq $iterm ? {} : [list $driver]}]
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {[$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# rounds until every new gate has a place, and two more, so that gates
# between new gates start near both sides
set rounds_left 2
for {set round 0} {$round < 16 && $rounds_left > 0} {incr round} {
  set unplaced 0
  foreach inst $new_insts {
    set anchor [eco_anchor $inst]
    if {$anchor ne ""} {
      $inst setLocation {*}$anchor
      $inst setPlacementStatus PLACED
    } else {
      incr unplaced
    }
  }
  if {$unplaced == 0} {
    incr rounds_left -1
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock and scan of the new flops
# ============================================================================
# A new flop joins the clock leaf of the nearest flop that the same port or
# clock gate clocks, and enters the scan chain just before that flop, so
# each chain grows by the flops put into it and keeps its order elsewhere.
proc eco_clock_source {iterm} {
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

set chain_file $::env(ECO_BASE)/scan_chains.txt
set channel [open $chain_file]
set chain_text [read $channel]
close $channel
set inserted [dict create]
foreach flop $new_flops {
  lassign [$flop getLocation] fx fy
  set source [dict get $flop_clock [string map {\\ {}} [$flop getName]]]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    # a flop that another new flop already precedes is passed by, so that
    # each new flop has a neighbour of its own in the chain list; spare
    # flops stay as the base left them
    if {$inst eq $flop || [lsearch -exact $new_flops $inst] >= 0
        || ![string match SDFH* [[$inst getMaster] getName]]
        || [string match spare_* [$inst getName]]
        || [dict exists $inserted [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[eco_clock_source [$inst findITerm CLK]] ne $source} {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no flop clocked from $source for [$flop getName]"
  }
  set clock_net [[$best findITerm CLK] getNet]
  eco_connect $flop CLK $clock_net
  eco_connect $flop SE [[$best findITerm SE] getNet]
  set scan_net [[$best findITerm SI] getNet]
  eco_connect $flop SI $scan_net
  eco_connect $best SI [[$flop findITerm QN] getNet]
  puts "eco: [$flop getName] on [$clock_net getName] ([llength [$clock_net getITerms]] pins), scan before [$best getName]"
  dict set inserted [string map {\\ {}} [$best getName]] [string map {\\ {}} [$flop getName]]
}

# the chain list of the ECO: each new flop before its neighbour, lengths
# counted again
set chains_out [open $::env(FLOW_BUILD)/scan_chains.txt w]
set lines {}
set placed 0
foreach line [split [string trimright $chain_text "\n"] "\n"] {
  set name [string trim $line]
  set plain [regsub -all {\\} $name {}]
  if {[string match "  *" $line] && [dict exists $inserted $plain]} {
    lappend lines "  [regsub -all {([][])} [dict get $inserted $plain] {\\\1}]"
    incr placed
  }
  lappend lines $line
}
if {$placed != [llength $new_flops]} {
  error "eco: $placed of [llength $new_flops] new flops found their place in $chain_file"
}
set chain_index -1
set output {}
set header_at {}
foreach line $lines {
  if {[regexp {^chain } $line]} {
    lappend header_at [llength $output]
  }
  lappend output $line
}
for {set index 0} {$index < [llength $header_at]} {incr index} {
  set at [lindex $header_at $index]
  set end [expr {$index + 1 < [llength $header_at] ? [lindex $header_at [expr {$index + 1}]] : [llength $output]}]
  set length [expr {$end - $at - 1}]
  set fields [lindex $output $at]
  lset output $at [join [lreplace [split $fields " "] 3 3 $length] " "]
}
puts $chains_out [join $output "\n"]
close $chains_out

# ============================================================================
# Timing of the patch before routing
# ============================================================================
# Repair may size and buffer the new logic alone: every cell of the base is
# held as it is, and the buffers that repair adds are placed with the base
# locked.
estimate_parasitics -placement
tee -quiet -variable text {report_worst_slack -max -digits 1}
set placed_wns [lindex $text end]

# The rerouted nets of the patch come out longer than the placement's
# estimate: on the base with spare cells the worst path through the patch
# lost 7.5 ps from repair to route (-3.8 to -11.3 ps). Both rounds of repair
# therefore aim at a margin.
set eco_setup_margin 25
puts "eco: setup worst slack after placement: $placed_wns ps"
report_checks -path_delay max -through [get_nets eco.*] -format full_clock_expanded -digits 1 \
  > $report_dir/eco_placed_paths.rpt

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_place [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}

# A second round may also size base cells, with no buffer added to or taken
# from a base net, but only cells on failing paths through the patch;
# legalization then moves the cells that grew and their neighbours, and each
# one counts against the 1% of the specification.
estimate_parasitics -placement
set on_patch [dict create]
foreach path [find_timing_paths -path_delay max -through [get_nets eco.*] -slack_max $eco_setup_margin \
                -group_path_count 2000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin_name [string map {\\ {}} [get_full_name [get_property $point pin]]]
    set slash [string last / $pin_name]
    if {$slash > 0} {
      dict set on_patch [string range $pin_name 0 [expr {$slash - 1}]] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_place $name] && ![dict exists $on_patch [string map {\\ {}} $name]]
      && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco: [dict size $on_patch] cells on failing paths through the patch may be sized"
repair_timing -setup -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -setup_margin $eco_setup_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
set locked {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[dict exists $start_place $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
tee -quiet -variable text {report_worst_slack -max -digits 1}
set repaired_wns [lindex $text end]
puts "eco: setup worst slack after repair of the new logic: $repaired_wns ps"
report_checks -path_delay max -through [get_nets eco.*] -format full_clock_expanded -digits 1 \
  > $report_dir/eco_repaired_paths.rpt

# ============================================================================
# Routing of the touched nets
# ============================================================================
# new cells, and base cells that were moved or resized, have their nets
# routed again
set new_insts {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name]} {
    lappend new_insts $inst
    lappend changed_insts $inst
  } elseif {[$inst getLocation] ne [dict get $start_place $name]
            || [[$inst getMaster] getName] ne [dict get $start_master $name]} {
    lappend changed_insts $inst
  }
}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set_thread_count 8
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
detailed_route \
  -output_drc $report_dir/5_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set_thread_count 4
set drc_count 0
if {[file exists $report_dir/5_route_drc.rpt]} {
  set drc_file [open $report_dir/5_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $drc_file]]
  close $drc_file
}
global_connect

# ============================================================================
# Post-route round
# ============================================================================
# With the routed wires extracted, the cells of each failing path through
# the patch move to the next faster threshold voltage. The flavours share
# one layout, so nothing moves and no wire is routed again. On the base
# with spare cells one path through the new operand-A select came out
# 21 ps worse than its placed estimate.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_route.spef
read_spef  $::env(FLOW_BUILD)/5_route.spef
tee -quiet -variable text {report_worst_slack -max -digits 1}
set routed_wns [lindex $text end]
puts "eco: setup worst slack after routing: $routed_wns ps"
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay max -through [get_nets eco.*] -slack_max 0 \
               -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin instance] eq ""} {
        continue
      }
      set inst [$block findInst [eco_name [get_full_name [get_property $pin instance]]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(SDF|ICG|DFF|TIE)} $master_name]} {
        continue
      }
      set vt [string range $master_name [string last _ASAP7_75t_ $master_name] end]
      set next [lindex $faster [expr {[lsearch -exact $faster $vt] + 1}]]
      if {$next eq "" || $next eq $vt} {
        continue
      }
      set master [$db findMaster [string map [list $vt $next] $master_name]]
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        dict set swapped [$inst getName] 1
        incr count
      }
    }
  }
  tee -quiet -variable text {report_worst_slack -max -digits 1}
  puts "eco: post-route round $round: $count cells to a faster Vt, setup worst slack [lindex $text end] ps"
  if {$count == 0} {
    break
  }
}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_master $name] && [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set vt_swaps [dict size $swapped]

# ============================================================================
# Figures
# ============================================================================
set moved 0
set removed 0
foreach name [dict keys $start_place] {
  if {[string match FILLER* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [dict get $start_place $name]} {
    incr moved
  }
}
set figures [open $report_dir/eco_figures.txt w]
foreach {key value} [list \
    cells_added      [llength $new_insts] \
    new_flops        [llength $new_flops] \
    readers_moved    $moved_readers \
    cells_moved      $moved \
    cells_resized    $resized \
    vt_swaps         $vt_swaps \
    cells_removed    $removed \
    nets_rerouted    $rerouted \
    router_violations $drc_count] {
  puts $figures [format "%-18s %d" $key $value]
  puts "eco: $key $value"
}
close $figures
flow_gates
write_db $::env(FLOW_BUILD)/5_route.odb

set stage 5_route
set stage_figures [list router_violations $drc_count cells_moved $moved \
  placed_wns_ps $placed_wns repaired_wns_ps $repaired_wns routed_wns_ps $routed_wns vt_swaps $vt_swaps]
source [file dirname [info script]]/stage_report.tcl
