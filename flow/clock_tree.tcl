# clock structure ahead of the tree: gates and the macros behind them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  set macros 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr macros
      }
    }
  }
  if {$macros > 0} {
    utl::info FLW 981 "Clock gate [$inst getName] drives $macros macros of $loads loads."
  }
}
