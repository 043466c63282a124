# ============================================================================
# eco_paths.tcl: load-return port paths and pick paths of a routed layout
# ============================================================================

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
flow_load $::env(PATHS_DB)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set block [ord::get_db_block]
set out   [open $::env(PATHS_OUT) w]

# ----------------------------------------------------------------------------
# Worst setup path of each group, slow corner
# ----------------------------------------------------------------------------
# The ports of each load return, the pick's own candidate and issue, and the
# R stage's copy of them; the last two exist in both revisions.
proc worst {label args} {
  global out
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "eco_paths: no path for $label"
  }
  set path  [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $out [format "%-26s %8.1f ps  %s -> %s" $label $slack $start $end]
}

foreach group {0 1} {
  worst "lsu${group}_load_valid" -from [get_ports lsu${group}_load_valid]
  worst "lsu${group}_load_tag" -from [get_ports lsu${group}_load_tag*]
  worst "lsu${group}_load_data" -from [get_ports lsu${group}_load_data*]
  worst "pick_cand group $group" -through [get_nets u_pick.g_group\\\[$group\\\].pick_cand*]
  worst "pick_issue group $group" -through [get_nets u_pick.g_group\\\[$group\\\].pick_issue]
}
worst "pick_thread" -through [get_nets pick_thread*]
worst "issue_valid" -through [get_nets issue_valid*]
worst "whole design"
close $out
