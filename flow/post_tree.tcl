source [file join [file dirname [info script]] stage_timing.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# buffers left without a load, and their output nets
proc remove_unloaded_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output == "NULL"} {
        continue
      }
      set loads [llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
      if {$loads == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  return $removed
}

# Each bank's clock gate for its two macros takes the clock from one level
# higher in the tree than the bank registers, so that the macros never clock
# later than the registers that launch into them. The tree builder balances
# the gate's branch against the registers, which leaves either side first by
# a few ps. Two levels higher put all eight gates on one trunk net, whose
# load then delayed every register behind it by 35 ps.
proc macros_behind {net} {
  set macros {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      lappend macros {*}[macros_behind [[$inst findITerm Y] getNet]]
    }
  }
  return $macros
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [macros_behind [[$inst findITerm GCLK] getNet]]] == 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::error FLW 982 "Clock gate [$inst getName] is not behind a tree buffer."
  }
  set upper [[$driver findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $upper
  utl::info FLW 983 "Clock gate [$inst getName] moved from [$leaf getName] to [$upper getName]."
}

# The macros need 50 ps of hold on every input, and their setup has some
# hundreds of ps to spare, so they take their clock one buffer earlier
# still: each macro clock pin moves from its leaf buffer to the net that
# feeds that buffer, as long as a buffer stays between it and the gate.
set skipped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set leaf_buffer [net_driver [$clock_pin getNet]]
  if {$leaf_buffer == "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    continue
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set feed_driver [net_driver $feed]
  if {$feed_driver == "" || ![string match BUF* [[$feed_driver getMaster] getName]]} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $feed
  incr skipped
}
utl::info FLW 992 "$skipped macro clock pins moved ahead of their leaf buffers, [remove_unloaded_buffers $block] buffers removed."

# Input ports have a hold budget of 0 ps from the mean clock arrival, so
# every register behind one needs its data later than its own clock by the
# hold time, the uncertainty and the repair margin. Leaves that clock mostly
# such registers are brought earlier than the mean, by feeding their buffer
# from one or two tree levels higher and choosing its size, as far as the
# port registers may lie from the mean at both corners with room for routing.
set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc tree_buffer_above {inst} {
  set upper [net_driver [[$inst findITerm A] getNet]]
  if {$upper == "" || ![string match clkbuf_* [$upper getName]]} {
    return ""
  }
  return $upper
}

# registers by clock net, and the clock that reaches each net
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
}
set leaf_clock [dict create]
dict for {net insts} $leaves {
  set pin [get_pins "[[lindex $insts 0] getName]/CLK"]
  foreach clock {clk pclk} {
    if {[clock_arrival $pin $clock slow] != ""} {
      dict set leaf_clock $net $clock
    }
  }
}

# mean register arrival of each clock at each corner
set means [dict create]
foreach clock {clk pclk} {
  foreach scene {slow fast} {
    set sum 0.0
    set count 0
    dict for {net insts} $leaves {
      if {[dict get $leaf_clock $net] == $clock} {
        set time [clock_arrival [get_pins "[[lindex $insts 0] getName]/CLK"] $clock $scene]
        set sum [expr {$sum + $time * [llength $insts]}]
        incr count [llength $insts]
      }
    }
    dict set means $clock $scene [expr {$sum / $count}]
  }
}

# registers whose data comes from a functional input port
set functional_inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[regsub {\[.*} [get_full_name $port] ""] ni {clk pclk rst_n presetn scan_en scan_in}} {
    lappend functional_inputs $port
  }
}
set input_registers [dict create]
foreach cell [get_fanout -from $functional_inputs -endpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst != "NULL"} {
    dict set input_registers [$inst getName] 1
  }
}

# Each leaf of mostly input-port registers takes the feed and size that
# bring it earliest at the fast corner within the limit at both corners.
set port_limit 22.0
set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
dict for {net insts} $leaves {
  set behind_ports [llength [lmap inst $insts {expr {[dict exists $input_registers [$inst getName]] ? 1 : [continue]}}]]
  if {$behind_ports * 2 < [llength $insts]} {
    continue
  }
  set leaf_buffer [net_driver $net]
  if {$leaf_buffer == "" || ![string match clkbuf_* [$leaf_buffer getName]]} {
    continue
  }
  set clock [dict get $leaf_clock $net]
  set pin [get_pins "[[lindex $insts 0] getName]/CLK"]
  set feeds [list [[$leaf_buffer findITerm A] getNet]]
  set upper [tree_buffer_above $leaf_buffer]
  if {$upper != ""} {
    lappend feeds [[$upper findITerm A] getNet]
    set top [tree_buffer_above $upper]
    if {$top != ""} {
      lappend feeds [[$top findITerm A] getNet]
    }
  }
  set original [list [lindex $feeds 0] [[$leaf_buffer getMaster] getName]]
  set best ""
  set best_fast ""
  foreach feed $feeds {
    foreach size $sizes {
      [$leaf_buffer findITerm A] disconnect
      [$leaf_buffer findITerm A] connect $feed
      $leaf_buffer swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set slow [expr {[clock_arrival $pin $clock slow] - [dict get $means $clock slow]}]
      set fast [expr {[clock_arrival $pin $clock fast] - [dict get $means $clock fast]}]
      if {$slow >= -$port_limit && $fast >= -$port_limit && ($best == "" || $fast < $best_fast)} {
        set best [list $feed $size $slow $fast]
        set best_fast $fast
      }
    }
  }
  if {$best == ""} {
    set best [concat $original "" ""]
  }
  lassign $best feed size slow fast
  [$leaf_buffer findITerm A] disconnect
  [$leaf_buffer findITerm A] connect $feed
  $leaf_buffer swapMaster [$db findMaster $size]
  if {$slow == ""} {
    utl::info FLW 986 "Leaf [$net getName] of $behind_ports input-port registers stays as built."
  } else {
    utl::info FLW 985 [format "Leaf %s of %d input-port registers fed from %s by %s, %.1f ps from the mean at slow, %.1f at fast." \
      [$net getName] $behind_ports [$feed getName] $size $slow $fast]
  }
}
estimate_parasitics -placement

