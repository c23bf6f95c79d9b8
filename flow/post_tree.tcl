source [file join [file dirname [info script]] stage_timing.tcl]
set block [ord::get_db_block]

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

# The repairs after the tree size every cell for slack and area, the tree's
# buffers and gates too, and so skew the clock on purpose. The tree's cells
# keep the sizes the tree builder chose, so that the registers on port paths
# stay near the mean arrival that the port budgets count from.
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

# setup and hold repair, functional and shift paths alike
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_1_cts
