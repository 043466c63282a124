# ============================================================================
# route.tcl: global route, repair, antennas and detailed route
# ============================================================================

set flow_corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/repair.tcl
set ::clock_tree_built 1
flow_load $::env(FLOW_BUILD)/4_cts.odb
set_propagated_clock [all_clocks]

set block      [ord::get_db_block]
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir

# ============================================================================
# Global route
# ============================================================================
# Signals on M2 to M7 and clocks on M4 to M7 (setup.tcl); every third M7
# track is an obstruction from the floorplan. A quarter of each layer is
# held back for pin access and the detailed router's detours.

# the routers run on 8 threads, everything else on 4
set_global_routing_layer_adjustment M2-M7 0.25
set_thread_count 8
global_route -congestion_report_file $report_dir/5_route_congestion.rpt
set_thread_count 4

estimate_parasitics -global_routing
tee -quiet -variable text {report_worst_slack -max -digits 1}
puts "route: setup worst slack at global route, before repair: [lindex $text end] ps"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Repairs change cells, and the nets they touch are routed again.

set hold_margin 5

global_route -start_incremental
repair_design
flow_repair_setup $route_setup_margin
lassign [flow_repair_hold $hold_margin] hold_buffers macro_hold_buffers
detailed_placement
set_thread_count 8
global_route -end_incremental -congestion_report_file $report_dir/5_route_congestion.rpt
set_thread_count 4

# Without -allow_congestion the router stops on overflow. The gcells over
# the capacity left after the quarter held back are counted as a figure.
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
set over_adjusted 0
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {[$grid getUsage $layer $column $row] > [$grid getCapacity $layer $column $row]} {
        incr over_adjusted
      }
    }
  }
}
puts "route: $over_adjusted gcells over the adjusted capacity"
estimate_parasitics -global_routing

# Judged here: a run that is far from timing does not go on to the
# detailed route, which takes most of the stage.
set slack_floor -60.0
tee -quiet -variable text {report_worst_slack -max -digits 1}
set global_route_wns [lindex $text end]
tee -quiet -variable text {report_tns -max -digits 1}
set global_route_tns [lindex $text end]
puts "route: setup at global route after repair, worst $global_route_wns ps, total $global_route_tns ps"
if {$global_route_wns < $slack_floor} {
  error "route: setup worst slack $global_route_wns ps at global route is below $slack_floor ps; the detailed route is not started"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so the checks below are
# expected to find nothing; they stay in the flow for a LEF that has them.
# The detailed route cures what it finds on its own routes, and anything
# the check still finds afterwards stops the stage.

set antennas_global [check_antennas -report_file $report_dir/5_route_antennas_global.txt]
puts "route: $antennas_global antenna violations on global routes"
if {$antennas_global > 0} {
  repair_antennas -ratio_margin 10
}

# ============================================================================
# Detailed route
# ============================================================================

set_thread_count 8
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
puts "route: $drc_count router violations left"

set antennas_routed [check_antennas -report_file $report_dir/5_route_antennas.txt]
if {$antennas_routed > 0} {
  error "route: $antennas_routed antenna violations after the detailed route"
}

global_connect
flow_gates

write_db $::env(FLOW_BUILD)/5_route.odb

# ============================================================================
# Timing on extracted wires
# ============================================================================
# Extraction drops the router's patches, so it follows the write. These
# figures are the flow's own; sign-off extracts again.

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/5_route.spef
read_spef  $::env(FLOW_BUILD)/5_route.spef

set stage 5_route
set stage_figures [list \
  gcells_over_adjusted  $over_adjusted \
  global_route_wns_ps   $global_route_wns \
  global_route_tns_ps   $global_route_tns \
  hold_buffers          $hold_buffers \
  macro_hold_buffers    $macro_hold_buffers \
  router_violations     $drc_count \
  antenna_violations    $antennas_routed]
source [file dirname [info script]]/stage_report.tcl
