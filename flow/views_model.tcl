# ============================================================================
# views_model.tcl: Liberty timing model and port timing of one corner
# ============================================================================

source [file dirname [info script]]/views_setup.tcl

set corner $::env(VIEWS_CORNER)

# ----------------------------------------------------------------------------
# One corner, its parasitics and the hand-off constraints
# ----------------------------------------------------------------------------
# Only this corner is loaded: with several, a model takes the slow corner's
# clock to output at every corner.
define_corners $corner
views_read_corner $corner
read_spef $views_dir/nosing_exu_$corner.spef
read_sdc $views_dir/nosing_exu_func.sdc

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
file mkdir $views_dir/reports
set unscaled $views_dir/reports/model_${corner}_unscaled.lib
set start [clock milliseconds]
write_timing_model -library_name nosing_exu_$corner -cell_name nosing_exu $unscaled
puts [format "views: %s model took %.1f s" $corner [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# OCV on the clock-to-output arcs
# ----------------------------------------------------------------------------
# The model writer derates the setup, hold and pulse-width checks but writes
# every delay arc without OCV, whatever set_timing_derate holds. The
# clock-to-output tables are scaled here instead: the late groups by the late
# derate, the early ones (those with an sdf_cond) by the early derate. That is
# exact while every cell and net of such a path has the same derate, which the
# check of the model holds to the derated port timing below. The clock tree
# path arcs stay without OCV, since a tree builder at the top level reads
# them as the block's insertion delay.
set sdc_file [open $views_dir/nosing_exu_func.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
foreach side {late early} {
  set found [regexp -all -inline -line "^set_timing_derate -$side +-(?:cell|net)_delay +(\\S+)$" $sdc_text]
  set factors [lsort -unique -real [lmap {line value} $found {expr {double($value)}}]]
  if {[llength $found] != 4 || [llength $factors] != 1} {
    error "views: the $side cell and net derates of the hand-off constraints are missing or differ"
  }
  set derate($side) [lindex $factors 0]
}

# one timing group of the model, with its clock-to-output tables derated
proc derated_group {lines} {
  set text [join $lines "\n"]
  if {![regexp {timing_type : (rising|falling)_edge;} $text]} {
    return $lines
  }
  set factor [expr {[string match "*sdf_cond*" $text] ? $::derate(early) : $::derate(late)}]
  set table  ""
  set result {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\(} $line -> word] && $word ne "values"} {
      set table $word
    }
    if {$table in {cell_rise cell_fall} && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head row tail]} {
      set row  [lmap number [split $row ,] {format %.2f [expr {$number * $factor}]}]
      set line $head[join $row ,]$tail
    }
    lappend result $line
  }
  return $result
}

set statement [format "Clock-to-output arcs include OCV, late derate %.3f and early derate %.3f,\
  as do the setup and hold arcs. Clock tree path arcs are without OCV." $derate(late) $derate(early)]
