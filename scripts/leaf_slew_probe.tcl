# Clock leaf probe: the worst clock pin slew below each clock gate or buffer that drives flops.
# PROBE_STAGE=cts times cts.odb on placement estimates (clock wires with M5's resistance);
# otherwise PROBE_DB and PROBE_SPEF name a routed database and its extraction. Writes PROBE_OUT.
# Run with: make -f flow/flow.mk flow_script FLOW_SCRIPT=$PWD/scripts/leaf_slew_probe.tcl CORNERS=slow FLOW_THREADS=1
source $::env(PROJECT_ROOT)/flow/libraries.tcl
set stage $::env(PROBE_STAGE)
if {$stage eq "cts"} {
  read_db $::env(ICU_BUILD)/cts.odb
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_db $::env(PROBE_DB)
  set ::clock_tree_built 1
  read_spef $::env(PROBE_SPEF)
  read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
}
sta::find_timing
set out [open $::env(PROBE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] && ![string match BUF* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set slew 0.0
    set flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set lm [[[$load getInst] getMaster] getName]
      if {(![string match SDF* $lm] && ![string match DFF* $lm]) || [[$load getMTerm] getName] ne "CLK"} continue
      set pin [get_pins -quiet [$load getName /]]
      if {$pin eq ""} continue
      set slew [expr {max($slew, [get_property $pin slew_max])}]
      incr flops
    }
    if {$flops > 0} {
      puts $out [format "%s %s %d %.2f" [$inst getName] $master $flops $slew]
    }
  }
}
close $out
