# ============================================================================
# synth.tcl: gatesyn synthesis of the execution cluster
# ============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES...
# The libraries, LEF files and thread count come from tools.mk through
# SYNTH_LIBS, SYNTH_LEFS and SYNTH_THREADS.

lassign $argv top out_dir sdc
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# weak drives that the platform bars for routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Only DFFHQN flops have a scan twin (SDFH) for the swap after the floorplan.
# DFFHQx4 and the falling-edge, set-reset and latch cells have none.
set_dont_use {DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}

# Scan flops come with the swap, and clock gates only where the RTL places them.
set_dont_use {SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep the names and values of the RTL, so that register-by-register
# equivalence and the sign-off comparison with the RTL pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules stay apart for reports and for placement by module, while logic
# is optimized across their borders. The netlist is written flat, with each
# cell named by the path of its module. The pick keeps its borders: logic
# moved across them took the names of its kept nets with it. A build
# without ECO points (SYNTH_POINTS empty) keeps neither.
set eco_points {}
if {$::env(SYNTH_POINTS) ne ""} {
  set points_file [open $::env(SYNTH_POINTS)]
  foreach line [split [read $points_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend eco_points $line
    }
  }
  close $points_file
  if {[llength $eco_points] == 0} {
    error "ECO points: $::env(SYNTH_POINTS) names none"
  }
}
set_keep_hierarchy -all -across
if {[llength $eco_points]} {
  set_keep_hierarchy exu_pick
}

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# ECO points
# ----------------------------------------------------------------------------
# The outputs of the pick's last select and the macro side of the
# base-address operand keep their names, so that the ECO finds them in the
# routed database and changes only the logic behind them (Nosing-EXU
# Specification, section 12). The pick's candidate and issue stand twice,
# as pick_thread and issue_valid for the R stage and as pick_cand and
# pick_issue for the pick's own readers, and each pair gets gates of its
# own. The completion slots that the pick's issue claims (issue_slot) are
# kept too. Each point must match here and stand in the written netlist.
set eco_nets {}
foreach name $eco_points {
  set nets [get_nets -quiet -hierarchical [list $name $name\[* *.$name *.$name\[*]]
  if {[llength $nets] == 0} {
    error "ECO point $name matches no net"
  }
  lappend eco_nets {*}$nets
}
if {[llength $eco_nets]} {
  set_dont_touch $eco_nets
}
puts "ECO points: [llength $eco_nets] nets kept"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v

set netlist_file [open $out_dir/$top.v]
set netlist_text [read $netlist_file]
close $netlist_file
foreach name $eco_points {
  if {![regexp "wire \\\\(\[^ \]*\\.)?$name\[\\\[ \]" $netlist_text]} {
    error "ECO point $name is not a named net of the netlist"
  }
}
write_register_record -flat $out_dir/registers.tsv

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------
set counts [dict create logic 0 flops 0 macros 0 gates 0 buffers 0 ties 0 slvt 0 lvt 0 rvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [expr {$area + [get_property $cell area]}]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[string match DFF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts gates
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
    continue
  } else {
    if {[string match BUF* $master]} { dict incr counts buffers }
    dict incr counts logic
  }
  switch -glob -- $master {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    default { dict incr counts rvt }
  }
}
set cells [expr {[dict get $counts logic] + [dict get $counts flops] + [dict get $counts gates]}]
set mix [open $out_dir/mix.txt w]
puts $mix [format "%-16s %8d" cells $cells]
foreach key {logic flops gates buffers macros ties rvt lvt slvt} {
  puts $mix [format "%-16s %8d" $key [dict get $counts $key]]
}
puts $mix [format "%-16s %8.1f" slvt_pct [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0}]]
puts $mix [format "%-16s %8.1f" area_um2 $area]
close $mix
