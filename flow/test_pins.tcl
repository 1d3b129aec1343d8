# Slew repair on the test pins

# Every mode holds these pins by case analysis, so timing gives their nets no
# slew to repair, yet the tester switches them between modes and sign-off
# judges their slew. Repair runs once more with the constants lifted, and
# each mode then gets its own value back.
proc repair_test_pins {} {
  global modes static_test_ports
  if {![info exists static_test_ports]} {
    return
  }
  set held {}
  foreach mode $modes {
    set_mode $mode
    foreach port $static_test_ports {
      set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
      if {$value in {0 1}} {
        lappend held $mode $port $value
        unset_case_analysis [get_ports $port]
      }
    }
  }
  repair_design
  foreach {mode port value} $held {
    set_mode $mode
    set_case_analysis $value [get_ports $port]
  }
}
