source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ICU_BUILD)/placed.odb
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(SET_RC_TCL)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE RC
# The platform estimates clock wires at 51 ohm/um, more than any routing layer
# has. The tree is sized with the RC of M5 instead, which still reads a little
# above the extracted latency once the design is routed.
set_wire_rc -clock -layer M5

# RAM CLOCK PINS OFF
# The tree builder puts macro clock pins on a tree of their own and clocks them
# well ahead of the flops. The RAMs are taken off the clock here and hung on
# the register tree once it is built.
set root_net [[$block findBTerm clk] getNet]
set ram_pins {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend ram_pins $inst $iterm
    $iterm disconnect
  }
}
set ram_pin_count [llength [concat {*}[dict values $ram_pins]]]
if {[dict size $ram_pins] != 9 || $ram_pin_count != 17} {
  error "expected 17 clock pins on 9 RAMs, found $ram_pin_count on [dict size $ram_pins]"
}

# An inserted cell sits at the mean location of the cells it drives.
proc place_at_centroid {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

# CLOCK GATE CLONES
# A clock gate high in the tree gets its clock 150 to 190 ps before its
# flops, and its enable path loses that time. Each gate is therefore cloned
# into ICGx4 gates that each drive up to 32 flops directly, found by halving
# the gate's flops along the longer side of their box. The clones share the
# gate's enable and test enable, and the tree treats them as its sinks.
# Groups are also halved until their box is at most 30 um round, since 42
# clones of run cts-3 spread over wider boxes broke the 60 ps clock pin slew.
set gate_limit 32
set gate_span [expr {30 * $dbu}]
set clone_master [$db findMaster ICGx4_ASAP7_75t_SL]
proc halve {iterms limit span} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && $width + $height <= $span} {
    return [list $iterms]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 2}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 2}]
  return [concat [halve $first $limit $span] [halve $second $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach group [halve $sinks $gate_limit $gate_span] {
    if {$index == 0} {
      set clone $gate
      set net $gated_net
      $gate swapMaster $clone_master
    } else {
      set clone [odb::dbInst_create $block $clone_master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_${index}_net"]
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    place_at_centroid $clone $group
    incr index
  }
}
puts "CTS clock gates [llength $gates] clones $clone_count"

# SCAN ENABLE TREE
# The clones hang on the SE nets of their gates, so the buffers that placement
# put on scan_en end up driving clock gate pins all over the die (one BUFx16f
# drove 118 of them at 0.46 ns). That tree is taken out and scan_en is built
# again by region. Each clone and the flops it gates form one group, the free
# flops are halved as the clones are, and every group gets a buffer at its
# centroid. Trunk levels of up to 16 buffers are halved the same way. The
# nets stay plain signal nets, so repair_design and repair_timing size them.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads {}
set old_buffers {}
set queue [list $scan_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    } else {
      lappend scan_loads $iterm
    }
  }
}
foreach buffer $old_buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

set gate_groups {}
set free_loads {}
foreach iterm $scan_loads {
  set inst [$iterm getInst]
  set gate ""
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  } elseif {[set clock_pin [$inst findITerm CLK]] ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
    }
  }
  if {$gate eq ""} {
    lappend free_loads $iterm
  } else {
    dict lappend gate_groups $gate $iterm
  }
}
set scan_groups [dict values $gate_groups]
if {[llength $free_loads]} {
  lappend scan_groups {*}[halve $free_loads $gate_limit $gate_span]
}

set scan_leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
set scan_trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set scan_fanout 16
set scan_level 0
set scan_buffers 0
while {1} {
  set inputs {}
  set index 0
  foreach group $scan_groups {
    set master [expr {$scan_level ? $scan_trunk_master : $scan_leaf_master}]
    set buffer [odb::dbInst_create $block $master "scan_enable_${scan_level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${scan_level}_${index}_net"]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    place_at_centroid $buffer $group
    lappend inputs [$buffer findITerm A]
    incr index
  }
  incr scan_buffers $index
  puts "CTS scan enable level $scan_level buffers $index"
  if {[llength $inputs] == 1} {
    [lindex $inputs 0] connect $scan_net
    break
  }
  set scan_groups [halve $inputs $scan_fanout [expr {1 << 30}]]
  incr scan_level
}
puts "CTS scan enable loads [llength $scan_loads] removed [llength $old_buffers] buffers [expr {$scan_level + 1}] levels $scan_buffers buffers"
detailed_placement

