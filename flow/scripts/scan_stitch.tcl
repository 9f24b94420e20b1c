# Scan chains stitched by location
# Chain SCAN_HCLK_CHAIN takes the hclk flops and the other chains share the clk flops. Each clk
# chain runs up one vertical stripe of the core and back down, so it starts and ends near the
# south scan pins. No chain may end on a synchronizer's first stage.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set hclk_chain $::env(SCAN_HCLK_CHAIN)

# Clock port behind a register's clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Sort the flops by domain
set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  lassign [location $inst] x y
  set entry [list [$inst getName] $x $y $inst]
  if {$root eq "hclk"} {
    lappend bus_flops $entry
  } elseif {$root eq "clk"} {
    lappend core_flops $entry
  } else {
    error "scan flop [$inst getName] has no clock port behind it"
  }
}

# Order each chain
proc up_and_down {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -real -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 2 [lrange $entries $half end]]
  return [concat $west $east]
}

set core_chains [expr {$chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set per_chain [expr {int(ceil([llength $by_x] / double($core_chains)))}]
set orders {}
set stripe 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $hclk_chain} {
    dict set orders $chain [up_and_down $bus_flops]
    continue
  }
  set first [expr {$stripe * $per_chain}]
  dict set orders $chain [up_and_down [lrange $by_x $first [expr {$first + $per_chain - 1}]]]
  incr stripe
}

# Stitch
foreach chain [dict keys $orders] {
  set order [dict get $orders $chain]
  if {![llength $order]} {
    error "scan chain $chain is empty"
  }
  for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
    if {![regexp $::env(SCAN_SYNC_FIRST) [lindex $order $tail 0]]} {
      break
    }
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low, so the port leaves its tie net for the last flop
  # Synthesis may share that tie net with other constant inputs under the port's name. It is
  # renamed then, or the written netlist drives the port from the tie as well.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    } elseif {[llength [$old getBTerms]] == 0} {
      $old rename "scan_tie_$chain"
    }
  }
  $bterm connect $previous
  puts "scan chain $chain: [llength $order] flops, ends on [lindex $order end 0]"
}
