source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(CLOCK_STAGE)
set report_path $::env(CLOCK_REPORT)
set port_limit [expr {[info exists ::env(CLOCK_PORT_SKEW_PS)] ? $::env(CLOCK_PORT_SKEW_PS) : 30.0}]
set project [file normalize [file join [file dirname [info script]] ..]]
file delete -force $report_path

set failures {}
proc fail {text} {
  lappend ::failures $text
}

# design and constraints
set database $::env(RESULTS_DIR)/$stage.odb
if {![file exists $database]} {
  puts "clock tree check FAIL: no database $database"
  exit 1
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $project/constraints/lvp_func.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# Extracted wires once routed, placement estimates before. Without
# -for_timing the timer keeps its estimates, and this script makes none.
set routed [expr {[[[$block findBTerm clk] getNet] getWire] != "NULL"}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc pin_names {master} {
  return [lmap mterm [$master getMTerms] {$mterm getName}]
}

proc is_register {inst} {
  set master [$inst getMaster]
  set names [pin_names $master]
  return [expr {![$master isBlock] && "CLK" in $names && "GCLK" ni $names}]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || "CLK" in [pin_names $master]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# midpoint of the early and late arrival of the clock's rising edge
proc arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# the tree is built: no register hangs on a clock port's own net
foreach clock {clk pclk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "$clock drives $direct register clock pins without a tree"
  }
}

# registers by clock, without macros and clock gates
set registers [dict create]
foreach clock {clk pclk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst != "NULL" && [is_register $inst]} {
      dict set registers $clock [get_full_name $pin] [$inst getName]
    }
  }
}

# registers on port paths, through buffers and inverters
set port_registers [dict create]
set skipped {clk pclk rst_n presetn scan_en}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regsub {\[.*} $name ""] in $skipped || [string match scan_* $name]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$bterm getIoType] == "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] $name
        } elseif {[is_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    } else {
      set driver [driver_of $net]
      if {$driver == ""} {
        continue
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] $name
      } elseif {[is_buffer $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
}
if {[dict size $port_registers] == 0} {
  fail "no register found on a port path"
}

# registers that launch into each macro, back through any logic
proc launching_registers {macro} {
  set found {}
  set seen [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "clk" && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver == ""} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

set lines {}
lappend lines "clock tree check of $stage ($parasitics), functional mode"
lappend lines ""
lappend lines [format "%-5s %-6s %9s %9s %9s %9s %11s %11s" clock corner registers "min ps" "mean ps" "max ps" "port regs" "port off ps"]

set scenes {slow fast}
set means [dict create]
dict for {clock pins} $registers {
  foreach scene $scenes {
    set times {}
    set port_times {}
    dict for {pin inst} $pins {
      set time [arrival $pin $clock $scene]
      if {$time == ""} {
        fail "$pin has no arrival of $clock at $scene"
        continue
      }
      lappend times $time
      dict set means $clock $scene pins $inst $time
      if {[dict exists $port_registers $inst]} {
        lappend port_times $time
      }
    }
    if {[llength $times] == 0} {
      fail "$clock reaches no register at $scene"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_off 0.0
    foreach time $port_times {
      set port_off [expr {max($port_off, abs($time - $mean))}]
    }
    dict set means $clock $scene mean $mean
    lappend lines [format "%-5s %-6s %9d %9.1f %9.1f %9.1f %11d %11.1f" $clock $scene [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $port_times] $port_off]
    if {$mean <= 0.0} {
      fail "$clock has no insertion delay at $scene"
    }
    if {$port_off > $port_limit} {
      fail [format "%s port registers lie up to %.1f ps from the mean at %s, over %.1f ps" $clock $port_off $scene $port_limit]
    }
  }
}

# each macro no later than the registers that launch into it
lappend lines ""
lappend lines [format "%-32s %-6s %9s %13s %13s %10s  %s" macro corner "clock ps" "launching" "earliest ps" "margin ps" "earliest register"]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [find_macros]] {
  set clock_pin [get_pins [$macro getName]/clk]
  set launching [launching_registers $macro]
  if {[llength $launching] == 0} {
    fail "[$macro getName] has no launching register"
    continue
  }
  foreach scene $scenes {
    set macro_time [arrival $clock_pin clk $scene]
    set earliest ""
    set earliest_name ""
    foreach inst $launching {
      if {[dict exists $means clk $scene pins $inst]} {
        set time [dict get $means clk $scene pins $inst]
        if {$earliest == "" || $time < $earliest} {
          set earliest $time
          set earliest_name $inst
        }
      }
    }
    if {$macro_time == "" || $earliest == ""} {
      fail "[$macro getName] has no clk arrival at $scene"
      continue
    }
    set margin [expr {$earliest - $macro_time}]
    lappend lines [format "%-32s %-6s %9.1f %13d %13.1f %10.1f  %s" [$macro getName] $scene $macro_time \
      [llength $launching] $earliest $margin $earliest_name]
    if {$margin < 0.0} {
      fail [format "%s is clocked %.1f ps after its earliest launching register at %s" [$macro getName] [expr {-$margin}] $scene]
    }
  }
}

lappend lines ""
foreach failure $failures {
  lappend lines "fail: $failure"
}
if {[llength $failures] > 0} {
  lappend lines "clock tree check FAIL: [llength $failures] failed"
} else {
  lappend lines "clock tree check PASS"
}
set file [open $report_path w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {[llength $failures] > 0} {
  exit 1
}
