read_db $::env(ECO_IMAGE_DB)
set out [open $::env(ECO_IMAGE_BOXES) w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_eco1_* [$inst getName]]} {
    set box [$inst getBBox]
    puts $out "[$inst getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]"
  }
}
close $out
