# Run in a session of its own for each corner, with only that corner's Liberty loaded.
set corner $::env(ACQ_CHECK_CORNER)
set limit_ps 30.0
set stage $::env(ACQ_STAGE_DB)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db [expr {[file exists $stage] ? $stage : "$::env(RESULTS_DIR)/$stage.odb"}]
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* [file tail $stage]] && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc fail {message} {
  puts "CLOCK MATCH FAIL: $message"
  exit 1
}

# CROSSING FLOPS
# The clock pins of every flop that launches or captures a path between
# core_clk and axi_clk, each listed under its own clock. Each list of paths is
# read before the next search, which frees it.
set registers {core_clk {} axi_clk {}}
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -group_path_count 5000 -endpoint_path_count 1] {
    foreach {end clock} [list startpoint $from endpoint $to] {
      set cell [get_cells -quiet -of_objects [get_property $path $end]]
      if {$cell eq "" || ![string match SDFH* [get_property $cell ref_name]]} {
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
      if {[llength $clock_pin] != 1} {
        fail "[get_full_name $cell] has [llength $clock_pin] clock pins"
      }
      dict set registers $clock [get_full_name $cell] $clock_pin
    }
  }
}

# LATENCIES
# A flop's latency is taken midway between its early and late arrival, as a
# port budget counts it. An arrival counts from the clock edge it belongs to,
# so it is taken modulo the period.
set means {}
foreach clock {core_clk axi_clk} {
  set period [get_property [get_clocks $clock] period]
  set pins [dict get $registers $clock]
  if {![dict size $pins]} {
    fail "no crossing flop on $clock"
  }
  set total 0.0
  set lowest 1e30
  set highest -1e30
  dict for {name pin} $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "$name has no clock arrival"
    }
    set latency [expr {(fmod($late, $period) + fmod($early, $period)) / 2}]
    set total [expr {$total + $latency}]
    set lowest [expr {min($lowest, $latency)}]
    set highest [expr {max($highest, $latency)}]
  }
  dict set means $clock [expr {$total / [dict size $pins]}]
  puts [format "%s %s: %d crossing flops, mean %.1f ps, from %.1f to %.1f ps" \
    $corner $clock [dict size $pins] [dict get $means $clock] $lowest $highest]
}

set difference [expr {[dict get $means core_clk] - [dict get $means axi_clk]}]
if {abs($difference) > $limit_ps} {
  fail [format "%s: core_clk leads axi_clk by %.1f ps at the crossing flops, over %.0f ps" \
    $corner $difference $limit_ps]
}
puts [format "CLOCK MATCH PASS: %s, difference %.1f ps, within %.0f ps" $corner $difference $limit_ps]
