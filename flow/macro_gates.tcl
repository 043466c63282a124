# ============================================================================
# macro_gates.tcl: macro clock gates beside their clock pins
# ============================================================================

# A macro clock pin takes 25 fF, and a gate that drove it from across a
# channel would carry the whole wire on its output, which an ICGx1 cannot
# do within the pin's 320 ps slew limit. Each gate is sized for the pin and
# moved beside it after the first global placement, just outside the
# macro's halo on the pin's side; legalization then sets it on a site, and
# it is fixed. The clock tree's per-pin buffer drives the long wire to the
# gate's clock input instead.
set macro_gate_cell  ICGx4_ASAP7_75t_R
set macro_gate_limit 5.0

# gates that drive a macro clock pin, as {gate macro pin}
proc macro_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {rclk wclk} {
      set driver [[[$inst findITerm $pin] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "macro_gates: [$inst getName]/$pin is not driven by a clock gate"
      }
      lappend gates [list [$driver getInst] $inst $pin]
    }
  }
  if {[llength $gates] == 0} {
    error "macro_gates: no macro clock pin found"
  }
  return $gates
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the placement blockage that holds a macro, which is its halo
proc macro_halo {block macro} {
  set macro_box [$macro getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$macro_box xMin] && [$box xMax] >= [$macro_box xMax]
        && [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax]} {
      return $box
    }
  }
  error "macro_gates: no placement blockage holds [$macro getName]"
}

proc macro_gates_move {block cell} {
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "macro_gates: no master $cell"
  }
  foreach entry [macro_gates $block] {
    lassign $entry gate macro pin
    $gate swapMaster $master
    lassign [box_centre [[$macro findITerm $pin] getBBox]] pin_x pin_y
    set halo [macro_halo $block $macro]
    set macro_box [$macro getBBox]
    if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
      set x [expr {[$halo xMin] - [$master getWidth]}]
    } else {
      set x [$halo xMax]
    }
    $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
}

# Fixes each gate once it is legal, and stops the flow on a gate further
# from its pin than the limit, centre to pin.
proc macro_gates_fix {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set farthest 0.0
  file mkdir $::env(FLOW_BUILD)/reports
  set report [open $::env(FLOW_BUILD)/reports/3_place_macro_gates.txt w]
  puts $report "# macro clock gate, cell, pin, distance from gate centre to pin (um)"
  foreach entry [macro_gates $block] {
    lassign $entry gate macro pin
    lassign [box_centre [[$macro findITerm $pin] getBBox]] pin_x pin_y
    lassign [box_centre [$gate getBBox]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    puts $report [format "%-36s %-18s %s/%s %5.2f" [$gate getName] [[$gate getMaster] getName] \
                    [$macro getName] $pin $distance]
    if {$distance > $limit} {
      close $report
      error [format "macro_gates: %s is %.2f um from %s/%s, limit %.1f" \
               [$gate getName] $distance [$macro getName] $pin $limit]
    }
    set farthest [expr {max($farthest, $distance)}]
    $gate setPlacementStatus FIRM
  }
  close $report
  puts [format "macro_gates: %d macro clock gates fixed, farthest %.2f um from its pin" \
          [llength [macro_gates $block]] $farthest]
}
