source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/5_eco1_route.odb
read_sdc $::env(ACQ_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]

# FILL BACK
# Every fill cell of 1.0 goes back under its own name, and the rest of each
# run that a new gate took is filled from the largest cell of the same Vt
# down.
set fill_file [open $::env(RESULTS_DIR)/5_eco1_fill.txt]
set fill 0
set gaps {}
while {[gets $fill_file line] >= 0} {
  set cell [lassign $line kind]
  if {$kind eq "fill"} {
    lassign $cell name master x y orient status
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
      error "ECO: cannot put back fill cell $name"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr fill
  } elseif {$kind eq "gap"} {
    lappend gaps $cell
  } else {
    error "ECO: unknown line in 5_eco1_fill.txt: $line"
  }
}
close $fill_file
puts "ECO: $fill fill cells are back"

set added 0
foreach gap $gaps {
  lassign $gap x end y orient vt
  set masters {}
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    set master [$db findMaster ${size}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "ECO: no fill cell ${size}_ASAP7_75t_$vt"
    }
    lappend masters $master
  }
  while {$x < $end} {
    set placed 0
    foreach master $masters {
      if {$x + [$master getWidth] <= $end} {
        set inst [odb::dbInst_create $block $master ECO1_FILLER_$added]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "ECO: ECO1_FILLER_%d %s at %.3f %.3f" $added [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        incr x [$master getWidth]
        incr added
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "ECO: a gap of [expr {$end - $x}] DBU at $x $y takes no fill cell"
    }
  }
}
puts "ECO: $added fill cells close the gaps beside the new gates"
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database is written first.
# The names are those that the flow's Vt-swap stage reads, which repairs
# what the route leaves (flow/common/eco_vt.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/5_4_eco.sdc

# AFTER
# The port delays count from the mean clock arrival, whose reference pin the
# SDC picks from the annotated arrivals, so the SDC is read again after the
# parasitics, and then the parasitics again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}
read_sdc $::env(ACQ_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_after.spef
}

puts "ECO after"
puts "ECO electrical: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  foreach register [list {u_bridge.state_q\[0\]$_SDFFE_PN0P_} {u_bridge.state_q\[1\]$_SDFFE_PN0P_} {u_bridge.bank_win_req$_SDFF_PN0_}] {
    report_checks -corner $corner -path_delay min_max -to [get_pins "$register/D"] -format end -digits 1
  }
}
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -through [get_pins u_eco1_*/Y] -digits 1
  report_checks -corner $corner -path_delay min -through [get_pins u_eco1_*/Y] -digits 1
}
puts "ECO DONE"
