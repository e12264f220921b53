proc fail {message} {
  puts "FAIL regfile_report: $message"
  exit 1
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no database loaded, give one with -db"
}
if {[$block getName] ne "acq_tile"} {
  fail "the database holds [$block getName], not acq_tile"
}

# LIBERTY
# The same files as the platform's corner lists, for all three flavours.
suppress_message STA 1111
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {L R SL} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${process}_nldm_$version
      if {![file exists $file]} {
        fail "no $file"
      }
      read_liberty -corner $corner $file
    }
  }
}

# STAGE OF THE DATABASE
# The clock tree counts as built when the clock port drives a buffer, and the
# design as routed when a signal net has wires.
set clock_net [[$block findBTerm core_clk] getNet]
set ::clock_tree_built 0
foreach iterm [$clock_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

read_sdc constraints/acq_tile/func.sdc
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source flow/common/rc.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set parasitics "extraction"
} else {
  estimate_parasitics -placement
  set parasitics "the placement estimate"
}

# REGISTER FILE CELLS
# Synthesis flattens the tile, so only the flops and clock gates keep the
# module's name. The select and decode gates are found as the fan-in of those
# cells, back to registers and ports, and kept only where all their loads lie
# inside the register file.
proc sequential {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]
}

set named {}
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]]} {
    dict set named $inst 1
  }
}
if {[dict size $named] == 0} {
  fail "no instance under u_regfile"
}

set cone {}
set frontier [dict keys $named]
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[dict exists $named $source] || [dict exists $cone $source] || [sequential $source]} {
          continue
        }
        dict set cone $source 1
        lappend next $source
      }
    }
  }
  set frontier $next
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $cone] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set shared [expr {[llength [$net getBTerms]] > 0}]
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ![dict exists $named $other] && ![dict exists $cone $other]} {
          set shared 1
        }
      }
      if {$shared} {
        dict unset cone $inst
        set changed 1
        break
      }
    }
  }
}

set micron [$block getDbUnitsPerMicron]
proc area_of {insts} {
  global micron
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  return $area
}
set named_area [area_of [dict keys $named]]
set cone_area [area_of [dict keys $cone]]
set flops 0
set gates 0
foreach inst [dict keys $named] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    incr gates
  } elseif {[sequential $inst]} {
    incr flops
  }
}
set core_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    set core_area [expr {$core_area + [area_of [list $inst]]}]
  }
}

# READ PATH TIMING
# The read address is kept one-hot in 32 flops (4 ports x 8 entries), loaded
# from ctl_in at the same edge as the control register.
set raddr_flops [get_cells -quiet u_control.select*]
if {[llength $raddr_flops] != 32} {
  fail "found [llength $raddr_flops] read select flops (u_control.select), expected 32"
}
set raddr_pins [get_pins -of_objects $raddr_flops -filter "name == CLK"]
set store_pins [get_pins -of_objects [get_cells u_regfile.g_col*store_q*] -filter "name == CLK"]
set read_pins [get_pins -of_objects [get_cells u_regfile.rd_data*] -filter "name == D"]
if {[llength $read_pins] == 0} {
  fail "no tree input register (u_regfile.rd_data) found"
}

proc worst {from to delay scene} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene \
               -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no $delay path at $scene"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

set rows {}
foreach {label from} [list "raddr to tree input" $raddr_pins "storage to tree input" $store_pins] {
  lassign [worst $from $read_pins max slow] setup setup_from setup_to
  lassign [worst $from $read_pins min fast] hold hold_from hold_to
  lappend rows [list $label $setup $hold $setup_from $setup_to]
}

# REPORT
puts "Register file of acq_tile, parasitics from $parasitics, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks"
puts [format "%-28s %10s" "Cells" "Area (um2)"]
puts [format "%-28s %10.1f" "$flops flops, $gates clock gates" $named_area]
puts [format "%-28s %10.1f" "[dict size $cone] select and decode gates" $cone_area]
puts [format "%-28s %10.1f  (%.1f%% of the tile's cells)" "total" [expr {$named_area + $cone_area}] \
        [expr {100.0 * ($named_area + $cone_area) / $core_area}]]
puts ""
puts [format "%-24s %14s %14s" "Read path" "SS setup (ps)" "FF hold (ps)"]
foreach row $rows {
  lassign $row label setup hold
  puts [format "%-24s %14.1f %14.1f" $label $setup $hold]
}
foreach row $rows {
  lassign $row label setup hold from to
  puts "worst SS setup of $label: $from -> $to"
}

set read_setup [lindex $rows 0 1]
set read_hold [lindex $rows 0 2]
set summary [format "area %.1f um2, raddr read path setup %.1f ps at SS, hold %.1f ps at FF" \
               [expr {$named_area + $cone_area}] $read_setup $read_hold]
if {$read_setup < 0 || $read_hold < 0} {
  puts "FAIL regfile_report: $summary"
  exit 1
}
puts "PASS regfile_report: $summary"
