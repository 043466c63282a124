# ============================================================================
# crossing_report.tcl: crossing and core_rst_n paths against their bound
# ============================================================================
# CROSS_DB and CROSS_SPEF name a routed layout, CROSS_OUT the table.
# CROSS_MAP, if set, lists the spare flops that stand for RTL registers.

source [file dirname [info script]]/setup.tcl

foreach name {CROSS_DB CROSS_SPEF CROSS_OUT FLOW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "crossing_report: $name is not set"
  }
}
foreach name {CROSS_DB CROSS_SPEF FLOW_SDC} {
  if {![file isfile $::env($name)]} {
    error "crossing_report: $name $::env($name) does not exist"
  }
}

set ::clock_tree_built 1
flow_load $::env(CROSS_DB)
set_propagated_clock [all_clocks]

# functional mode, as the bound applies to it; the flow's loader leaves
# scan_en free for its own reports
set_case_analysis 0 [get_ports scan_en]

# parasitics of another layout leave nets or pins unmatched, with a warning
tee -variable messages [list read_spef $::env(CROSS_SPEF)]
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  error "crossing_report: parasitics do not match the layout: $line"
}

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# A spare flop that a metal-only fix took keeps its spare name in the layout,
# so the table gives the register it stands for beside it.
set register_of [dict create]
if {[info exists ::env(CROSS_MAP)] && $::env(CROSS_MAP) ne ""} {
  set map [open $::env(CROSS_MAP)]
  foreach line [split [read $map] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 2} {
      error "crossing_report: unreadable line in $::env(CROSS_MAP): $line"
    }
    dict set register_of {*}$line
  }
  close $map
}

proc display_name {name} {
  regexp {^([^/]+)(/.*)?$} $name -> cell pin
  if {[dict exists $::register_of $cell]} {
    return "$cell$pin ([dict get $::register_of $cell])"
  }
  return $name
}

# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------
# The constraints set every bound from sync_bound in common.sdc beside
# FLOW_SDC, and each path must carry that bound.
set common [file join [file dirname $::env(FLOW_SDC)] common.sdc]
set file [open $common]
set matches [regexp -all -inline -line {^set sync_bound\s+([0-9.]+)\s*$} [read $file]]
close $file
if {[llength $matches] != 2} {
  error "crossing_report: $common sets sync_bound [expr {[llength $matches] / 2}] times, not once"
}
set sync_bound [lindex $matches 1]

# ----------------------------------------------------------------------------
# Path of each endpoint
# ----------------------------------------------------------------------------
proc number {text what line} {
  if {![regexp {^-?[0-9]+\.[0-9]+$} $text]} {
    error "crossing_report: unreadable $what in line: $line"
  }
  return $text
}