# TREE
# The clock gates and the free flops are the sinks of one tree on clk, built
# with SLVT buffers to stay inside the insertion target. A BUFx12 leaf drives
# a cluster of up to 30 SDFH clock pins (0.43 fF each) within 30 um, the
# bounds of the clone groups. Clusters of 40 within 40 um routed to 65.9 ps
# of clock pin slew at TT in the crossbar (run route-2), where the estimate
# had 52.7 ps at SS. Only clk is listed, so the clones drive their flops with
# no buffer between.
set tree_buffer BUFx12_ASAP7_75t_SL
set strong_buffer BUFx24_ASAP7_75t_SL
clock_tree_synthesis \
  -clk_nets clk \
  -root_buf $strong_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# CLOCK ENTRY
# The SDC drives clk with a BUFx4, which is too weak for the long wire from the
# south pin to the tree roots near the centre. A BUFx24 at the pin takes over
# that wire. It is common to every sink, so skew does not change.
set entry_pin [lindex [[$block findBTerm clk] getBPins] 0]
set entry_box [$entry_pin getBBox]
set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$entry_box yMax] / double($dbu) + 1.0}]
insert_buffer -buffer_cell $strong_buffer -net clk -location [list $entry_x $entry_y] \
  -buffer_name clock_entry_buffer -net_name clock_entry
set entry_buffer [[lindex [$root_net getITerms] 0] getInst]
set entry_net [[$entry_buffer findITerm Y] getNet]
$entry_net setSigType CLOCK

