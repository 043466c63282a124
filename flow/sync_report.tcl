# ============================================================================
# sync_report.tcl: stage distance and resolution time of synchronizers
# ============================================================================
# SYNC_DB and SYNC_SPEF name a routed layout, SYNC_OUT the table. SYNC_MAP,
# if set, is the list of spare flops that stand for RTL registers, and
# SYNC_PATTERN, if set, replaces the name pattern of the first stages.

source [file dirname [info script]]/setup.tcl

foreach name {SYNC_DB SYNC_SPEF SYNC_OUT FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sync_report: $name is not set"
  }
}
foreach name {SYNC_DB SYNC_SPEF FLOW_SDC} {
  if {![file isfile $::env($name)]} {
    error "sync_report: $name $::env($name) does not exist"
  }
}

set ::clock_tree_built 1
flow_load $::env(SYNC_DB)
set_propagated_clock [all_clocks]

# parasitics of another layout leave nets or pins unmatched, with a warning
tee -variable messages [list read_spef $::env(SYNC_SPEF)]
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  error "sync_report: parasitics do not match the layout: $line"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# A spare flop that a metal-only fix took keeps its spare name in the layout,
# so the map gives the register it stands for.
set register_of [dict create]
if {[info exists ::env(SYNC_MAP)] && $::env(SYNC_MAP) ne ""} {
  set map [open $::env(SYNC_MAP)]
  foreach line [split [read $map] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 2} {
      error "sync_report: unreadable line in $::env(SYNC_MAP): $line"
    }
    dict set register_of {*}$line
  }
  close $map
}

proc register_name {cell} {
  set name [get_full_name $cell]
  if {[dict exists $::register_of $name]} {
    return [dict get $::register_of $name]
  }
  return $name
}

# register name without the ending that synthesis chose
proc stem {name} {
  regsub {\$.*$} $name {} name
  return $name
}

proc is_register {cell} {
  return [get_property [get_lib_cells -of_objects $cell] is_sequential]
}

# ----------------------------------------------------------------------------
# First stages
# ----------------------------------------------------------------------------
set stage1_pattern [expr {[info exists ::env(SYNC_PATTERN)] ? $::env(SYNC_PATTERN) : "*_sync*stage1*"}]

set first_stages {}
foreach cell [get_cells -quiet $stage1_pattern] {
  if {[is_register $cell]} {
    lappend first_stages $cell
  }
}
dict for {spare register} $register_of {
  if {[string match $stage1_pattern $register]} {
    set cell [get_cells -quiet $spare]
    if {[llength $cell] != 1 || ![is_register $cell]} {
      error "sync_report: spare flop $spare for $register is not a register of the layout"
    }
    lappend first_stages $cell
  }
}
if {[llength $first_stages] == 0} {
  error "sync_report: no synchronizer matches $stage1_pattern in $::env(SYNC_DB)"
}

# ----------------------------------------------------------------------------
# Second stages
# ----------------------------------------------------------------------------
# The second stage is the register whose D input the first stage's output
# reaches. The scan chain also leaves from that output, so SI endpoints are
# not candidates, and the stage's RTL name must agree with the first one's.
set pairs {}
foreach first $first_stages {
  set name     [register_name $first]
  set expected [stem [regsub {_sync\.stage1} $name {_sync.stage2}]]
  set outputs  [get_pins -of_objects $first -filter "direction == output"]
  set second   {}
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "D" && [is_register $cell]
        && [stem [register_name $cell]] eq $expected} {
      lappend second $cell
    }
  }
  if {[llength $second] == 0} {
    error "sync_report: no second stage ($expected) among the D inputs reached from $name"
  } elseif {[llength $second] > 1} {
    error "sync_report: [llength $second] second stages named $expected reached from $name"
  }
  lappend pairs [list $first [lindex $second 0]]
}

# ----------------------------------------------------------------------------
# Synchronizer labels
# ----------------------------------------------------------------------------
# Order of the table within each receiving clock; a bit index joins the label.
set labels {
  {(^|\.)u_rst_sync\.stage1}                                     "core reset"
  {u_thread_enable_sync\.stage1\[([0-9]+)\]}                     "thread enable"
  {g_error\[([0-9]+)\]\.u_handshake\.u_request_sync\.stage1}     "error request"
  {g_error\[([0-9]+)\]\.u_handshake\.u_acknowledge_sync\.stage1} "error acknowledge"
  {u_snapshot\.u_request_sync\.stage1}                           "snapshot request"
  {u_snapshot\.u_acknowledge_sync\.stage1}                       "snapshot acknowledge"
  {u_snapshot\.u_core_reset_sync\.stage1}                        "core reset state"
  {u_early_disable_sync\.stage1}                                 "EARLY_DIS"
}

