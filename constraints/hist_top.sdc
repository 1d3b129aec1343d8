# Histogrammer top-level constraints, shared by every mode
# A mode file sets sdc_mode (func, shift, capture, mbist or tap) and sources this one.

# Core clock
# In shift the tester drives core_clk and apb_pclk from one 50 MHz clock.
if {$sdc_mode eq "shift"} {
    set core_period 20.0
} else {
    set core_period 7.8125
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB clock
# In shift pclk takes core_clk's period and waveform, and the two are timed
# as one synchronous pair, so that the scan hops between their flops get
# setup and hold checks.
set pclk_period 20.0
create_clock -name pclk -period $pclk_period -waveform [list 0 [expr {$pclk_period / 2}]] [get_ports apb_pclk]
set_clock_uncertainty -setup [expr {0.03 * $pclk_period}] [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tap_tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test pins by mode
# The tap mode holds the functional values, as TAP runs happen in function.
switch $sdc_mode {
    func -
    mbist -
    tap {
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
}

# BIST enable held in mbist mode
# The enable stands still through a whole BIST run, so this mode holds it at 1
# on the partitions' and the code memories' pins.
if {$sdc_mode eq "mbist"} {
    set_case_analysis 1 [get_pins {u_part*/bist_en */A_BIST_EN}]
}

# Drive and load
# The hand-off views are written without the driving cell.
if {![info exists sdc_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set pclk [at_mean_arrival pclk]
set tck [at_mean_arrival tck]

# TDC interface
set tdc_in [get_ports {tdc_valid[*] tdc_time[*]}]
set tdc_out [get_ports {tdc_arm tdc_mask[*] tdc_epoch}]
set_input_delay {*}$core -max [expr {0.65 * $core_period}] $tdc_in
set_input_delay {*}$core -min 0.0 $tdc_in
set_output_delay {*}$core -max [expr {0.65 * $core_period}] $tdc_out
set_output_delay {*}$core -min 0.0 $tdc_out

# Readout stream
set readout_in [get_ports readout_ready]
set readout_out [get_ports {readout_valid readout_data[*] readout_last}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $readout_in
set_input_delay {*}$core -min 0.0 $readout_in
set_output_delay {*}$core -max [expr {0.45 * $core_period}] $readout_out
set_output_delay {*}$core -min 0.0 $readout_out

# Laser fire controller
set fire_out [get_ports {fire_pulse[*] fire_shot}]
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $fire_out
set_output_delay {*}$core -min 0.0 $fire_out

# Scan and test pins
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max [expr {0.5 * $core_period}] $scan_in
set_input_delay {*}$core -min 0.0 $scan_in
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $scan_out
set_output_delay {*}$core -min 0.0 $scan_out

# APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk -max 8.0 $apb_in
set_input_delay {*}$pclk -min 0.0 $apb_in
set_output_delay {*}$pclk -max 8.0 $apb_out
set_output_delay {*}$pclk -min 0.0 $apb_out

# TAP
# TDO is launched on the falling edge of tck, so its budget counts from that edge.
set tap_in [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck -max 25.0 $tap_in
set_input_delay {*}$tck -min 0.0 $tap_in
set_output_delay {*}$tck -clock_fall -max 25.0 [get_ports tap_tdo]
set_output_delay {*}$tck -clock_fall -min 0.0 [get_ports tap_tdo]

# Reset pins
# The three resets assert asynchronously and are released through a reset
# synchronizer in their own domain. In test mode they go straight to the
# registers under the tester's control. A port delay would time the TAP reset
# against the falling edge of tck at the TDO flop, which has no meaning for an
# asynchronous pin, so we bound each one to a core period and leave hold to
# the synchronizers.
set reset_pins [get_ports {core_rst_n apb_presetn tap_trst_n}]
set_max_delay -ignore_clock_latency -from $reset_pins $core_period
set_false_path -hold -from $reset_pins

# APB and core
# Outside shift the two clocks are asynchronous. In shift they are one
# synchronous pair, and the scan hops between them are timed like any other.
if {$sdc_mode ne "shift"} {
    # The APB request level passes through a two-flop synchronizer, and the
    # address and data it qualifies are held until the acknowledge returns.
    # One core period keeps the held words ahead of the synchronized request.
    set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk] $core_period
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

    # The acknowledge level and the core's up status pass through
    # synchronizers, and the read data is held while the acknowledge stands.
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk] $core_period
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
}

# TAP to core
# The BIST launch level passes through a two-flop synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# Core to TAP
# The BIST status word is held while its valid flag, synchronized into tck,
# stands, so it needs only to arrive within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
