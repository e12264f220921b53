set project [file normalize [file dirname [info script]]/..]
set flat_dir $::env(ACQ_FLAT_DIR)
file mkdir $flat_dir

# TOP NETLIST AND ESTIMATED PARASITICS
# Run in openroad on a top that is not routed yet. Its wires are estimated
# from placement, so every figure that rests on this SPEF is an estimate.
if {[info commands ::ord::get_db] ne ""} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(ACQ_TOP_DB)
  set ::clock_tree_built 1
  read_sdc $project/constraints/torino_acq/func.sdc
  source $project/flow/common/rc.tcl

  # A net named like an instance (macro_clock_0) makes the estimated SPEF
  # ambiguous, because its node macro_clock_0:1 then reads as a pin of that
  # instance. Such nets are renamed in this session only.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
    }
  }
  estimate_parasitics -placement -spef_file $flat_dir/torino_acq_estimated.spef

  # Tap cells have no Liberty view and would link as black boxes.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $flat_dir/torino_acq.v
  exit
}

# FLAT TIMING IN STA
set corner $::env(ACQ_FLAT_CORNER)
set mode $::env(ACQ_FLAT_MODE)
set tile_view [expr {[info exists ::env(ACQ_FLAT_TILE_VIEW)] ? $::env(ACQ_FLAT_TILE_VIEW) : "netlist"}]
set check [dict get {slow setup fast hold} $corner]
set path_delay [dict get {setup max hold min} $check]
set tiles 8

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

if {$tile_view ni {netlist liberty}} {
  fail "ACQ_FLAT_TILE_VIEW is $tile_view, not netlist or liberty"
}

# Warnings are collected, since OpenSTA only warns where a module, an
# instance or a net of a SPEF is missing.
proc without_warnings {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set output [sta::redirect_string_end]
  if {$status} {
    fail $result
  }
  set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  if {[llength $problems]} {
    fail "[lindex $problems 0] ([llength $problems] in all)"
  }
}

# The top comes with its own SPEF once it is routed.
if {[info exists ::env(ACQ_TOP_SPEF)]} {
  set top_netlist $::env(ACQ_TOP_NETLIST)
  set top_spef $::env(ACQ_TOP_SPEF)
  set top_parasitics "extracted"
  set estimate ""
} else {
  set top_netlist $flat_dir/torino_acq.v
  set top_spef $flat_dir/torino_acq_estimated.spef
  set top_parasitics "ESTIMATED from placement"
  set estimate " (ESTIMATE, top wires from placement)"
}
set inputs [list $top_netlist $top_spef]
if {$tile_view eq "netlist"} {
  lappend inputs $::env(ACQ_TILE_NETLIST) $::env(ACQ_TILE_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES
# The asap7 lists of the top also hold the tile's own Liberty view, which
# the flat run replaces by the tile netlist.
set libraries $::env([string toupper $corner]_LIB_FILES)
if {$tile_view eq "netlist"} {
  set libraries [lsearch -all -inline -not $libraries */acq_tile_*.lib]
} elseif {[llength [lsearch -all $libraries */acq_tile_$corner.lib]] != 1} {
  fail "no acq_tile_$corner.lib among the $corner libraries"
}
foreach lib $libraries {
  read_liberty $lib
}

# NETLISTS
without_warnings {
  if {$tile_view eq "netlist"} {
    read_verilog $::env(ACQ_TILE_NETLIST)
  }
  read_verilog $top_netlist
  link_design torino_acq
}
for {set tile 0} {$tile < $tiles} {incr tile} {
  set instance [get_cells -quiet "g_tile\\\[$tile\\\].u_tile"]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "acq_tile"} {
    fail "no acq_tile instance g_tile\[$tile\].u_tile in $top_netlist"
  }
}
if {[llength [get_cells -quiet -filter "ref_name == acq_tile" *]] != $tiles} {
  fail "the top holds [llength [get_cells -filter "ref_name == acq_tile" *]] acq_tile instances"
}

# PARASITICS
without_warnings {
  read_spef $top_spef
  if {$tile_view eq "netlist"} {
    for {set tile 0} {$tile < $tiles} {incr tile} {
      read_spef -path "g_tile\[$tile\].u_tile" $::env(ACQ_TILE_SPEF)
    }
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> unannotated unannotated_pins partial]} {
  fail "cannot parse the parasitic annotation report"
}

# Outputs left open (clock-tree dummy loads, unused SRAM bits) drive no net
# and so need no parasitics.
set open_outputs 0
set missing {}
foreach name [split $unannotated_pins \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [[get_pins $name] net]
  if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    incr open_outputs
  } else {
    lappend missing $name
  }
}
if {$open_outputs + [llength $missing] != $unannotated} {
  fail "read [expr {$open_outputs + [llength $missing]}] of $unannotated unannotated drivers"
}
puts "parasitics: $open_outputs open outputs, [llength $missing] drivers without parasitics, $partial partly annotated"
if {[llength $missing] || $partial} {
  puts [join [lrange $missing 0 19] \n]
  fail "[llength $missing] nets without parasitics and $partial partly annotated"
}