proc label_of {name} {
  set order 0
  foreach {pattern label} $::labels {
    if {[regexp $pattern $name -> bit]} {
      if {[regexp {^[0-9]+$} $bit]} {
        return [list "$label $bit" [format "%02d%03d" $order $bit]]
      }
      return [list $label [format "%02d000" $order]]
    }
    incr order
  }
  error "sync_report: no synchronizer label for $name"
}

# ----------------------------------------------------------------------------
# Path of each pair
# ----------------------------------------------------------------------------
proc number {text what line} {
  if {![regexp {^-?[0-9]+\.[0-9]+$} $text]} {
    error "sync_report: unreadable $what in line: $line"
  }
  return $text
}

# Reads the expanded setup report from the first stage's clock pin to the
# second stage's D pin. Latencies are the clock pins' arrivals less their
# edges, so they hold the source latency and the tree.
proc path_parts {first second} {
  set launch_pin  [get_full_name $first]/CLK
  set capture_pin [get_full_name $second]/CLK
  set d_pin       [get_full_name $second]/D
  set from [get_pins $launch_pin]
  set to   [get_pins $d_pin]

  set paths [find_timing_paths -from $from -to $to -path_delay max]
  if {[llength $paths] == 0} {
    error "sync_report: no timing path from $launch_pin to $d_pin"
  }
  set timer_slack [get_property [lindex $paths 0] slack]

  tee -quiet -variable text [list report_checks -from $from -to $to -path_delay max \
                               -format full_clock_expanded -digits 3]
  # A reconvergence credit of zero may be left out of the report; the sum
  # check below then proves it zero.
  set edges {}
  set parts [dict create crpr 0.0]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)\s*$} $line -> delay time clock]} {
      lappend edges [list $clock [number $time "clock edge" $line]]
    } elseif {[regexp {^\s*(\S+)\s+(\S+) [\^v] (\S+) \(} $line -> delay time pin]} {
      set time [number $time "arrival" $line]
      if {[llength $edges] == 1} {
        if {$pin eq $launch_pin} {
          dict set parts launch_clock $time
        } elseif {[dict exists $parts launch_clock] && ![dict exists $parts output]
                  && [string first [get_full_name $first]/ $pin] == 0} {
          dict set parts output $time
        } elseif {$pin eq $d_pin} {
          dict set parts d $time
        }
      } elseif {[llength $edges] == 2 && $pin eq $capture_pin} {
        dict set parts capture_clock $time
      }
    } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock uncertainty\s*$} $line -> delay]} {
      dict set parts uncertainty [expr {-[number $delay "uncertainty" $line]}]
    } elseif {[regexp {^\s*(\S+)\s+\S+\s+clock reconvergence pessimism\s*$} $line -> delay]} {
      dict set parts crpr [number $delay "reconvergence pessimism" $line]
    } elseif {[regexp {^\s*(\S+)\s+\S+\s+library setup time\s*$} $line -> delay]} {
      dict set parts setup [expr {-[number $delay "setup" $line]}]
    } elseif {[regexp {^\s*(\S+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set parts slack [number $slack "slack" $line]
    }
  }
  foreach key {launch_clock output d capture_clock uncertainty setup slack} {
    if {![dict exists $parts $key]} {
      error "sync_report: no $key in the report from $launch_pin to $d_pin:\n$text"
    }
  }
  if {[llength $edges] != 2} {
    error "sync_report: [llength $edges] clock edges in the report from $launch_pin to $d_pin"
  }

  lassign [lindex $edges 0] launch_name launch_edge
  lassign [lindex $edges 1] capture_name capture_edge
  if {$launch_name ne $capture_name} {
    error "sync_report: $launch_pin ($launch_name) and $d_pin ($capture_name) are on different clocks"
  }
  set period [expr {$capture_edge - $launch_edge}]
  if {abs($period - [get_property [get_clocks $capture_name] period]) > 0.001} {
    error "sync_report: $launch_pin to $d_pin is not a one-period path ($period ps)"
  }

  set result [dict create clock $capture_name period $period \
    clock_to_output [expr {[dict get $parts output] - [dict get $parts launch_clock]}] \
    path            [expr {[dict get $parts d] - [dict get $parts output]}] \
    setup           [dict get $parts setup] \
    uncertainty     [dict get $parts uncertainty] \
    skew            [expr {([dict get $parts capture_clock] - $capture_edge)
                           - ([dict get $parts launch_clock] - $launch_edge)}] \
    crpr            [dict get $parts crpr] \
    slack           [dict get $parts slack]]

  # the parts must add up to the slack that the timer gives
  dict with result {
    set sum [expr {$period - $clock_to_output - $path - $setup - $uncertainty + $skew + $crpr}]
  }
  if {abs($sum - [dict get $result slack]) > 0.01 || abs($timer_slack - [dict get $result slack]) > 0.01} {
    error [format "sync_report: parts of %s to %s add up to %.3f, the timer gives %.3f" \
             $launch_pin $d_pin $sum $timer_slack]
  }
  return $result
}

proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set rows {}
foreach pair $pairs {
  lassign $pair first second
  lassign [label_of [register_name $first]] label order
  set parts [path_parts $first $second]

  set receiving [get_property [get_pins [get_full_name $second]/CLK] clocks]
  if {[llength $receiving] != 1 || [get_name $receiving] ne [dict get $parts clock]} {
    error "sync_report: [get_full_name $second] is not clocked by [dict get $parts clock] alone"
  }

  lassign [centre $first] x1 y1
  lassign [centre $second] x2 y2
  set dx [expr {abs($x2 - $x1)}]
  set dy [expr {abs($y2 - $y1)}]

  dict set parts label     $label
  dict set parts first     [get_full_name $first]
  dict set parts second    [get_full_name $second]
  dict set parts cell1     [get_property $first ref_name]
  dict set parts cell2     [get_property $second ref_name]
  dict set parts distance  [expr {hypot($dx, $dy)}]
  dict set parts manhattan [expr {$dx + $dy}]
  lappend rows [list "[dict get $parts clock]/$order" $parts]
}
set rows [lsort -index 0 $rows]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set out [open $::env(SYNC_OUT) w]
puts $out "Synchronizers of $::env(SYNC_DB) (md5 [lindex [exec md5sum $::env(SYNC_DB)] 0])"
puts $out "Parasitics $::env(SYNC_SPEF), constraints $::env(FLOW_SDC), SS corner, propagated clocks."
puts $out "Distances in um between cell centres, times in ps; resolution time is the setup slack from"
puts $out "stage 1 CLK to stage 2 D, period - clock-to-output - path - setup - uncertainty + skew + CRPR."
puts $out ""

set heading "%-22s %-9s %-20s %-20s %8s %9s %8s %9s %7s %6s %11s %7s %6s %10s"
set rule [string repeat - 158]
puts $out [format $heading synchronizer clock "stage 1 cell" "stage 2 cell" distance manhattan \
                          period clock-to-Q path setup uncertainty skew CRPR resolution]
puts $out $rule
foreach row $rows {
  set parts [lindex $row 1]
  dict with parts {
    puts $out [format "%-22s %-9s %-20s %-20s %8.2f %9.2f %8.1f %9.1f %7.1f %6.1f %11.1f %7.1f %6.1f %10.1f" \
      $label $clock $cell1 $cell2 $distance $manhattan $period $clock_to_output $path $setup \
      $uncertainty $skew $crpr $slack]
  }
}
puts $out $rule

set worst [lindex [lsort -real -index 1 [lmap row $rows {list [dict get [lindex $row 1] label] [dict get [lindex $row 1] slack]}]] 0]
set far   [lindex [lsort -real -decreasing -index 1 [lmap row $rows {list [dict get [lindex $row 1] label] [dict get [lindex $row 1] manhattan]}]] 0]
puts $out [format "%d synchronizers; least resolution time %.1f ps (%s); stages furthest apart %.2f um (%s)" \
             [llength $rows] [lindex $worst 1] [lindex $worst 0] [lindex $far 1] [lindex $far 0]]

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------
puts $out ""
puts $out "Instances (stage 1 -> stage 2)"
foreach row $rows {
  set parts [lindex $row 1]
  dict with parts {
    puts $out [format "  %-22s %s -> %s" $label $first $second]
  }
}
close $out
puts "sync_report: [llength $rows] synchronizers written to $::env(SYNC_OUT)"
