source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(ICU_SCAN_CELL)]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP TO SCAN FLOPS
# scan_replace fails on this kit, so each flop is rebuilt here under its own
# name. SDFHx1 has QN only. A DFFHQN maps pin for pin, and a DFFHQx4 gets an
# inverter after QN to keep its Q. Any other register (asynchronous reset,
# falling edge, latch) has no scan twin here and stops the stage.
set swapped 0
set inverted 0
foreach cell [all_registers -cells] {
  set old [sta::sta_to_db_inst $cell]
  set old_master [[$old getMaster] getName]
  if {[string match ICG* $old_master] || [[$old getMaster] isBlock]} {
    continue
  }
  if {![regexp {^DFFH(QN|Q)x[0-9]_ASAP7} $old_master -> output]} {
    error "register [$old getName] ($old_master) has no scan replacement"
  }
  set name [$old getName]
  set clock_net [[$old findITerm CLK] getNet]
  set data_net [[$old findITerm D] getNet]
  set output_net [[$old findITerm $output] getNet]
  $old rename "${name}_unscanned"
  set new [odb::dbInst_create $block $scan_master $name]
  [$new findITerm CLK] connect $clock_net
  [$new findITerm D] connect $data_net
  [$new findITerm SE] connect $scan_enable
  if {$output eq "QN"} {
    if {$output_net ne "NULL"} {
      [$new findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$new findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output_net
    incr inverted
  }
  odb::dbInst_destroy $old
  incr swapped
}
puts "SCAN flops_swapped $swapped"
puts "SCAN outputs_inverted $inverted"
if {$swapped == 0} {
  error "no flop was swapped"
}

write_db $::env(ICU_BUILD)/scan.odb
