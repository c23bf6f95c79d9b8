# Pins land on the nearest free track, which place_pin reports for each.
suppress_message PPL 70

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $microns}]
set die_y1 [expr {double([$die yMax]) / $microns}]

# ports by bus, bits in ascending order
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict set buses $bus $bit $name
}

proc bus_bits {buses bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names [dict get $buses $bus $bit]
  }
  return $names
}

# Each slot of a bus holds an equal share of its bits.
proc slot_bits {buses bus slot slots} {
  set width [dict size [dict get $buses $bus]]
  return [bus_bits $buses $bus [expr {$slot * $width / $slots}] [expr {$width / $slots}]]
}

proc whole_bus {buses bus} {
  return [bus_bits $buses $bus 0 [dict size [dict get $buses $bus]]]
}

# Pins are spread evenly over the stretch, alternating between the layers.
proc place_edge {edge names from to layers die_x1 die_y1} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list $along $die_y1] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# stretches between the bank columns, and the west window between banks 0 and 1
set macro_boxes [dict create]
foreach inst [find_macros] {
  regexp {bank[^0-9.]*([0-9]+)} [$inst getName] -> bank
  set box [$inst getBBox]
  foreach {key value} [list x0 [$box xMin] y0 [$box yMin] x1 [$box xMax] y1 [$box yMax]] {
    set value [expr {double($value) / $microns}]
    if {![dict exists $macro_boxes $bank $key]} {
      dict set macro_boxes $bank $key $value
    } elseif {$key == "x0" || $key == "y0"} {
      dict set macro_boxes $bank $key [expr {min($value, [dict get $macro_boxes $bank $key])}]
    } else {
      dict set macro_boxes $bank $key [expr {max($value, [dict get $macro_boxes $bank $key])}]
    }
  }
}
set centre_x0 [expr {[dict get $macro_boxes 2 x1] + 2}]
set centre_x1 [expr {[dict get $macro_boxes 5 x0] - 2}]
set window_y0 [expr {[dict get $macro_boxes 1 y1] + 2}]
set window_y1 [expr {[dict get $macro_boxes 0 y0] - 2}]

# north: lookups and results, slot by slot
set north {}
for {set slot 0} {$slot < 3} {incr slot} {
  foreach bus {disp_valid disp_pc ren_valid ren_predict ren_granted ren_hit ren_class ren_conf
               ren_stride ren_value ren_cvu_valid ren_cvu_hit ren_cvu_preg ren_cvu_index} {
    lappend north {*}[slot_bits $buses $bus $slot 3]
  }
}
place_edge north $north $centre_x0 $centre_x1 {M5 M7} $die_x1 $die_y1

# south: training slot by slot, then load searches, stores, insert and frees
set south {}
for {set slot 0} {$slot < 3} {incr slot} {
  foreach bus {wb_valid wb_granted wb_hit wb_class wb_conf wb_stride wb_pc wb_value wb_pred_value} {
    lappend south {*}[slot_bits $buses $bus $slot 3]
  }
}
for {set slot 0} {$slot < 3} {incr slot} {
  foreach bus {lsu_ld_valid lsu_ld_addr lsu_ld_offset lsu_ld_size lsu_ld_signed} {
    lappend south {*}[slot_bits $buses $bus $slot 3]
  }
}
for {set slot 0} {$slot < 2} {incr slot} {
  foreach bus {lsu_st_valid lsu_st_line lsu_st_addr} {
    lappend south {*}[slot_bits $buses $bus $slot 2]
  }
}
foreach bus {lsu_ins_valid lsu_ins_slot lsu_ins_preg lsu_ins_index} {
  lappend south {*}[whole_bus $buses $bus]
}
for {set slot 0} {$slot < 3} {incr slot} {
  foreach bus {lsu_free_valid lsu_free_preg} {
    lappend south {*}[slot_bits $buses $bus $slot 3]
  }
}
# Wires from pins below the keep-out turn along its south edge and crowd it,
# so the south pins leave out the stretch below it.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set gap_x0 [expr {double([$keepout xMin]) / $microns - 2}]
set gap_x1 [expr {double([$keepout xMax]) / $microns + 2}]
set west_share [expr {($gap_x0 - $centre_x0) / ($gap_x0 - $centre_x0 + $centre_x1 - $gap_x1)}]
set split [expr {round([llength $south] * $west_share)}]
place_edge south [lrange $south 0 [expr {$split - 1}]] $centre_x0 $gap_x0 {M5 M7} $die_x1 $die_y1
place_edge south [lrange $south $split end] $gap_x1 $centre_x1 {M5 M7} $die_x1 $die_y1

# west, from the south: scan chains in chain order, clocks and resets, APB
set west {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend west [dict get $buses scan_in $chain] [dict get $buses scan_out $chain]
}
lappend west scan_en rst_n clk pclk presetn
foreach bus {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr} {
  lappend west {*}[whole_bus $buses $bus]
}
place_edge west $west $window_y0 $window_y1 {M4 M6} $die_x1 $die_y1

# every port has a place
set placed [concat $north $south $west]
dict for {bus bits} $buses {
  dict for {bit name} $bits {
    if {[lsearch -exact $placed $name] < 0} {
      utl::error FLW 911 "Port $name has no edge."
    }
  }
}