# Reads the worst path to one endpoint: the data arrival counted from the
# launch edge (clock latency ignored, as the bound is), the endpoint's setup
# and the slack, which must add up to the bound.
proc path_parts {from to pin} {
  tee -quiet -variable text [list report_checks -from $from -to [get_pins $pin] \
                               -path_delay max -format full -digits 3]
  set parts [dict create]
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set parts start $start
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+max_delay\s*$} $line -> bound]} {
      dict set parts bound [number $bound "max_delay" $line]
    } elseif {![dict exists $parts arrival] && [regexp {^\s*(\S+)\s+data arrival time\s*$} $line -> time]} {
      dict set parts arrival [number $time "arrival" $line]
    } elseif {[regexp {^\s*(\S+)\s+\S+\s+library setup time\s*$} $line -> delay]} {
      dict set parts setup [expr {-[number $delay "setup" $line]}]
    } elseif {[regexp {^\s*(\S+)\s+\S+\s+output external delay\s*$} $line -> delay]} {
      dict set parts setup [expr {-[number $delay "output delay" $line]}]
    } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+clock \S+ \((rise|fall) edge\)\s*$} $line -> delay time]} {
      dict lappend parts edges [number $time "clock edge" $line]
    } elseif {[regexp {^\s*(\S+)\s+slack \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      dict set parts slack [number $slack "slack" $line]
    }
  }
  foreach key {start bound arrival slack} {
    if {![dict exists $parts $key]} {
      error "crossing_report: no $key in the report to $pin:\n$text"
    }
  }
  if {![dict exists $parts setup]} {
    dict set parts setup 0.0
  }
  if {abs([dict get $parts bound] - $::sync_bound) > 0.001} {
    error "crossing_report: the path to $pin has the bound [dict get $parts bound], not $::sync_bound:\n$text"
  }
  set launch 0.0
  if {[dict exists $parts edges]} {
    set launch [lindex [dict get $parts edges] 0]
  }
  dict set parts delay [expr {[dict get $parts arrival] - $launch}]
  dict with parts {
    set sum [expr {$bound - $setup - $delay}]
  }
  if {abs($sum - [dict get $parts slack]) > 0.01} {
    error [format "crossing_report: parts of the path to %s add up to %.3f, the timer gives %.3f:\n%s" \
             $pin $sum [dict get $parts slack] $text]
  }
  return $parts
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Every endpoint of each bound, with the worst path to it.
set bounds [list \
  "hclk to core_clk" [get_clocks hclk]       [get_clocks core_clk] \
  "core_clk to hclk" [get_clocks core_clk]   [get_clocks hclk] \
  "core_rst_n"       [get_ports core_rst_n]  {}]

set rows {}
foreach {name from to} $bounds {
  set arguments [list -from $from -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
  if {$to ne ""} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments]
  if {[llength $paths] == 0} {
    error "crossing_report: no path for $name"
  }
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set parts [path_parts $from $to $pin]
    dict set parts name $name
    dict set parts end  $pin
    lappend rows $parts
  }
}
set rows [lsort -real -decreasing -command {apply {{a b} {
  expr {[dict get $a delay] < [dict get $b delay] ? -1 : [dict get $a delay] > [dict get $b delay]}
}}} $rows]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set out [open $::env(CROSS_OUT) w]
puts $out "Crossing and core_rst_n paths of $::env(CROSS_DB) (md5 [lindex [exec md5sum $::env(CROSS_DB)] 0])"
puts $out "Parasitics $::env(CROSS_SPEF), constraints $::env(FLOW_SDC), SS corner, bound $sync_bound ps."
puts $out "Times in ps, clock latency ignored; delay is the data arrival from the launch edge, slack"
puts $out "is bound - setup - delay. Worst path to each endpoint, longest first; the ten longest shown."
puts $out ""

set heading "%-17s %8s %7s %8s %8s  %s"
puts $out [format $heading bound delay setup slack limit "startpoint -> endpoint"]
puts $out [string repeat - 120]
foreach parts [lrange $rows 0 9] {
  dict with parts {
    puts $out [format "%-17s %8.1f %7.1f %8.1f %8.1f  %s -> %s" $name $delay $setup $slack $bound \
                 [display_name $start] [display_name $end]]
  }
}
puts $out [string repeat - 120]

set failed 0
foreach {name from to} $bounds {
  set group [lmap parts $rows {expr {[dict get $parts name] eq $name ? $parts : [continue]}}]
  set worst [lindex $group 0]
  set least [lindex [lsort -real [lmap parts $group {dict get $parts slack}]] 0]
  puts $out [format "%-17s %5d endpoints, longest delay %.1f ps (%s), least slack %.1f ps" \
               $name [llength $group] [dict get $worst delay] [display_name [dict get $worst end]] $least]
  if {$least < 0} {
    set failed 1
  }
}
close $out

if {$failed} {
  error "crossing_report: a crossing or core_rst_n path exceeds the bound of $sync_bound ps, see $::env(CROSS_OUT)"
}
puts "crossing_report: [llength $rows] endpoints written to $::env(CROSS_OUT)"
