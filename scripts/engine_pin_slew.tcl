# ============================================================================
# engine_pin_slew.tcl : slew at the engines' input pins
# ============================================================================
set corner  $::env(SLEW_CORNER)
set summary $::env(SLEW_SUMMARY)
set pin_list [file rootname $summary]_pins.txt
set failures {}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The data slew limit in ps, the kit's Liberty max_transition for its
# cells' pins. Sign-off holds every standard-cell pin to it, but the
# engine's timing view carries no max_transition, so sign-off does not
# judge the engines' own pins.
set slew_limit 320.0
set engine_count 4

file mkdir [file dirname $summary]
set summary_file [open $summary w]
proc figure {key value} {
  global summary_file
  puts $summary_file "$key $value"
  puts [format "%-40s %s" $key $value]
}

# A check that cannot finish fails with its reason in the summary.
proc stop {message} {
  global summary_file corner
  puts "engine_pin_slew: $message"
  puts $summary_file "failure $message"
  close $summary_file
  puts "ENGINE PIN SLEW FAIL ($corner)"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    stop "missing file $path"
  }
}

# ----------------------------------------------------------------------------
# Database and views
# ----------------------------------------------------------------------------
need $::env(SLEW_DB)
read_db $::env(SLEW_DB)
set block [ord::get_db_block]
if {[$block getName] ne "dat_tile"} {
  stop "the database holds [$block getName], not dat_tile"
}

set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      stop "no single $part ${vt}VT library of corner $corner"
    }
    read_liberty $lib
  }
}
foreach lib $::env(SLEW_MACRO_LIBS) {
  need $lib
  read_liberty $lib
}
if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
  stop "time unit is [sta::unit_scale time] s, not 1 ps"
}

# Func mode with the tree built, as the clock trees are judged
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
need $::env(SLEW_SDC)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Sign-off's SPEF of the flat tile may name its divider '|', so that the
# slashes in flat names stay part of them.
set spef $::env(SLEW_SPEF)
need $spef
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
figure corner $corner
figure parasitics spef

# Drivers that the SPEF left out, in whole or in part
set unannotated {}
set annotation_file [file rootname $summary]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    dict set unannotated $name 1
  } elseif {![regexp {^(Found \d+ (partially )?unannotated drivers\.|  \S+|)$} $line]} {
    stop "report_parasitic_annotation line not understood: $line"
  }
}
close $channel

# ----------------------------------------------------------------------------
# Engine input pins
# ----------------------------------------------------------------------------
set engines [get_cells -quiet -filter "ref_name == dat_engine"]
figure engines [llength $engines]
if {[llength $engines] != $engine_count} {
  stop "[llength $engines] dat_engine instances, not $engine_count"
}

# The clock pin is left out, because the clock trees' check holds it to
# their own targets.
set judged {}
foreach engine $engines {
  set inputs [get_pins -quiet -of_objects $engine -filter "direction == input"]
  set count 0
  foreach pin $inputs {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    lappend judged $pin
    incr count
  }
  figure [get_full_name $engine].pins $count
  if {$count == 0} {
    stop "[get_full_name $engine] has no input pin"
  }
}

# ----------------------------------------------------------------------------
# Slew per pin
# ----------------------------------------------------------------------------
set over {}
set over_nets {}
set bare 0
set worst {}
foreach pin $judged {
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    lappend failures "$name has no net"
    continue
  }

  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    lappend failures "$name has [expr {[llength $drivers] + [llength $ports]}] drivers"
    continue
  }
  if {[llength $drivers] == 1} {
    set driver [get_full_name $drivers]
    set master [get_property [get_cells -of_objects $drivers] ref_name]
  } else {
    set driver [get_full_name $ports]
    set master port
  }
  if {[dict exists $unannotated $driver]} {
    incr bare
    continue
  }

  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]
      || $rise <= 0.0 || $fall <= 0.0 || $rise > 1e6 || $fall > 1e6} {
    lappend failures "$name has no slew (rise $rise, fall $fall)"
    continue
  }
  set slew [expr {max($rise, $fall)}]
  set edge [expr {$rise >= $fall ? "rise" : "fall"}]
  set row [list $name $slew $edge $driver $master [get_full_name $net]]
  if {$worst eq "" || $slew > [lindex $worst 1]} {
    set worst $row
  }
  if {$slew > $slew_limit} {
    lappend over $row
    dict set over_nets [get_full_name $net] 1
  }
}

figure unannotated_pins $bare
if {$bare > 0} {
  lappend failures "$bare engine input pins hang on nets without parasitics"
}
if {$worst eq ""} {
  stop "no engine input pin has a slew"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
lassign $worst worst_pin worst_slew worst_edge worst_driver worst_master worst_net
figure limit [format %.1f $slew_limit]
figure pins_judged [llength $judged]
figure pins_over_limit [llength $over]
figure nets_over_limit [dict size $over_nets]
figure worst_pin $worst_pin
figure worst_slew [format %.1f $worst_slew]
figure worst_edge $worst_edge
figure worst_driver $worst_driver
figure worst_master $worst_master
figure worst_net $worst_net
foreach engine $engines {
  set instance [get_full_name $engine]
  set count 0
  foreach row $over {
    if {[string match $instance/* [lindex $row 0]]} {
      incr count
    }
  }
  figure $instance.pins_over_limit $count
}
if {[llength $over] > 0} {
  lappend failures [format "%d engine input pins on %d nets over the slew limit of %.1f ps, worst %s at %.1f ps from %s (%s)" \
    [llength $over] [dict size $over_nets] $slew_limit $worst_pin $worst_slew $worst_driver $worst_master]
}

# Pins over the limit, worst first
set channel [open $pin_list w]
puts $channel [format "%-36s %9s %-5s %-40s %-24s %s" pin slew_ps edge driver master net]
foreach row [lsort -real -decreasing -index 1 $over] {
  lassign $row name slew edge driver master net
  puts $channel [format "%-36s %9.1f %-5s %-40s %-24s %s" $name $slew $edge $driver $master $net]
}
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "engine_pin_slew: $failure"
  puts $summary_file "failure $failure"
}
close $summary_file
if {[llength $failures] > 0} {
  puts "ENGINE PIN SLEW FAIL ($corner)"
  exit 1
}
puts "ENGINE PIN SLEW PASS ($corner)"
