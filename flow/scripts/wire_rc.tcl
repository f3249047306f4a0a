# The platform's wire figures, read from its own script and given again with
# the capacitance scaled, so that the estimates match the extraction. With a
# corner named, only that corner's figures are scaled.
proc scale_wire_capacitance {script scale {corner ""}} {
  set where [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set stream [open $script]
  set text [read $stream]
  close $stream
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $scale}] {*}$where
      incr count
    } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
      set_wire_rc $kind -resistance $r -capacitance [expr {$c * $scale}] {*}$where
      incr count
    }
  }
  if {$count != 9} {
    fail "scale_wire_capacitance: $count of the 9 layer and wire figures found in $script"
  }
}
