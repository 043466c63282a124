# ============================================================================
# place.tcl: global placement, scan stitching and design repair
# ============================================================================

source [file dirname [info script]]/setup.tcl
flow_load $::env(FLOW_BUILD)/2_scan.odb

set block [ord::get_db_block]
set place_density 0.60

# ----------------------------------------------------------------------------
# First placement, for the chains
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density

# Spare islands go on their grid before the chains are stitched, so that
# their flops join the chains; they are fixed from here on.
source [file dirname [info script]]/spares.tcl
spare_islands $block

# A grade's settings may hold each synchronizer's stages side by side. They
# are paired and fixed before the chains are stitched, so that a first
# stage's scan output goes to a near flop and its path to the second stage
# gets no repair buffer.
if {[info exists sync_pairs_side_by_side] && $sync_pairs_side_by_side} {
  source [file dirname [info script]]/sync_pairs.tcl
  sync_pairs_join $block
  detailed_placement
  sync_pairs_fix $block $sync_pair_limit
}

# A low-power revision's settings may put each macro clock gate beside its
# pin (macro_gates.tcl).
if {[info exists macro_gates_beside_pins] && $macro_gates_beside_pins} {
  source [file dirname [info script]]/macro_gates.tcl
  macro_gates_move $block $macro_gate_cell
  detailed_placement
  macro_gates_fix $block $macro_gate_limit
}
source [file dirname [info script]]/scan_stitch.tcl

# pins follow the placed logic; their edge regions, groups and the free
# east edge are kept in the database from the floorplan. A drop-in grade
# keeps the pins that its floorplan copied.
if {![info exists ::env(FLOW_PIN_DEF)] || $::env(FLOW_PIN_DEF) eq ""} {
  place_pins -hor_layers M6 -ver_layers M5 -min_distance 4 -min_distance_in_tracks
}

# ----------------------------------------------------------------------------
# Port buffers and tie cells
# ----------------------------------------------------------------------------
# Every port gets a buffer beside its pin, scan_en included, whose tree
# repair builds below. Synthesis drives most outputs from inverters, which
# sign-off does not take as port buffers.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Later repair may remap a port buffer into the logic behind it, or put an
# inverter between pin and buffer (lsu0_load_valid lost its buffer so in the
# first routed runs), so each port's net and buffer are kept as they are.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      set buffered 1
    }
  }
  if {$buffered} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# The 64 write-mask pins of a macro lie within 6 um of one edge and get one
# tie cell of their own, placed beside them; a tie for each pin would crowd
# the channels. Its net is kept whole by dont_touch, which repair respects.
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach macro $macros {
  set masks [lsearch -all -inline -not [lmap iterm [$macro getITerms] {
    expr {[string match wmask_in* [[$iterm getMTerm] getName]] ? $iterm : ""}}] {}]
  set old_net [[lindex $masks 0] getNet]
  set tie_cell [[$old_net getFirstOutput] getInst]
  set name [regsub {\.u_macro$} [$macro getName] {}]
  set tie [odb::dbInst_create $block [$tie_cell getMaster] $name.tie_wmask]
  set net [odb::dbNet_create $block $name.wmask]
  [$tie findITerm H] connect $net
  foreach iterm $masks {
    $iterm disconnect
    $iterm connect $net
  }
  $net setDoNotTouch 1
  if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $old_net
  }
}

# every other tied input gets its own tie cell
foreach tie [lsort -unique [lmap cell [get_cells -quiet -filter "ref_name =~ TIE*" *] {
    get_property $cell ref_name}]] {
  repair_tie_fanout -separation 1.0 $tie/[expr {[string match TIEHI* $tie] ? "H" : "L"}]
}

# ----------------------------------------------------------------------------
# Timing- and routability-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design
if {$place_setup_margin ne ""} {
  flow_repair_setup $place_setup_margin
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
flow_gates

write_db      $::env(FLOW_BUILD)/3_place.odb
write_def     $::env(FLOW_BUILD)/3_place.def
write_verilog $::env(FLOW_BUILD)/3_place.v

source [file dirname [info script]]/reports.tcl