set input  [open $unscaled]
set output [open $views_dir/nosing_exu_$corner.lib w]
set depth  0
set group  {}
set stated 0
while {[gets $input line] >= 0} {
  if {$depth > 0 || [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    lappend group $line
    incr depth [expr {[llength [split $line "\{"]] - [llength [split $line "\}"]]}]
    if {$depth == 0} {
      puts $output [join [derated_group $group] "\n"]
      set group {}
    }
    continue
  }
  if {!$stated && [regexp {^(\s*)comment : ".*";$} $line -> indent]} {
    set line   "${indent}comment : \"$statement\";"
    set stated 1
  }
  puts $output $line
}
close $input
close $output
if {!$stated || $depth != 0} {
  error "views: $unscaled has no library comment or an open timing group"
}

# ============================================================================
# Port timing of the routed block
# ============================================================================
# The same session times the block itself, port by port, for the check of the
# model. Each figure is taken as a Liberty arc counts it, from the block's
# own pins: setup and hold from the data pin against the clock pin, without
# uncertainty, and clock to output from the clock pin. The clock ports have
# no driving cell, so their arrival is 0.

proc report_lines {command} {
  tee -quiet -variable text $command
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set paths {}
  foreach path [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    lappend paths [split $path "\n"]
  }
  return $paths
}

# a number of the line that ends with the given description, taken
# literally, since port names hold brackets
proc path_value {lines description {column 0}} {
  set suffix " $description"
  foreach line $lines {
    if {[string equal [string range $line end-[expr {[string length $suffix] - 1}] end] $suffix]} {
      return [lindex [regexp -inline -all {\S+} $line] $column]
    }
  }
  error "views: no line '$description' in a path of the port timing"
}

proc path_group {lines} {
  foreach line $lines {
    if {[regexp {^Path Group: (.*)$} $line -> group]} {
      return $group
    }
  }
  error "views: a path of the port timing has no group"
}

# the two halves of a path: up to the data arrival, and the required side
proc path_halves {lines} {
  set at [lsearch -glob $lines "* data arrival time"]
  if {$at < 0} {
    error "views: a path of the port timing has no data arrival"
  }
  return [list [lrange $lines 0 $at] [lrange $lines $at+1 end]]
}

# edge and time of the clock that starts a half of a path
proc clock_edge {lines} {
  foreach line $lines {
    if {[regexp {^\s*\S+\s+(\S+)\s+clock \S+ \((rise|fall) edge\)$} $line -> time edge]} {
      return [list $edge $time]
    }
  }
  error "views: a path of the port timing has no clock edge"
}

# setup and hold of the inputs and clock to output, late and early, as
# records, with the derates in force
proc port_timing {} {
  set records {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {check delay side} {setup max max hold min min} {
        set slew [format %.3f [get_property $port slew_${side}_$transition]]
        foreach lines [report_lines [list report_checks -${transition}_from $port \
                                       -path_delay $delay -format full -digits 3]] {
          set group [path_group $lines]
          if {$group eq "path delay"} {
            lappend records [list bound $check $name]
            continue
          }
          lassign [path_halves $lines] source target
          set at_pin  [path_value $source "$name (in)" 1]
          set arrival [path_value $source "data arrival time"]
          set latency [path_value $target "clock network delay (propagated)"]
          set library [path_value $target "library $check time"]
          set data    [expr {$arrival - $at_pin}]
          if {$check eq "setup"} {
            set value [expr {$data - $latency - $library}]
          } else {
            set value [expr {$latency + $library - $data}]
          }
          set endpoint [lindex [regexp -inline {^Endpoint: (\S+)} [lindex $lines 1]] 1]
          lappend records [list check $check $name $group [lindex [clock_edge $target] 0] $transition \
                             $value $slew $endpoint]
        }
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    set load [format %.3f [get_property [get_nets -of_objects $port] capacitance]]
    foreach transition {rise fall} {
      foreach {delay side} {max late min early} {
        foreach lines [report_lines [list report_checks -${transition}_to $port \
                                       -path_delay $delay -format full -digits 3]] {
          set group [path_group $lines]
          if {$group eq "path delay"} {
            lappend records [list bound $side $name]
            continue
          }
          lassign [path_halves $lines] source target
          lassign [clock_edge $source] edge edge_time
          set value [expr {[path_value $source "data arrival time"] - $edge_time}]
          set startpoint [lindex [regexp -inline {^(\S+)} [lindex $lines 0]] 1]
          lappend records [list output $side $name $group $edge $transition $value $load $startpoint]
        }
      }
    }
  }
  return $records
}

# ----------------------------------------------------------------------------
# With OCV, then without
# ----------------------------------------------------------------------------
# Every figure is timed with the hand-off derates, as the model's arcs count
# them, and again with the derates taken off, so that the check can tell an
# arc that carries OCV from one that does not.
set derated [port_timing]

set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */fakeregfile_64x64]

set nominal [dict create]
foreach record [port_timing] {
  if {[lindex $record 0] in {check output}} {
    dict set nominal [lrange $record 0 5] [lindex $record 6]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $views_dir/reports/ports_$corner.txt w]
puts $report "# nosing_exu port timing at $corner on the routed database, ps and fF;\
  each figure with OCV and then without"
puts $report [format "derate late %.3f early %.3f" $derate(late) $derate(early)]

foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set slews [lmap side {max_rise max_fall min_rise min_fall} {
    format %.3f [get_property $port slew_$side]
  }]
  puts $report "clock [get_name $clock] [get_full_name $port] $slews"
}

set timed [dict create]
foreach record $derated {
  set kind [lindex $record 0]
  set name [lindex $record 2]
  dict set timed $name 1
  if {$kind eq "bound"} {
    puts $report [join $record]
    continue
  }
  set key [lrange $record 0 5]
  if {![dict exists $nominal $key]} {
    error "views: no timing without OCV for $key"
  }
  puts $report [format "%s %s %s %s %s %s %.3f %.3f %s %s" {*}$key [lindex $record 6] \
                  [dict get $nominal $key] {*}[lrange $record 7 8]]
}

foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {![dict exists $timed [get_full_name $port]]} {
    puts $report "untimed [get_full_name $port]"
  }
}
close $report
