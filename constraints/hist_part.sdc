# Histogram partition constraints, shared by every mode
# A mode file sets sdc_mode (func, shift, capture, mbist or views) and sources this one.

# Core clock
# Scan shift runs at 50 MHz from the tester, every other mode at 128 MHz.
if {$sdc_mode eq "shift"} {
    set core_period 20.0
} else {
    set core_period 7.8125
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins by mode
# The views for the top leave test_mode, scan_en and bist_en free, because
# one Liberty per corner has to carry the arcs of every mode that the top times.
switch $sdc_mode {
    func -
    mbist {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    views {}
}

# BIST enable held in mbist mode
# The enable stands still through a whole BIST run, so this mode holds it at 1.
if {$sdc_mode eq "mbist"} {
    set_case_analysis 1 [get_ports bist_en]
}

# Drive and load
# The views for the top are written without the driving cell.
if {![info exists sdc_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every functional input of the partition is launched by a core_clk flop in the
# top, and every output is captured by one. Crossing lanes pass through one top
# flop, so they are two such hops. Each hop crosses the spine once, from a pin
# on the partition's inner edge to a flop in the spine, and we give each side
# half of the period. The top's half holds its flop's clock-to-output or setup
# time and about 1.5 mm of repeated wire, the longest run being lanes 1 to 2
# across the north end of the spine. The partition's half is ample for a flop
# at the pin, so logic behind the pins stays inside. Inputs may change at the
# clock edge (minimum 0), so hold is closed inside the partition.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set test_pins [get_ports {test_mode scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set inputs [delete_from_list [all_inputs -no_clocks] $test_pins]
set outputs [delete_from_list [all_outputs] $scan_outputs]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Test pins
# test_mode and scan_en come from the top's pins, which take half the period
# outside the chip. We give the top a further quarter for its buffer trees, so
# the partition keeps a quarter. Shift, the one mode in which scan_en moves,
# has 5 ns for it.
set_input_delay {*}$core -max [expr {0.75 * $core_period}] $test_pins
set_input_delay {*}$core -min 0.0 $test_pins

# Scan outputs
# Each chain leaves through a lockup latch that opens on the falling edge, and
# the top's next flop captures on the following rising edge. We split that half
# period equally, so counted from the falling edge the outside keeps three
# quarters of the period.
set_output_delay {*}$core -clock_fall -max [expr {0.75 * $core_period}] $scan_outputs
set_output_delay {*}$core -clock_fall -min 0.0 $scan_outputs
