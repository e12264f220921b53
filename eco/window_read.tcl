source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_START_DB)
read_sdc $::env(ACQ_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driver"
}

proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc report_window_paths {label} {
  puts "ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  foreach corner {slow fast} {
    foreach register $::targets {
      report_checks -corner $corner -path_delay min_max -to [get_pins "$register/D"] -format end -digits 1
    }
  }
}

# The port delays count from the mean clock arrival, whose reference pin the
# SDC picks from the annotated arrivals, so the SDC is read again after the
# parasitics, and then the parasitics again.
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(ACQ_SDC_FILE)
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# BEFORE
# The start database's own extraction gives the 1.0 timing of the changed cone.
read_parasitics $::env(ECO_START_SPEF)
set targets [list {u_bridge.state_q\[0\]$_SDFFE_PN0P_} {u_bridge.state_q\[1\]$_SDFFE_PN0P_} {u_bridge.bank_win_req$_SDFF_PN0_}]
report_window_paths before
foreach register $targets {
  report_checks -corner slow -path_delay max -to [get_pins "$register/D"] -fields {slew cap input_pins} -digits 1
}

# NETLIST CHANGE
# A read that win_req withdraws in WIN_WAIT (state_q 01) leaves for WIN_IDLE
# (00) without issuing, so the next state of both state bits and of
# bank_win_req is ANDed with keep = ~s0 | s1 | win_req. The registers give QN
# only, so keep = QN0 | NAND2(QN1, win_req QN).
set state_0 [find_inst [lindex $targets 0]]
set state_1 [find_inst [lindex $targets 1]]
set bank_req [find_inst [lindex $targets 2]]
set request [find_inst {u_regs.win_req$_SDFFE_PN0P_}]
set state_0_n [pin_net $state_0 QN]
set state_1_n [pin_net $state_1 QN]
set request_n [pin_net $request QN]

# Each gate goes in where the next state leaves its logic. bank_win_req sits
# beside the bank, 280 um east of the bridge, and takes its next state
# through a chain of buffers, so its gate drives the first buffer.
proc cut_point {register} {
  set term [$register findITerm D]
  while 1 {
    set driver [net_driver [$term getNet]]
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} {
      return $term
    }
    set term [$inst findITerm A]
  }
}

set added {}
proc add_cell {master name} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  lappend ::added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

set either [add_net eco1_bank_or_request]
set either_gate [add_cell NAND2x1_ASAP7_75t_R u_eco1_bank_or_request]
[$either_gate findITerm A] connect $state_1_n
[$either_gate findITerm B] connect $request_n
[$either_gate findITerm Y] connect $either

foreach register $targets name {eco1_state_0_next eco1_state_1_next eco1_bank_req_next} {
  set term [cut_point [find_inst $register]]
  set old [$term getNet]
  set next [add_net $name]
  set gate [add_cell OA21x2_ASAP7_75t_R u_$name]
  [$gate findITerm A1] connect $state_0_n
  [$gate findITerm A2] connect $either
  [$gate findITerm B] connect $old
  $term disconnect
  $term connect $next
  [$gate findITerm Y] connect $next
  puts "ECO: $name gates [$old getName] into [[$term getInst] getName]/[[$term getMTerm] getName]"
}

