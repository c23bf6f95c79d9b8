set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes a mux-D scan flop of the same size and threshold, but for
# the two-flop reset synchronisers, whose asynchronous reset no scan flop has.
# DFFHQN and SDFH both store and drive the complement of D on QN, so the
# functional polarity stays as synthesized.

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set connections [dict create]
    foreach pin {CLK D QN} {
      dict set connections $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    if {![string match DFFASRHQN* [$master getName]] || ![regexp {(release_stage|rst_out_n)} $name]} {
      utl::error FLW 921 "Flop $name of [$master getName] has no scan twin."
    }
    lappend kept $name
  }
}

puts "Scan: $swapped flops replaced, [llength $kept] reset synchroniser flops kept"
foreach name $kept {
  puts "Scan: kept $name"
}
