# ============================================================================
# sync_pairs.tcl: synchronizer stages placed side by side
# ============================================================================

# The second stage of a synchronizer drives the logic of its domain, so the
# placer pulls it toward its loads and leaves the first stage behind, up to
# 130 um away. Each first stage is moved onto its second stage after the
# first global placement, legalization sets the two side by side, and both
# are then fixed, so that no later stage pulls them apart. The crossing
# into the first stage is bounded by the constraints' max delay, which a
# longer wire still meets.
set sync_pair_limit 4.0

proc sync_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "*_sync.stage1*" $name] || ![string match "*DF*" [[$inst getMaster] getName]]} {
      continue
    }
    set partner [$block findInst [string map {_sync.stage1 _sync.stage2} $name]]
    if {$partner eq "NULL"} {
      error "sync_pairs: no second stage for $name"
    }
    lappend pairs [list $inst $partner]
  }
  if {[llength $pairs] == 0} {
    error "sync_pairs: no synchronizer found"
  }
  return $pairs
}

proc sync_pairs_join {block} {
  foreach pair [sync_pairs $block] {
    lassign $pair first second
    lassign [$second getLocation] x y
    $first setLocation $x $y
  }
}

# Fixes each pair once it is legal, and stops the flow on a pair further
# apart than the limit, centre to centre.
proc sync_pairs_fix {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pair [sync_pairs $block] {
    set centres {}
    foreach inst $pair {
      set box [$inst getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lassign $centres x0 y0 x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > $limit} {
      error [format "sync_pairs: %s and its second stage are %.2f um apart, limit %.1f" \
               [[lindex $pair 0] getName] $distance $limit]
    }
    foreach inst $pair {
      $inst setPlacementStatus FIRM
    }
    incr count
  }
  puts [format "sync_pairs: %d synchronizers fixed, stages within %.1f um" $count $limit]
}