# PLACEMENT
# The 1.0 layout is full of fill and decap cells and has no spare cells. Each
# new cell takes the nearest run of abutting fill cells in a row that is wide
# enough, and the fill cells under it are removed. Nothing else moves.
proc filler {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

proc place_near {cell x y} {
  set block [ord::get_db_block]
  set width [[$cell getMaster] getWidth]
  set window [expr {15 * [$block getDbUnitsPerMicron]}]
  set rows {}
  foreach inst [$block getInsts] {
    if {![filler $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $x) < $window && abs([$box yMin] - $y) < $window} {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set best {}
  dict for {row_y fillers} $rows {
    set fillers [lsort -integer -index 0 $fillers]
    for {set first 0} {$first < [llength $fillers]} {incr first} {
      set start [lindex $fillers $first 0]
      set end $start
      set run {}
      for {set k $first} {$k < [llength $fillers] && $end - $start < $width} {incr k} {
        lassign [lindex $fillers $k] x0 x1 inst
        if {$x0 != $end} {
          break
        }
        set end $x1
        lappend run $inst
      }
      if {$end - $start >= $width} {
        set cost [expr {abs($start - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $start $row_y $run]
        }
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no room for [$cell getName] within 15 um"
  }
  lassign $best cost start row_y run
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} {
      set orient [$row getOrient]
    }
  }
  set run_end $start
  foreach inst $run {
    puts "ECO: [$cell getName] replaces [$inst getName] ([[$inst getMaster] getName])"
    lappend ::removed [$inst getName]
    set run_end [[$inst getBBox] xMax]
    set vt [lindex [split [[$inst getMaster] getName] _] end]
    odb::dbInst_destroy $inst
  }
  if {$run_end > $start + $width} {
    lappend ::gaps [list [expr {$start + $width}] $run_end $row_y $orient $vt]
  }
  $cell setOrient $orient
  $cell setLocation $start $row_y
  $cell setPlacementStatus PLACED
  puts [format "ECO: %s at %.3f %.3f %s" [$cell getName] [expr {$start / 1000.0}] [expr {$row_y / 1000.0}] $orient]
}

# The gates go first, so that the NAND2 sits among the gates that it feeds.
set removed {}
set gaps {}
foreach cell [concat [lrange $added 1 end] [lindex $added 0]] {
  set x 0
  set y 0
  set count 0
  foreach net [list [[$cell findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $cell && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
        set box [[$iterm getInst] getBBox]
        incr x [$box xMin]
        incr y [$box yMin]
        incr count
      }
    }
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [[[net_driver [$iterm getNet]] getInst] getPlacementStatus] ne "NONE"} {
      set box [[[net_driver [$iterm getNet]] getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
      incr count
    }
  }
  place_near $cell [expr {$x / $count}] [expr {$y / $count}]
}
puts "ECO: [llength $added] cells added, [llength $removed] fill cells removed: $removed"

# FILL OFF FOR THE ROUTE
# The 1.0 route ran without fill, which came after it, so the fill and decap
# cells are taken out for the route as there and put back as they were,
# names included.
set fill {}
foreach inst [$block getInsts] {
  if {[filler $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
remove_fillers
global_connect
check_placement -verbose
puts "ECO: [llength $fill] fill cells are out for the route"
set fill_file [open $::env(RESULTS_DIR)/5_eco1_fill.txt w]
foreach cell $fill {
  puts $fill_file "fill $cell"
}
foreach gap $gaps {
  puts $fill_file "gap $gap"
}
close $fill_file

# NETS ROUTED AGAIN
# A net is routed again when it is new or its terms changed. As in the
# flow's own ECO, the nets of every cell in the same row within 1 um of a new
# one are routed again too, because the detailed router works out a pin's
# access from the cells that abut it. Clock nets keep their wires, so that
# the tree's latencies stay those of 1.0.
set reroute {}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
foreach term [list [$state_0 findITerm D] [$state_1 findITerm D]] {
  dict set reroute [[$term getNet] getName] 1
}
set reach $dbu
foreach cell $added {
  set box [$cell getBBox]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other yMin] == [$box yMin] && [$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set reroute [$net getName] 1
        }
      }
    }
  }
}
# Signal nets whose 1.0 wires cross a new cell on M1 or M2 are routed again
# as well, since the new cell's pins take their access there (with them
# kept, the router's first pass shorted net7465 to a pin of the NAND2).
set boxes {}
foreach cell $added {
  lappend boxes [$cell getBBox]
}
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"
      || [dict exists $reroute [$net getName]]} {
    continue
  }
  $itr begin [$net getWire]
  set hit 0
  while {!$hit && [$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set layer [[$shape cget -layer] getName]
      if {$layer ne "M1" && $layer ne "M2"} {
        continue
      }
      set s [$shape cget -shape]
      foreach box $boxes {
        if {[$s xMin] < [$box xMax] && [$s xMax] > [$box xMin] && [$s yMin] < [$box yMax] && [$s yMax] > [$box yMin]} {
          set hit 1
        }
      }
    }
  }
  if {$hit} {
    puts "ECO: [$net getName] crosses a new cell on M1 or M2"
    dict set reroute [$net getName] 1
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
puts "ECO: [dict size $reroute] nets are routed again: [lsort [dict keys $reroute]]"

# ROUTING
# The global router leaves nets that have wires as they are, so only the
# nets above get new guides, and the detailed router routes them among the
# kept 1.0 wires of all other nets. The non-default rules that the tree
# builder gave 270 clock nets (wider spacing) are taken off before the
# router reads the design and put back after it: with them on, its first
# pass on the unchanged 1.0 database flags 771 M1 and M2 spacing markers,
# all on those nets, and its repair ran over the whole die without
# converging.
# Sign-off's routing check and the DRC deck judge the kit's own rules. The
# router writes every net's wires back, and those of these nets without
# their rule (TAPER), so each keeps a copy of its 1.0 wire, which replaces
# the written one after the route: these nets are not routed again, and
# their wires stay those of 1.0 exactly.
set ndr {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    set copy NULL
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
    }
    lappend ndr [list $net $rule $copy]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: [llength $ndr] nets lose their non-default rule for the route"
if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco1_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations 5
puts "ECO: the 1.0 wires of all other nets are kept"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -output_maze $::env(RESULTS_DIR)/5_eco1_maze.log \
  -droute_end_iter 3 -verbose 1
foreach entry $ndr {
  lassign $entry net rule copy
  if {$copy ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $copy attach $net
  }
  $net setNonDefaultRule $rule
}
set report [open $::env(REPORTS_DIR)/5_eco1_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
  error "ECO: the detailed route leaves $markers violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_eco1_route.odb
puts "ECO ROUTE DONE"
