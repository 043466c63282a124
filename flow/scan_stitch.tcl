# ============================================================================
# scan_stitch.tcl: balanced scan chains by clock and location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates, buffers and inverters
# to the port that drives it; a flop behind an odd number of inverters
# belongs to the falling edge of that clock, a domain of its own.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set edge ""
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]$edge
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    switch -regexp -- [$master getName] {
      {^ICG}            { set input CLK }
      {^(BUF|HB)}       { set input A }
      {^(INV|CKINV)}    {
        set input A
        set edge [expr {$edge eq "" ? ":falling" : ""}]
      }
      default           { break }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  error "scan: no clock port found for [[$iterm getInst] getName]"
}

set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    dict lappend flops_by_clock [clock_source [$inst findITerm CLK]] $inst
  }
}

# ----------------------------------------------------------------------------
# Chains per clock
# ----------------------------------------------------------------------------
# One chain per clock at least, the rest shared by flop count, so that the
# chains of the main clock differ by one flop at most.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set total 0
dict for {clock flops} $flops_by_clock {
  incr total [llength $flops]
}
set chains_of [dict create]
set largest ""
dict for {clock flops} $flops_by_clock {
  dict set chains_of $clock [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
  if {$largest eq "" || [llength $flops] > [llength [dict get $flops_by_clock $largest]]} {
    set largest $clock
  }
}
set given 0
dict for {clock count} $chains_of {
  incr given $count
}
dict incr chains_of $largest [expr {$chain_count - $given}]

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# A clock's flops are cut into horizontal bands of equal count, one per
# chain. Each chain runs east along the lower half of its band and back west
# along the upper half, so both of its ends lie at the west edge with the
# scan pins.
proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc by_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}
proc by_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}
# The database keeps the brackets of a netlist's escaped names escaped, as
# in stage1\[0\], so they come off before the name is matched.
proc is_sync_first_stage {inst} {
  return [regexp {\.stage1(\[[0-9]+\])?(\$|$)} [string map {\\ {}} [$inst getName]]]
}

proc chain_end_allowed {inst} {
  return [expr {![is_sync_first_stage $inst] && ![string match spare_* [$inst getName]]}]
}

# chain numbers go to the clock with the most flops first
proc by_flop_count {a b} {
  global flops_by_clock
  return [expr {[llength [dict get $flops_by_clock $b]] - [llength [dict get $flops_by_clock $a]]}]
}

set chains {}
foreach clock [lsort -command by_flop_count [dict keys $flops_by_clock]] {
  set flops [dict get $flops_by_clock $clock]
  set count  [dict get $chains_of $clock]
  set sorted [lsort -command by_y $flops]
  set length [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $length / $count}]
    set last  [expr {($band + 1) * $length / $count - 1}]
    set members [lrange $sorted $first $last]
    set half  [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -command by_x [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -decreasing -command by_x [lrange $members $half end]]]

    # A chain never ends on a synchronizer's first stage, nor on a spare
    # flop, which may become one: the last flop that is neither moves to
    # the end.
    if {![chain_end_allowed [lindex $order end]]} {
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[chain_end_allowed [lindex $order $index]]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: a chain of $clock holds only synchronizer first stages and spares"
      }
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }
    lappend chains [list $clock $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Scan data runs from scan_in through SI to QN. The port buffer that
# synthesis put on each tied-off scan_out is kept and takes the last QN.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $chain_file "# chain clock length scan_in scan_out, then the flops from scan_in to scan_out"
puts $chain_file "# every SDFH stage shifts out its complement (QN into the next SI)"
set index 0
foreach chain $chains {
  lassign $chain clock order
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [port_net $block "scan_out\[$index\]"]
  set driver  [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    $bterm connect $previous
  }

  puts $chain_file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts "scan: chain $index on $clock, [llength $order] flops"
  incr index
}
close $chain_file

# tie cells left without loads go
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