# CONSTRAINTS
set ::clock_tree_built 1
without_warnings {
  read_sdc $project/constraints/torino_acq/$mode.sdc
}

# WORST SLACK
puts "FLAT TIMING $mode $corner $check, tiles as [dict get {netlist "netlists with SPEF" liberty "Liberty views"} $tile_view],\
  top parasitics $top_parasitics"
set worst [worst_slack -$path_delay]
set total [total_negative_slack -$path_delay]
puts [format "worst %s slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
puts [format "mean clock arrival over all registers: core_clk %.1f ps, axi_clk %.1f ps" \
  [mean_clock_arrival core_clk] [mean_clock_arrival axi_clk]]
report_checks -path_delay $path_delay -group_path_count 3 -fields {slew cap fanout} -digits 1

# PATHS ACROSS TILE BOUNDARIES
proc tile_pins {tile names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins "g_tile\\\[$tile\\\].u_tile/$name"]
  }
  return $pins
}

set groups {}
for {set tile 0} {$tile < $tiles - 1} {incr tile} {
  set next [expr {$tile + 1}]
  dict set groups "chain hop $tile to $next" [concat [tile_pins $next {sum_in* ctl_in*}] [tile_pins $tile rep_in]]
}
set spine_pins [concat [tile_pins 0 ctl_in*] [tile_pins [expr {$tiles - 1}] rep_in]]
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend spine_pins {*}[tile_pins $tile {ld_* rl_*}]
}
dict set groups "spines into the tiles" $spine_pins
dict set groups "tile 7 into the bank" [tile_pins [expr {$tiles - 1}] {sum_out* ctl_out*}]
set test_pins {}
for {set tile 0} {$tile < $tiles} {incr tile} {
  lappend test_pins {*}[tile_pins $tile {core_rst_n scan_en scan_in* scan_out*}]
}
dict set groups "reset and scan ports of the tiles" $test_pins

puts [format "%-36s %10s  %s" "Boundary" "Slack ps" "Startpoint -> endpoint"]
dict for {name pins} $groups {
  set paths [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "no timed path through $name"
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts [format "%-36s %10.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  dict set worst_paths $name $path
}
dict for {name path} $worst_paths {
  puts "\nWorst $check path, $name"
  report_checks -path_delay $path_delay -through [dict get $groups $name] -fields {slew cap fanout} -digits 1
}

# VERDICT
if {$worst < 0} {
  fail [format "%s %s %s slack %.1f ps%s" $mode $corner $check $worst $estimate]
}
puts [format "FLAT TIMING PASS: %s %s %s slack %.1f ps%s" $mode $corner $check $worst $estimate]
