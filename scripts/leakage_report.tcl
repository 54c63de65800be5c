proc fail {message} {
  puts "LEAKAGE FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set input [setting ICU_LEAKAGE_INPUT]
set activity [setting ICU_LEAKAGE_ACTIVITY]
set output [setting ICU_LEAKAGE_OUTPUT]
foreach file [list $input $activity] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
file mkdir $output

# MACRO VIEWS
# The kit's macro views give the read data a clock-edge arc, and the timer
# carries no activity across it, so the cells behind the read data would get
# no duty and no leakage. Session copies make that arc combinational. They
# keep the macros' leakage, which is a single typical figure per macro.
set macro_files {}
foreach file [setting ADDITIONAL_LIBS] {
  if {![file isfile $file]} {
    fail "no Liberty file $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set edges [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
  set copy $output/[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  puts "LEAKAGE macro view $file: $edges clock-edge arcs made combinational"
  lappend macro_files $copy
}

# LIBERTY
# SS is the flow's slow corner (WC_NLDM_LIB_FILES, 100 C), TT the typical
# one. The SRAM macros have typical views only, so both corners read the same
# macro files and the macros' figure does not change with the corner.
set corners {ss tt}
set corner_files [dict create \
  ss [concat [setting WC_NLDM_LIB_FILES] $macro_files] \
  tt [concat [setting TC_NLDM_LIB_FILES] $macro_files]]

define_corners {*}$corners
set listing [open $output/libraries.tsv w]
foreach corner $corners {
  set libraries($corner) {}
  foreach file [dict get $corner_files $corner] {
    if {![file isfile $file]} {
      fail "no Liberty file $file"
    }
    set before [get_libs -quiet *]
    if {[catch {read_liberty -corner $corner $file} message]} {
      fail "cannot read $file: $message"
    }
    set added {}
    foreach library [get_libs -quiet *] {
      if {$library ni $before} {
        lappend added $library
      }
    }
    if {[llength $added] != 1} {
      fail "$file gave [llength $added] libraries instead of one"
    }
    lappend libraries($corner) [lindex $added 0]
    puts $listing "$corner\t$file"
  }
}
close $listing

proc has_liberty {corner master} {
  foreach library $::libraries($corner) {
    if {[$library find_liberty_cell $master] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# DESIGN AND ACTIVITY
# The activity file of a sign-off run sets the workload's toggle rate and
# duty on every pin and port by name. The duty weighs the kit's
# state-dependent leakage.
if {[catch {read_db $input} message]} {
  fail "cannot read $input: $message"
}
# The file keeps its table in the namespace that sign-off's sessions create.
namespace eval ::so {}
if {[catch {source $activity} message]} {
  fail "cannot apply $activity: $message"
}

# INSTANCES
# Taps and fillers have no Liberty in the kit and are counted apart. Every
# other instance must have a cell in the libraries of both corners, because
# the timer would otherwise take the cell of the other corner without a word.
set counts [dict create standard 0 macro 0 physical 0]
set without_activity 0
set checked_pins 0
set known [dict create]
set rows {}
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  set type [[[sta::sta_to_db_inst $inst] getMaster] getType]
  if {$type eq "BLOCK"} {
    set class macro
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr counts physical
    continue
  } elseif {[string match CORE* $type]} {
    set class standard
  } else {
    fail "instance [get_full_name $inst] of $master has LEF class $type"
  }
  dict incr counts $class

  if {![dict exists $known $master]} {
    foreach corner $corners {
      if {![has_liberty $corner $master]} {
        fail "no Liberty cell for $master at $corner"
      }
    }
    dict set known $master 1
  }

  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr checked_pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      incr without_activity
      if {$without_activity <= 10} {
        puts "LEAKAGE no workload activity on [get_full_name $pin]"
      }
    }
  }
  lappend rows [list $inst [string map {\\ {}} [get_full_name $inst]] $master $class]
}

puts "LEAKAGE instances standard [dict get $counts standard] macro [dict get $counts macro] physical [dict get $counts physical]"
puts "LEAKAGE pins $checked_pins without workload activity $without_activity"
if {$checked_pins == 0} {
  fail "no signal pin in $input"
}
if {$without_activity > 0} {
  fail "$without_activity of $checked_pins pins have no activity from $activity"
}

# LEAKAGE PER CORNER
# One pass per corner. A version that asked for both corners instance by
# instance did not finish in 30 minutes, and a pass takes about a minute.
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set values {}
  foreach row $rows {
    lappend values [lindex [sta::instance_power [lindex $row 0] $scene] 2]
  }
  set leakage($corner) $values
  puts "LEAKAGE corner $corner done"
}

set table [open $output/instances.tsv w]
puts $table "instance\tmaster\tclass\tss_w\ttt_w"
foreach row $rows ss_value $leakage(ss) tt_value $leakage(tt) {
  puts $table [join [list {*}[lrange $row 1 end] $ss_value $tt_value] \t]
}
close $table
puts "LEAKAGE SESSION DONE"