# TREE QUERIES
# Leaves are the buffers and clock gates that drive flop clock pins. The walk
# from the clock entry passes clock gates only when asked, so a RAM is never
# hung below one.
proc tree_leaves {root_net through_gates} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        set drives_flops 1
        continue
      }
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {$through_gates && [string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      # Dummy loads that balance a level have no output net.
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    set driver [[$net getFirstOutput] getInst]
    if {$drives_flops && [regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Mean arrival and worst slew over the clock pins that a buffer drives, and
# the arrival at the input of the buffer given as entry (by default itself).
proc driver_timing {driver {entry ""}} {
  if {$entry eq ""} {
    set entry $driver
  }
  set total 0.0
  set count 0
  set slew 0.0
  foreach iterm [[[clock_output $driver] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [sta_pin $iterm]
    set total [expr {$total + [late_arrival $pin]}]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    incr count
  }
  set input [late_arrival [sta_pin [clock_input $entry]]]
  return [list [expr {$total / $count}] $slew $input]
}

proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::find_timing
}

# RAM CLOCK DRIVERS
# Each RAM gets a driver of its own beside its clock pins (a bank's two clock
# pins load 50 fF). A RAM can lie 100 um from the nearest leaf of the free
# tree, so a BUFx12 beside that leaf feeds the driver. The tree net then gets
# only a short branch, and the wire to the RAM has a buffer at each end. The
# feed starts on the leaf's input net, and the trim below picks its tap level
# and the driver's size.
set leaves [tree_leaves $entry_net 0]
if {![llength $leaves]} {
  error "no leaf of the free clock tree was found"
}
set strong_master [$db findMaster $strong_buffer]
set feed_master [$db findMaster $tree_buffer]
set halo [expr {round($::env(ICU_MACRO_HALO) * $dbu)}]
set ram_drivers {}
dict for {inst iterms} $ram_pins {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name "[$inst getName]_clock"
  set driver [odb::dbInst_create $block $strong_master "${name}_driver"]
  set feed [odb::dbInst_create $block $feed_master "${name}_feed"]
  set output_net [odb::dbNet_create $block "${name}_net"]
  set feed_net [odb::dbNet_create $block "${name}_feed_net"]
  $output_net setSigType CLOCK
  $feed_net setSigType CLOCK
  [$driver findITerm Y] connect $output_net
  foreach iterm $iterms {
    $iterm connect $output_net
  }
  [$feed findITerm Y] connect $feed_net
  [$driver findITerm A] connect $feed_net
  [$feed findITerm A] connect [[$nearest findITerm A] getNet]

  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$strong_master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $driver setLocation [expr {int($x)}] [expr {int($pin_y)}]
  $driver setPlacementStatus PLACED
  lassign [$nearest getLocation] x y
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  dict set ram_drivers $driver [list $feed $nearest]
}

# MIXED LEAVES
# The builder can leave flops on a net that also feeds lower buffers, where
# no size keeps their slew and arrival in line. Those flops move to a BUFx12
# of their own at their centroid, which the trim then treats as a leaf.
set tree_master [$db findMaster $tree_buffer]
foreach leaf [tree_leaves $entry_net 1] {
  set net [[clock_output $leaf] getNet]
  set flops {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $iterm
    } elseif {[regexp {^(BUF|ICG)} $master]} {
      incr buffers
    }
  }
  if {!$buffers} {
    continue
  }
  set split [odb::dbInst_create $block $tree_master "[$leaf getName]_flops"]
  set split_net [odb::dbNet_create $block "[$leaf getName]_flops_net"]
  $split_net setSigType CLOCK
  [$split findITerm A] connect $net
  [$split findITerm Y] connect $split_net
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $split_net
  }
  place_at_centroid $split $flops
  puts "CTS split [$leaf getName]: [llength $flops] flops moved below a leaf of their own"
}

# LEAF TRIM
# The tree builder balances its sinks only coarsely, and leaves far from the
# entry come late. Every leaf (buffer or clock gate) and RAM driver is timed
# at each trim size. Each leaf then takes the size that brings its sinks closest to a
# common target, the earliest arrival that the latest leaf can reach, and a
# leaf that stays more than 10 ps early at its slowest size gets a BUFx4f in
# front of it. Sizes whose sink slew at SS passes 55 ps are not used. The
# estimate reads the leaf wires with M5's resistance, and routed leaves read
# up to 1.27 times it at SS on gates (run layout-15, where a gate kept at
# 59.2 ps routed to 74.9 ps at SS and 61.5 ps at TT, over the 60 allowed).
set all_leaves [tree_leaves $entry_net 1]
set trimmed [concat $all_leaves [dict keys $ram_drivers]]
set trim_sizes {BUFx24 BUFx16f BUFx12 BUFx8 BUFx6f BUFx4f}
set gate_sizes {ICGx5 ICGx4 ICGx3 ICGx2 ICGx1 ICGx1}
set slew_limit 55.0
set delays {}
set original {}
foreach driver $trimmed {
  dict set original $driver [$driver getMaster]
}
proc time_sizes {drivers} {
  global db trim_sizes gate_sizes ram_drivers slew_limit delays
  foreach size $trim_sizes gate_size $gate_sizes {
    set buffer_size [$db findMaster ${size}_ASAP7_75t_SL]
    set gate_size [$db findMaster ${gate_size}_ASAP7_75t_SL]
    foreach driver $drivers {
      $driver swapMaster [expr {[string match ICG* [[$driver getMaster] getName]] ? $gate_size : $buffer_size}]
    }
    update_clock_timing
    foreach driver $drivers {
      set entry $driver
      if {[dict exists $ram_drivers $driver]} {
        set entry [lindex [dict get $ram_drivers $driver] 0]
      }
      lassign [driver_timing $driver $entry] sinks slew input
      if {$slew <= $slew_limit} {
        dict set delays $driver [$driver getMaster] [expr {$sinks - $input}]
      }
    }
  }
}
time_sizes $trimmed

# A clock gate whose sinks break the slew limit at every size is split: half
# of its flops, cut along the longer side of their box, move to a second gate
# beside them on the same clock, enable and test enable, and both are timed
# again. In run layout-14 a gate with 30 flops in a 29 um box carried 26.6 fF
# and broke the limit at TT after routing.
set split_count 0
foreach driver $trimmed {
  if {[dict exists $delays $driver] || ![string match ICG* [[dict get $original $driver] getName]]} {
    continue
  }
  set gated_net [[$driver findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  lassign [halve $sinks [expr {([llength $sinks] + 1) / 2}] [expr {1 << 30}]] first second
  set split [odb::dbInst_create $block $clone_master "[$driver getName]_split"]
  foreach pin {CLK ENA SE} {
    [$split findITerm $pin] connect [[$driver findITerm $pin] getNet]
  }
  set split_net [odb::dbNet_create $block "[$gated_net getName]_split_net"]
  $split_net setSigType CLOCK
  [$split findITerm GCLK] connect $split_net
  foreach group [list $first $second] gate [list $driver $split] {
    if {$gate eq $split} {
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $split_net
      }
    }
    place_at_centroid $gate $group
  }
  dict set original $split $clone_master
  lappend trimmed $split
  lappend all_leaves $split
  time_sizes [list $driver $split]
  puts "CTS split [$driver getName]: [llength $first] and [llength $second] flops"
  incr split_count
}
puts "CTS split gates $split_count"

# A leaf that breaks the slew limit at every size keeps the builder's size
# and stays out of the trim.
set kept {}
foreach driver $trimmed {
  if {[dict exists $delays $driver]} {
    lappend kept $driver
  } elseif {[dict exists $ram_drivers $driver]} {
    error "no size keeps the slew of RAM clock driver [$driver getName] within $slew_limit ps"
  } else {
    $driver swapMaster [dict get $original $driver]
    puts "CTS untrimmed [$driver getName]: sink slew above $slew_limit ps at every size"
  }
}
set trimmed $kept
set all_leaves [lmap driver $all_leaves {expr {[dict exists $delays $driver] ? $driver : [continue]}}]

# Taps for a RAM feed: the buffers from its nearest leaf up to the entry,
# where the feed's input joins the buffer's input net. A padded leaf and a pad
# below another pad are passed over, so that no pad drives a feed.
proc ram_taps {leaf} {
  global entry_buffer padded pad_cells
  set taps {}
  set buffer $leaf
  while {[string match BUF* [[$buffer getMaster] getName]] && $buffer ne $entry_buffer} {
    set upstream [[[$buffer findITerm A] getNet] getFirstOutput]
    if {[lsearch -exact $padded $buffer] < 0
        && ($upstream eq "NULL" || [lsearch -exact $pad_cells [$upstream getInst]] < 0)} {
      lappend taps $buffer
    }
    if {$upstream eq "NULL"} {
      break
    }
    set buffer [$upstream getInst]
  }
  return $taps
}

# Leaves first, in four rounds, since a new size also changes the load on the
# level above. A leaf that is still early after its pad gets one more in the
# next round. Clones of one or two flops stayed 30 ps early behind a single
# pad in run cts-4 and set the skew.
set pad_master [$db findMaster BUFx4f_ASAP7_75t_SL]
foreach driver $trimmed {
  $driver swapMaster [expr {[string match ICG* [[$driver getMaster] getName]] ? $clone_master : $tree_master}]
}
set target ""
set padded {}
set pad_cells {}
for {set round 0} {$round < 4} {incr round} {
  update_clock_timing
  set inputs {}
  foreach driver $all_leaves {
    dict set inputs $driver [lindex [driver_timing $driver] 2]
  }
  if {$target eq ""} {
    set target 0.0
    foreach driver $all_leaves {
      set earliest [tcl::mathfunc::min {*}[dict values [dict get $delays $driver]]]
      set target [expr {max($target, [dict get $inputs $driver] + $earliest)}]
    }
  }

  set pads 0
  foreach driver $all_leaves {
    set input [dict get $inputs $driver]
    set best ""
    dict for {master delay} [dict get $delays $driver] {
      set error [expr {abs($input + $delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    $driver swapMaster $best
    set latest [expr {$input + [tcl::mathfunc::max {*}[dict values [dict get $delays $driver]]]}]
    if {$latest < $target - 10.0} {
      set leaf_input [clock_input $driver]
      set parent_net [$leaf_input getNet]
      set pad_name "[$driver getName]_pad"
      if {[lsearch -exact $padded $driver] >= 0} {
        append pad_name "_$round"
      }
      set pad [odb::dbInst_create $block $pad_master $pad_name]
      set pad_net [odb::dbNet_create $block "${pad_name}_net"]
      $pad_net setSigType CLOCK
      $leaf_input disconnect
      $leaf_input connect $pad_net
      [$pad findITerm A] connect $parent_net
      [$pad findITerm Y] connect $pad_net
      lassign [$driver getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      if {[lsearch -exact $padded $driver] < 0} {
        lappend padded $driver
      }
      lappend pad_cells $pad
      incr pads
    }
  }

  puts [format "CTS trim round %d target_ps %.1f pads %d" $round $target $pads]
}

# Then the RAMs. Each feed moves beside the buffer it taps, so the tree net
# gets only a short branch and the feed takes the wire to the driver. Every
# RAM is timed on each tap level with a BUFx24 driver, and then takes the
# level and driver size closest to the target. Run cts-3 aimed them 10 ps
# early for hold at the RAM inputs, and that alone took skew with the RAM pins
# to 43 ps against 40.
set ram_target $target
set tap_lists {}
dict for {driver stages} $ram_drivers {
  dict set tap_lists $driver [ram_taps [lindex $stages 1]]
  $driver swapMaster $strong_master
}
set ram_arrivals {}
for {set level 0} {$level < 5} {incr level} {
  set tried 0
  dict for {driver stages} $ram_drivers {
    set feed [lindex $stages 0]
    set tap [lindex [dict get $tap_lists $driver] $level]
    if {$tap eq ""} {
      continue
    }
    set input [$feed findITerm A]
    $input disconnect
    $input connect [[$tap findITerm A] getNet]
    lassign [$tap getLocation] x y
    $feed setLocation $x $y
    incr tried
  }
  if {!$tried} {
    break
  }
  update_clock_timing
  dict for {driver stages} $ram_drivers {
    set tap [lindex [dict get $tap_lists $driver] $level]
    if {$tap ne ""} {
      dict set ram_arrivals $driver $tap [lindex [driver_timing $driver] 0]
    }
  }
}
set ram_error 0.0
dict for {driver stages} $ram_drivers {
  set feed [lindex $stages 0]
  set reference [dict get $delays $driver $strong_master]
  set best ""
  dict for {tap arrival} [dict get $ram_arrivals $driver] {
    dict for {master delay} [dict get $delays $driver] {
      set error [expr {abs($arrival + $delay - $reference - $ram_target)}]
      if {$best eq "" || $error < $best_error} {
        set best [list $tap $master]
        set best_error $error
      }
    }
  }
  lassign $best tap master
  set input [$feed findITerm A]
  $input disconnect
  $input connect [[$tap findITerm A] getNet]
  lassign [$tap getLocation] x y
  $feed setLocation $x $y
  $driver swapMaster $master
  set ram_error [expr {max($ram_error, $best_error)}]
}
puts [format "CTS ram target_ps %.1f worst_error_ps %.1f" $ram_target $ram_error]
global_connect

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# TIMING REPAIR
# The clones' enable nets are buffered first, with the test inputs free so
# that the scan enable tree is checked and sized too. Setup is then
# repaired in the functional mode as the SDC states it, and hold with both
# test inputs free, so that the shift paths (QN to SI) get their buffers. The
# RAM inputs need 50 ps of hold at every corner with all their pins on one
# edge, and hold reads a few ps worse on routed parasitics than here, so hold
# is repaired with a margin. Setup repair is capped at 1,500 moves (about 30
# minutes); global routing repairs again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -max_iterations 1500 -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

# FIGURES
# In the functional mode, as the SDC sets it.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "CTS %s %s worst_slack_ps %s tns_ps %s" $corner $check \
      [sta::format_time [sta::worst_slack_scene $scene $side] 1] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]]
  }
}

write_db $::env(ICU_BUILD)/cts.odb