# The chains were stitched by place before the tree existed, so a link often
# joins flops on two leaves, whose skew then needs hold buffers in shift.
# Each chain keeps its flops but runs through them leaf by leaf: east along
# the lower half of its band, back west along the upper half. Within each
# 40 um stretch the leaves follow in falling order of their clock arrival at
# the fast corner, so that a link between two leaves is launched no earlier
# than it is captured.
proc leaf_order {members arrivals microns} {
  set ys [lsort -integer [lmap inst $members {lindex [centre $inst] 1}]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set groups [dict create]
  foreach inst $members {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set lower {}
  set upper {}
  dict for {net insts} $groups {
    set xs 0
    set ys 0
    foreach inst $insts {
      lassign [centre $inst] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $insts]}]
    set group [list $net [expr {$x / (40 * $microns)}] [dict get $arrivals $net] $insts]
    if {$ys / [llength $insts] < $median} {
      lappend lower $group
    } else {
      lappend upper $group
    }
  }
  set order {}
  foreach {groups direction} [list $lower increasing $upper decreasing] {
    set groups [lsort -integer -$direction -index 1 [lsort -real -decreasing -index 2 $groups]]
    foreach group $groups {
      set placed [lmap inst [lindex $group 3] {list $inst {*}[centre $inst]}]
      foreach item [lsort -integer -$direction -index 1 $placed] {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain never ends on the first stage of a synchroniser.
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set index $last
  while {$index > 0 && [string match *first_stage* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index != $last} {
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
  }
  return $chain
}

# chain membership as stitched after the first global placement
set chains [dict create]
set plan [open $::env(REPORTS_DIR)/3_1_scan_chains.txt]
while {[gets $plan line] >= 0} {
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 987 "Scan flop $name of chain $chain is not in the design."
  }
  dict lappend chains $chain $inst
}
close $plan
if {[lsort -integer [dict keys $chains]] != {0 1 2 3 4 5 6 7 8}} {
  utl::error FLW 988 "The chain plan lists chains [dict keys $chains], not 0 to 8."
}

# clock arrival of each leaf at the fast corner
estimate_parasitics -placement
set arrivals [dict create]
dict for {chain members} $chains {
  foreach inst $members {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $arrivals $net]} {
      set clock [expr {$chain == 8 ? "pclk" : "clk"}]
      set time [clock_arrival [get_pins "[$inst getName]/CLK"] $clock fast]
      if {$time == ""} {
        utl::error FLW 994 "Scan flop [$inst getName] has no $clock arrival."
      }
      dict set arrivals $net $time
    }
  }
}
set microns [$block getDbUnitsPerMicron]

set report [open $::env(REPORTS_DIR)/4_1_scan_chains.txt w]
dict for {chain members} $chains {
  set order [fix_chain_end [leaf_order $members $arrivals $microns]]

  # scan_in after its input buffer
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [lmap iterm [$previous getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match input* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  set changes 0
  set last_leaf ""
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$last_leaf != "" && $leaf != $last_leaf} {
      incr changes
    }
    set last_leaf $leaf
    puts $report "$chain [$inst getName]"
  }

  # scan_out back through its buffers to the one that the last flop drives.
  # A buffer that also feeds logic belongs to the old last flop's net, so the
  # walk stops at the first net with a load beside the chain's.
  set tail ""
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads > ($tail == "" ? 0 : 1)} {
      break
    }
    set tail $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$tail == ""} {
    utl::error FLW 989 "scan_out\[$chain\] is not driven through a buffer."
  }
  [$tail findITerm A] disconnect
  [$tail findITerm A] connect $previous
  lassign [centre [lindex $order end]] x y
  $tail setLocation $x $y
  utl::info FLW 990 "Scan chain $chain: [llength $order] flops in leaf order, $changes changes of leaf."
}
close $report

# buffers left without a load by the old links
set removed [remove_unloaded_buffers $block]
utl::info FLW 991 "$removed buffers of the old links removed."

# The repairs after the tree size every cell for slack and area, the tree's
# buffers and gates too, and so skew the clock on purpose. The tree's cells
# keep the sizes they have here, so that the registers on port paths stay
# where the steps above put them against the mean arrival.
set tree_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_cells [$inst getName]
  }
}
set_dont_touch [get_cells $tree_cells]
utl::info FLW 984 "[llength $tree_cells] buffers and gates of the clock trees kept as built."

# The port budgets count from the mean clock arrival at the registers, which
# the constraints find only once the tree exists.
set ::clock_tree_built 1
source $::env(POST_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_1_tree

# The platform bars the weak cells, the delay cells among them. Hold repair
# may use the delay cells of the low threshold, each of which stands for two
# to three buffers on an input-port register's path.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# the layout tool's own repair settings, where the make files give them
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}

# setup and hold repair, functional and shift paths alike
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_1_cts
