# ============================================================================
# group_paths.tcl: worst setup path of each path group
# ============================================================================
# PATHS_DB is a placed or a routed database; a routed one comes with
# PATHS_SPEF and propagated clocks, a placed one with placement estimates
# and ideal clocks, as the stage reports take them. Setup at SS.

source [file dirname [info script]]/setup.tcl

set ::clock_tree_built [expr {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""}]
flow_load $::env(PATHS_DB)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}
set out [open $::env(PATHS_OUT) w]

proc registers_named {pattern} {
  set cells {}
  foreach cell [get_cells -quiet $pattern] {
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc pins_of {cells names} {
  set pins {}
  foreach cell $cells {
    foreach name $names {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$name]
    }
  }
  return $pins
}

proc worst {label args} {
  global out
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "group_paths: no path for $label"
  }
  set path [lindex $paths 0]
  puts $out [format "%-24s %8.1f  %s -> %s" $label [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set macros    [get_cells -filter "ref_name == fakeregfile_64x64" *]
set operands  [concat [registers_named *u_ipipe.opa_q*] [registers_named *u_ipipe.opb_q*]]
set gates     [get_cells -filter "ref_name =~ ICG*" *]

puts $out [format "%-24s %8s  %s" group "slack ps" "start -> end"]
worst "whole design"
worst "pick state"             -to [pins_of [registers_named u_pick.*] D]
worst "wake-up to read address" -from [pins_of [registers_named u_pick.*wakeup_select_q*] CLK] \
                                -to [pins_of $macros {raddr_in* ren_in}]
worst "read address, select"   -to [pins_of $macros {raddr_in* ren_in}]
worst "operand registers"      -to [pins_of $operands D]
worst "ALU bypass loop"        -from [pins_of $operands CLK] -to [pins_of $operands D]
worst "FP adder"               -to [pins_of [registers_named u_fadd.*] D]
worst "FP multiplier"          -to [pins_of [registers_named u_fmul.*] D]
worst "multiplier array"       -to [pins_of [registers_named u_mul_array.*] D]
worst "MAU"                    -to [pins_of [registers_named u_mau.*] D]
worst "macro reads"            -from $macros
worst "macro writes"           -to [pins_of $macros {wdata_in* waddr_in* wen_in}]
worst "clock-gate enables"     -to [pins_of $gates ENA]

# gates in front of macro clock pins, where a revision has them
set macro_gates {}
foreach pin [get_pins -quiet -of_objects $macros -filter "name == rclk || name == wclk"] {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend macro_gates $cell
    }
  }
}
if {[llength $macro_gates]} {
  worst "macro clock enables"  -to [pins_of $macro_gates ENA]
}
worst "fe inputs"              -from [get_ports {fe*_valid fe*_thread* fe*_op*}]
worst "load returns"           -from [get_ports {lsu*_load_valid lsu*_load_tag* lsu*_load_data*}]
worst "LSU request ready"      -from [get_ports lsu*_req_ready]
worst "credits out"            -to [get_ports fe*_credit*]
worst "redirect out"           -to [get_ports redirect*]
worst "completion out"         -to [get_ports complete*]
worst "LSU requests out"       -to [get_ports {lsu*_req_valid lsu*_req_kind lsu*_req_tag* lsu*_req_addr* lsu*_req_data* lsu*_load_ready}]
close $out
