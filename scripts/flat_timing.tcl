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
set tiles 8

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

if {[info exists ::env(ACQ_FLAT_CHECK)]} {
  set check $::env(ACQ_FLAT_CHECK)
} elseif {[dict exists {slow setup typical hold fast hold} $corner]} {
  set check [dict get {slow setup typical hold fast hold} $corner]
} else {
  fail "ACQ_FLAT_CORNER is $corner, not slow, typical or fast"
}
if {$check ni {setup hold}} {
  fail "ACQ_FLAT_CHECK is $check, not setup or hold"
}
set path_delay [dict get {setup max hold min} $check]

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

# PORT REFERENCE
# The SDC takes its port reference from here when the proc exists. The pin is
# chosen as at_mean_arrival chooses it, the register clock pin nearest the mean
# at every corner, but over the top's own registers only. The top's sign-off
# reads the tiles and the SRAMs as macros, which add no register to its mean.
proc acq_port_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins
  set tiles {}
  foreach tile [get_cells -filter "ref_name == acq_tile" *] {
    lappend tiles "[get_full_name $tile]/"
  }
  set own {}
  set times {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    set inside 0
    foreach prefix $tiles {
      if {[string equal -length [string length $prefix] $prefix $label]} {
        set inside 1
      }
    }
    if {$inside || [get_property [[$pin instance] liberty_cell] is_memory]} {
      continue
    }
    dict set own $pin $corners
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  if {![dict size $own]} {
    error "no register outside the tiles and SRAMs has a propagated $name"
  }
  set means [dict map {corner values} $times {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]

  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "$name reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::port_reference($name) [list $label [dict size $own] [sta::time_sta_ui [lindex $means 1]]]
  return [list -clock $name -reference_pin $pin]
}

# CONSTRAINTS
set ::clock_tree_built 1
without_warnings {
  read_sdc $project/constraints/torino_acq/$mode.sdc
}
foreach clock {core_clk axi_clk} {
  if {![info exists ::port_reference($clock)]} {
    fail "the SDC took no port reference for $clock from acq_port_reference"
  }
  lassign $::port_reference($clock) label count mean
  puts [format "port reference %s: %s, mean %.1f ps over %d registers of the top" $clock $label $mean $count]
}

# PATHS ACROSS TILE BOUNDARIES
proc tile_pins {tile names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins "g_tile\\\[$tile\\\].u_tile/$name"]
  }
  return $pins
}

proc worst_path {pins} {
  upvar #0 path_delay path_delay
  set paths [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# CHAIN HOPS
# Sum and control words run from tile k into tile k+1 and the replica from
# tile k+1 into tile k. Each session writes its worst hold slack of every hop
# for scripts/chain_hops.tcl and stops. A hop without a timed path is written
# as untimed, and that script decides whether it may stand.
if {[info exists ::env(ACQ_FLAT_HOPS)]} {
  if {$check ne "hold"} {
    fail "chain hops are timed for hold, not at the $corner corner"
  }
  set rows [list [list parasitics $top_parasitics]]
  for {set tile 0} {$tile < $tiles - 1} {incr tile} {
    set next [expr {$tile + 1}]
    foreach {chain from to names} [list sum $tile $next {sum_in* ctl_in*} replica $next $tile rep_in] {
      set path [worst_path [tile_pins $to $names]]
      if {$path eq ""} {
        lappend rows [list hop $chain $from $to untimed]
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      set launch "g_tile\[$from\].u_tile/"
      if {![string equal -length [string length $launch] $launch $start]} {
        fail "the $chain hop from tile $from to tile $to starts at $start"
      }
      lappend rows [list hop $chain $from $to [get_property $path slack] $start \
        [get_full_name [get_property $path endpoint]]]
    }
  }

  # The tiles' clock pins are leaf pins only where the tiles are macros.
  if {$tile_view eq "liberty"} {
    for {set tile 0} {$tile < $tiles} {incr tile} {
      set pin [tile_pins $tile core_clk]
      set latency [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $latency core_clk]} {
        fail "no rising core_clk at [get_full_name $pin]"
      }
      lappend rows [list clock $tile [sta::time_sta_ui [lindex [dict get $latency core_clk] 1]]]
    }
  }

  set stream [open $::env(ACQ_FLAT_HOPS) w]
  puts $stream [join $rows \n]
  close $stream
  puts "FLAT TIMING HOPS: $mode $corner, tiles as $tile_view, [llength $rows] rows in $::env(ACQ_FLAT_HOPS)"
  exit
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

# BOUNDARY GROUPS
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
  set path [worst_path $pins]
  if {$path eq ""} {
    fail "no timed path through $name"
  }
  puts [format "%-36s %10.1f  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  dict set worst_paths $name $path
}
dict for {name path} $worst_paths {
  puts "\nWorst $check path, $name"
  report_checks -path_delay $path_delay -through [dict get $groups $name] -fields {slew cap fanout} -digits 1
}

# CLOCK CROSSINGS
# The worst path each way between core_clk and axi_clk, with the pin skew
# window of the func constraints in its uncertainty
if {$mode eq "func"} {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set paths [find_timing_paths -path_delay $path_delay -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "no timed path from $from to $to"
    }
    set path [lindex $paths 0]
    foreach other $paths {
      if {[get_property $other slack] < [get_property $path slack]} {
        set path $other
      }
    }
    puts [format "crossing %s to %s: worst %s slack %.1f ps, %s -> %s" $from $to $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# VERDICT
if {$worst < 0} {
  fail [format "%s %s %s slack %.1f ps%s" $mode $corner $check $worst $estimate]
}
puts [format "FLAT TIMING PASS: %s %s %s slack %.1f ps%s" $mode $corner $check $worst $estimate]
