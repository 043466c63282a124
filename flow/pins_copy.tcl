# ============================================================================
# pins_copy.tcl: signal pins placed as in a reference DEF
# ============================================================================
# A drop-in grade keeps the released block's pins: every signal pin takes
# the layer, shape, location and status of its namesake in the DEF named
# by FLOW_PIN_DEF. A pin missing from either side stops the stage.

proc copy_pins {block def_file} {
  set tech  [[ord::get_db] getTech]
  set dbu   [$block getDbUnitsPerMicron]
  set input [open $def_file]
  set text  [read $input]
  close $input

  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_dbu]} {
    error "pins: $def_file has no UNITS line"
  }
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> section]} {
    error "pins: $def_file has no PINS section"
  }
  set scale [expr {double($dbu) / $def_dbu}]

  set copied 0
  set seen   [dict create]
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} "\n$section"] {
    if {[string match {*+ SPECIAL*} $entry]} {
      continue
    }
    set pattern {^\s*- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$}
    if {![regexp $pattern [string trim $entry] -> name layer x0 y0 x1 y1 status x y]} {
      error "pins: unread pin entry in $def_file: [string trim $entry]"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $def_file is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
      [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    dict set seen $name 1
    incr copied
  }

  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $seen [$bterm getName]]} {
      error "pins: port [$bterm getName] has no pin in $def_file"
    }
  }
  puts "pins: $copied signal pins copied from $def_file"
}
