set out [lindex $argv 0]
file mkdir $out

# HOP TABLES
# Every hop holds by 20 ps except the shift replica hop from tile 3 to tile 2
# with the tiles as netlists, which has no timed path.
foreach mode {func shift} {
  foreach view {liberty netlist} {
    set rows [list "parasitics extracted"]
    for {set tile 0} {$tile < 7} {incr tile} {
      set next [expr {$tile + 1}]
      lappend rows "hop sum $tile $next 20.0 g_tile\[$tile\].u_tile/sum_out\[0\] g_tile\[$next\].u_tile/sum_in\[0\]"
      if {$mode eq "shift" && $view eq "netlist" && $next == 3} {
        lappend rows "hop replica $next $tile untimed"
      } else {
        lappend rows "hop replica $next $tile 20.0 g_tile\[$next\].u_tile/rep_out g_tile\[$tile\].u_tile/rep_in"
      }
    }
    if {$view eq "liberty"} {
      for {set tile 0} {$tile < 8} {incr tile} {
        lappend rows "clock $tile 300.0"
      }
    }
    set stream [open $out/hops_${mode}_$view.txt w]
    puts $stream [join $rows \n]
    close $stream
  }
}
