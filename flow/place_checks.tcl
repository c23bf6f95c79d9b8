set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# legal placement
set violations [check_placement -verbose]
if {$violations != "" && $violations != 0} {
  utl::error FLW 971 "Placement has $violations violations."
}

# scan enable through a buffer tree, no net of it with over 100 loads
proc buffer_tree {net} {
  set nets [list $net]
  set leaves 0
  set widest 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr leaves
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  return [list $leaves $widest]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] leaves widest
utl::info FLW 975 "scan_en reaches $leaves pins, at most $widest on one net."
if {$widest > 100} {
  utl::error FLW 972 "scan_en drives $widest pins from one net, without a buffer tree."
}

# threshold mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
utl::info FLW 973 [format "Placed cells: %d, SLVT %d (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > 35.0} {
  utl::error FLW 974 [format "SLVT cells are %.1f%% of the cells, over 35%%." $slvt_share]
}

# setup at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin fanout} -format full_clock_expanded > $reports/3_5_setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
  -format end > $reports/3_5_setup_ends.rpt

write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_5_place.v
