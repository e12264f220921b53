source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_4_eco.odb
read_sdc $::env(ACQ_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set db [ord::get_db]

# The port delays count from the mean clock arrival, whose reference pin the
# SDC picks from the annotated arrivals, so the SDC is read again after the
# parasitics, and then the parasitics again.
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
  }
  read_sdc $::env(ACQ_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
  }
}
read_parasitics

proc hold_report {label} {
  puts "ECO HOLD $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
hold_report before

# HOLD BY VT
# The route of every net moves hold by a few ps either way, and a buffer
# would need new routing. A miss takes a slower Vt on the cell that drives
# its endpoint, or, where that cell has none or is a register, on the
# register that launches the path, if the cell keeps 30 ps of setup slack.
# Vt variants share their pins, so the wires stay valid and the extraction
# stands. No extraction runs here, so the router's patches stay too.
proc slower {master} {
  set name [$master getName]
  set next ""
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} next]} {
    regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} next
  }
  if {$next eq "" || $next eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $next]
}

proc setup_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin $::env(ECO_VT_HOLD_MARGIN)
set swaps {}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend misses [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]]
  }
  foreach miss $misses {
    lassign $miss endpoint startpoint slack
    set net [get_nets -quiet -of_objects $endpoint]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set candidates {}
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {![[$inst getMaster] isSequential]} {
        lappend candidates $inst
      }
    }
    set launch [get_cells -quiet -of_objects $startpoint]
    if {$launch ne ""} {
      lappend candidates [sta::sta_to_db_inst $launch]
    }
    foreach inst $candidates {
      set master [slower [$inst getMaster]]
      if {$master eq "NULL" || [setup_slack $inst] < 30} {
        continue
      }
      puts [format "ECO HOLD: %s at %.1f ps, %s from %s to %s" [get_full_name $endpoint] $slack \
        [$inst getName] [[$inst getMaster] getName] [$master getName]]
      lappend swaps [list [$inst getName] [[$inst getMaster] getName] [$master getName]]
      $inst swapMaster $master
      incr changed
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts "ECO HOLD: [llength $swaps] cells swapped"
hold_report after
puts "ECO HOLD electrical: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_4_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
puts "ECO HOLD DONE"
