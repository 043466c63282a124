# ============================================================================
# setup.tcl: libraries, netlist, constraints and wire values
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lef_dir   $platform/lef
set lib_dir   $platform/lib/NLDM
set vt_list   {R L SL}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Physical libraries
# ----------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef

# ----------------------------------------------------------------------------
# Timing libraries by corner
# ----------------------------------------------------------------------------
# Slow (SS, 0.63 V, 100 C) times setup in every stage. From the clock tree on
# a stage sets flow_corners to {slow fast} before it sources this file, so
# that hold is also repaired at FF. The slow corner comes first, since it
# sets the units and the tree is built at it.
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_process [dict create slow SS fast FF]
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set process [dict get $corner_process $corner]
  foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*] 0]
    }
  }

  # the macro has a typical view only, used at both corners; the
  # constraints derate it
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
proc flow_read_design {} {
  read_verilog $::env(FLOW_NETLIST)
  link_design nosing_exu
  flow_read_sdc
}

# The functional constraints hold scan_en at 0. The flow leaves it free, so
# that the shift paths from QN to SI are timed and get hold repair, and
# scan_en gets its buffer tree; sign-off holds it in each mode.
proc flow_read_sdc {} {
  tee -variable messages [list read_sdc $::env(FLOW_SDC)]
  if {[regexp -line {^.*(not found|does nothing).*$} $messages line]} {
    error "constraints: a constraint matches nothing: $line"
  }
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------
# Layer values come from the platform's correlation table. Clock wires are
# estimated on M5, where the tree is routed, instead of the platform's
# 51 ohm/um average, which doubles the estimated insertion delay.
proc flow_set_rc {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # the platform leaves M8 and M9 without resistance, which stops the
  # power-grid analysis; values are the extraction rules'
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
# Fractional drive strengths crowd the pins, DFFHQx4 has no scan twin, and
# scan flops and clock gates come only from the scan step and the RTL.
proc flow_set_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc flow_set_layers {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# ----------------------------------------------------------------------------
# Gates of a stage
# ----------------------------------------------------------------------------
# A stage fails on an unconstrained endpoint, an illegal macro or a supply
# pin left unconnected.
proc flow_gates {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]

  # Once port delays have a reference pin on the tree, the timer also lists
  # input ports that nothing reads as unconstrained endpoints. Those are let
  # pass by name; any other endpoint stops the stage.
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock}
  if {[regexp -line {^.*(unclocked|no clock).*$} $messages line]} {
    error "gates: $line"
  }
  if {[regexp {unconstrained endpoints\.?\s*\n((?:\s+\S+\n?)*)} $messages -> names]} {
    foreach name $names {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
          || [llength [[$bterm getNet] getITerms]] > 0} {
        error "gates: unconstrained endpoint $name"
      }
    }
    puts "gates: unread input ports left unconstrained: [llength $names]"
  } elseif {[regexp -line {^.*unconstrained.*$} $messages line]} {
    error "gates: $line"
  }

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "gates: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
        || $x % $grid || $y % $grid} {
      error "gates: macro [$macro getName] is not fixed on the grid inside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "gates: macros [$macro getName] and [$other getName] overlap"
      }
    }
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc flow_load {odb} {
  read_db $odb
  flow_read_sdc
  flow_set_rc
  flow_set_dont_use
  flow_set_layers
}

# ----------------------------------------------------------------------------
# Stage settings
# ----------------------------------------------------------------------------
# Setup repair margins in ps. An empty placement margin means no setup
# repair at placement, and an empty later margin repairs to zero slack. A
# grade's own settings file (FLOW_SETTINGS) sets them again.
set place_setup_margin {}
set cts_setup_margin   {}
set route_setup_margin {}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

proc flow_repair_setup {margin} {
  if {$margin eq ""} {
    repair_timing -setup
  } else {
    repair_timing -setup -setup_margin $margin
  }
}
