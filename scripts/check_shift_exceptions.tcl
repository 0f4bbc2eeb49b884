# In shift mode the constraints take the hold check off the inputs named in SHIFT_HOLD_PORTS. That
# holds only if every timing endpoint these inputs reach is the D pin of a scan flop whose scan enable
# the shift constraints hold at 1, so that the flop takes its scan input and never samples D there.
set report_needs_timing 1
source [file dirname [info script]]/report_stage.tcl

set ports [get_ports -quiet [setting SHIFT_HOLD_PORTS]]
if {[llength $ports] == 0} {
  fail "SHIFT_HOLD_PORTS matches no port"
  finish "shift-mode exceptions"
}

# ENDPOINTS
set endpoints [get_fanout -from $ports -endpoints_only -flat]
set checked 0
set unsampled 0
foreach pin $endpoints {
  if {[get_property $pin is_port]} {
    fail "[get_full_name $pin] is an output port reached from the inputs"
    continue
  }
  incr checked
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {![string match SDFH* $master] || $name ne "D"} {
    fail "[get_full_name $pin] ($master) is not the D pin of a scan flop"
    continue
  }
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  if {[llength $enable] == 0 || [sta::pin_sim_logic_value $enable] ne "1"} {
    fail "[get_full_name $cell]/SE is not held at 1 by the shift constraints"
    continue
  }
  incr unsampled
}
puts "[llength $ports] inputs reach $checked endpoints, $unsampled of them D pins of scan flops with the scan enable at 1"
figure shift_hold_exception_endpoints_not_proved [expr {$checked - $unsampled}] 0 [expr {$checked == $unsampled && $checked > 0 ? "PASS" : "FAIL"}]
if {$checked == 0} { fail "the inputs reach no endpoint" }
finish "shift-mode exceptions, [join [setting SHIFT_HOLD_PORTS]]"
