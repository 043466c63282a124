# ============================================================================
# floorplan_bad.tcl: placed block with a turned macro and bad pins
# ============================================================================
# Writes a copy of the placed DEF that the floorplan check must refuse: one
# integer register-file macro turned from MY to R0, one front-end pin moved
# from the north edge to the east edge, and one front-end pin centred on the
# north edge, so that half of it lies beyond the die. The spare island 05 is
# moved 20 um east, off its grid point. A copy of the chain list ends the
# hclk chain on a synchronizer's first stage.

set build    $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $build/3_place.def

set block [ord::get_db_block]

# turned macro
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_irf_b0_a} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    incr turned
  }
}

# pin on the east edge
set die   [$block getDieArea]
set bterm [$block findBTerm fe0_valid]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
odb::dbBox_destroy $box
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M6] \
  [expr {[$die xMax] - 200}] [expr {$y - 12}] [$die xMax] [expr {$y + 12}]

# pin reaching beyond the north edge
set bterm [$block findBTerm fe0_thread\[0\]]
set bpin  [lindex [$bterm getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set x     [expr {([$box xMin] + [$box xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M5] \
  [expr {$x - 12}] [expr {[$die yMax] - 96}] [expr {$x + 12}] [expr {[$die yMax] + 96}]

# spare island off its grid
set moved_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_05_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 20000}] $y
    $inst setPlacementStatus FIRM
    incr moved_spares
  }
}
if {$moved_spares == 0} {
  error "floorplan_bad: no spare island 05 to move"
}

if {$turned != 1} {
  error "floorplan_bad: found $turned macros to turn"
}
file mkdir $build/bad
write_def $build/bad/3_place_bad.def

# chain list whose hclk chain ends on a synchronizer's first stage
set channel [open $build/scan_chains.txt]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set first_stage [lsearch -regexp $lines {\.stage1\\\[0\\\]}]
set last_hclk -1
set in_hclk 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^chain } $line]} {
    set in_hclk [string match "* hclk *" $line]
  } elseif {$in_hclk} {
    set last_hclk $index
  }
}
if {$first_stage < 0 || $last_hclk < 0} {
  error "floorplan_bad: no first stage ($first_stage) or hclk chain ($last_hclk) in the chain list"
}
set moved [lindex $lines $first_stage]
set lines [linsert [lreplace $lines $first_stage $first_stage] $last_hclk $moved]
set channel [open $build/bad/scan_chains_bad.txt w]
puts $channel [join $lines "\n"]
close $channel
