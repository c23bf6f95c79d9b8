set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

if {![all_pins_placed]} {
  utl::error FLW 931 "Scan chains need the pins placed."
}
# first global placement, which places the flops for the chains
log_cmd global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# The clock port behind a net, through clock gates and buffers, and the
# gates on the way.
proc clock_source {net} {
  set gates {}
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      utl::error FLW 932 "Clock net [$net getName] has no driver."
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 933 "Clock net [$net getName] is driven by $master."
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gates]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# U-shaped order: east along the lower half, west along the upper half. Each
# half runs through clusters of flops behind one clock gate and within one
# stretch of 20 um, in the order of their centres, so that a chain changes
# between gated branches about once a cluster.
proc half_order {flops microns direction} {
  set clusters [dict create]
  foreach flop $flops {
    lassign $flop inst x y gates
    dict lappend clusters [list $gates [expr {int($x / (20 * $microns))}]] $flop
  }
  set centres {}
  dict for {key members} $clusters {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend centres [list $key [expr {$sum / [llength $members]}]]
  }
  set order {}
  foreach centre [lsort -integer -$direction -index 1 $centres] {
    lappend order {*}[lsort -integer -$direction -index 1 [dict get $clusters [lindex $centre 0]]]
  }
  return $order
}

proc band_order {flops microns} {
  set by_y [lsort -integer -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [half_order [lrange $by_y 0 [expr {$half - 1}]] $microns increasing]
  set upper [half_order [lrange $by_y $half end] $microns decreasing]
  return [concat $lower $upper]
}

# A chain never ends on the first stage of a synchroniser.
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [string match *first_stage* [[lindex $chain $index 0] getName]]} {
    incr index -1
  }
  if {$index != $last} {
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  return $chain
}

# scan flops by clock port, with place and clock gates
set flops [dict create]
set sources [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $sources [$clock_net getName]]} {
    dict set sources [$clock_net getName] [clock_source $clock_net]
  }
  lassign [dict get $sources [$clock_net getName]] port gates
  dict lappend flops $port [list $inst {*}[centre $inst] $gates]
}
if {[lsort [dict keys $flops]] != {clk pclk}} {
  utl::error FLW 934 "Scan flops are clocked by [dict keys $flops], not clk and pclk."
}

# Chains 0 to 7 take the clk flops in eight horizontal bands from south to
# north, and chain 8 takes the pclk flops. Each chain runs east along the
# lower half of its band and back west along the upper half, so that it starts
# and ends near the scan ports on the west edge.
set chains {}
set clk_flops [lsort -integer -index 2 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains [fix_chain_end [band_order [lrange $clk_flops $first $last] $microns]]
}
lappend chains [fix_chain_end [band_order [dict get $flops pclk] $microns]]

# stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# scan_out through a buffer in place of the tie that the netlist had
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/3_1_scan_chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set members [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set crossings 0
  set previous_gates [lindex $members 0 3]
  foreach member $members {
    lassign $member inst x y gates
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$gates != $previous_gates} {
      incr crossings
    }
    set previous_gates $gates
    puts $report "$chain [$inst getName]"
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $members end 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 935 [format "Scan chain %d: %d flops, %d changes of clock gate, from %s to %s" $chain \
    [llength $members] $crossings [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report

# ties and buffers left without a load
eliminate_dead_logic
global_connect

write_verilog $::env(RESULTS_DIR)/3_1_scan.v
