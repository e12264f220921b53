set flat_dir [lindex $argv 0]
set modes {func shift}
set chains {sum replica}
set tiles 8

proc fail {message} {
  puts "CHAIN HOPS FAIL: $message"
  exit 1
}

# SESSIONS
# Each file comes from one flat_timing.tcl session at FF, with the tiles as
# Liberty views (liberty) or as netlists with their SPEF (netlist).
set parasitics {}
set slacks {}
set paths {}
set latencies {}
foreach mode $modes {
  foreach view {liberty netlist} {
    set file $flat_dir/hops_${mode}_$view.txt
    if {[catch {open $file} stream]} {
      fail "cannot read $file"
    }
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[catch {lindex $lines 0 0} first] || $first ne "parasitics"} {
      fail "$file does not begin with its parasitics"
    }
    foreach line $lines {
      if {[catch {lindex $line 0} kind]} {
        fail "cannot parse a line of $file: $line"
      }
      switch -- $kind {
        parasitics {
          dict set parasitics $view [lindex $line 1]
        }
        hop {
          lassign $line kind chain from to slack start end
          if {$slack eq "untimed"} {
            fail "the $mode $chain hop from tile $from to tile $to has no timed path with the tiles as $view"
          }
          if {![string is double -strict $slack]} {
            fail "no slack in a line of $file: $line"
          }
          dict set slacks $mode $view $chain $from $to $slack
          dict set paths $mode $view $chain $from $to "$start -> $end"
        }
        clock {
          lassign $line kind tile latency
          dict set latencies $mode $tile $latency
        }
        default {
          fail "cannot parse a line of $file: $line"
        }
      }
    }
  }
}

# TABLE
puts "Hold slack of the chain hops at FF, in ps"
dict for {view text} $parasitics {
  puts "Top parasitics with the tiles as $view: $text"
}
puts "Clock columns: the rising core_clk latency at the tiles' clock pins, mean of early and late, from the session with Liberty views"
puts ""
set format "%-6s %-8s %4s %4s %10s %10s %16s %11s %11s"
puts [format $format Mode Chain From To Abstract Flat "Flat - abstract" "Clock from" "Clock to"]
set worst ""
set loss ""
set flat_paths {}
foreach mode $modes {
  foreach chain $chains {
    for {set tile 0} {$tile < $tiles - 1} {incr tile} {
      if {$chain eq "sum"} {
        set from $tile
        set to [expr {$tile + 1}]
      } else {
        set from [expr {$tiles - 1 - $tile}]
        set to [expr {$from - 1}]
      }
      foreach view {liberty netlist} {
        if {![dict exists $slacks $mode $view $chain $from $to]} {
          fail "no $view slack on the $mode $chain hop from tile $from to tile $to"
        }
      }
      foreach end [list $from $to] {
        if {![dict exists $latencies $mode $end]} {
          fail "no clock pin latency of tile $end in $mode"
        }
      }
      set abstract [dict get $slacks $mode liberty $chain $from $to]
      set flat [dict get $slacks $mode netlist $chain $from $to]
      set clocks [list [format %.1f [dict get $latencies $mode $from]] [format %.1f [dict get $latencies $mode $to]]]
      lappend flat_paths [format "%-6s %-8s %d to %d: %s" $mode $chain $from $to \
        [dict get $paths $mode netlist $chain $from $to]]
      set difference [expr {$flat - $abstract}]
      puts [format $format $mode $chain $from $to [format %.1f $abstract] [format %.1f $flat] \
        [format %+.1f $difference] {*}$clocks]
      set hop "$mode $chain hop from tile $from to tile $to"
      if {$worst eq "" || $flat < [lindex $worst 0]} {
        set worst [list $flat $hop]
      }
      if {$loss eq "" || $difference < [lindex $loss 0]} {
        set loss [list $difference $hop]
      }
    }
  }
}

# WORST FLAT PATHS
puts ""
puts [join $flat_paths \n]

puts ""
if {$worst eq ""} {
  fail "no hop is timed in the flat session"
}
puts [format "CHAIN HOPS: worst flat hold slack %.1f ps on the %s" {*}$worst]
puts [format "CHAIN HOPS: flat minus abstract %+.1f ps at the least, on the %s" {*}$loss]
