# Checks at the end of global placement, the last step that CI runs.
set block [ord::get_db_block]

# every endpoint constrained, with the scan ports now in use
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [utl::teeStringEnd]
if {[regexp -nocase -line {^.*warning.*$} $messages warning]} {
  utl::error FLW 961 "Constraints leave a gap: $warning"
}

# every supply pin on its net, the scan buffers included
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      utl::error FLW 963 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_3_place_gp.v
