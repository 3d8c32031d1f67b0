# Topminnow-ATU scan shift mode

# Corner of this session
# Sign-off sets SIGNOFF_ROLE for each corner it loads; the flow loads slow and fast together and takes the
# whole range.
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} else {
    set corner_role all
}

# Core period of the speed grade
# One set of constraints serves both grades, 1111 ps at 900 MHz and 1000 ps at 1 GHz. Sign-off sets
# ATU_CORE_PERIOD in each mode of a grade, and make exports it to the flow and the project's scripts.
if {![info exists ::env(ATU_CORE_PERIOD)]} {
    error "ATU_CORE_PERIOD is not set: 1111 for the 900 MHz grade, 1000 for the 1 GHz grade"
}
set core_period $::env(ATU_CORE_PERIOD)

# Shift clocks, 100 MHz
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]

# The tester drives axi_clk in phase with clk through the partition's clock path, which lags clk by as much
# as the divider does in functional operation (37 ps at the fast corner to 89 ps at the slow one).
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

# Split that range by corner
# The flow loads slow and fast together and repairs hold at the fast corner, so it takes the fast
# corner's range. The span of both padded AXI hold by 41 ps that no corner has, and the paths that
# the slow range would shorten had 189 ps of setup slack at the slow corner on the fourth layout.
switch $corner_role {
    fast    { set divider_delay {37 48} }
    typical { set divider_delay {48 66} }
    slow    { set divider_delay {66 89} }
    default { set divider_delay {37 48} }
}
set_clock_latency -source -early [lindex $divider_delay 0] [get_clocks axi_clk]
set_clock_latency -source -late [lindex $divider_delay 1] [get_clocks axi_clk]

# TAP clock, 25 MHz, idle during shift
create_clock -name tck -period 40000 [get_ports tck]

# Clock uncertainty
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The memories have a typical timing view only, which is used at every corner, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Shift mode
# Select the scan inputs of every scan flop, and hold the clock gates open through their test enables.
set_case_analysis 1 [get_ports scan_en]

# Scan runs with the TAP instruction SCAN_MODE current, which sets test_mode. Its register has only an
# inverted output, so QN is held low.
set_case_analysis 0 [get_pins {*.test_mode$*/QN}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Clock references for the port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]
set tap_reference [at_mean_arrival tck]

# Scan ports, south
# The tester drives and samples the chains with 3 ns of each 10 ns cycle.
set_input_delay {*}$core_reference -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Functional ports
# Scan flops keep the setup arcs of their functional inputs while shifting, so these ports are timed with
# half the shift period.
set core_inputs [get_ports -filter "direction == input" {req_* rsp_* l2_*}]
set_input_delay {*}$core_reference -max 5000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set core_outputs [get_ports -filter "direction == output" {req_* rsp_* l2_*}]
set_output_delay {*}$core_reference -max 5000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_reference -max 5000 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_reference -max 5000 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# TAP, south
set_input_delay {*}$tap_reference -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tap_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_reference -max 16000 [get_ports tdo]
set_output_delay {*}$tap_reference -min 0 [get_ports tdo]

# Asynchronous resets
# Give each reset pin the clock of its registers, so that they count as constrained. The bounds below replace
# the setup check, and hold is left out.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# With test_mode set, rst_n and axi_rst_n bypass their synchronizers and reach every core and AXI register.
# The tester changes them only while the clocks are stopped, so bound them to half the shift period and
# leave out hold.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# trst_n clears the TAP registers directly. Bound it to its minimum low time of 10 ns, so that the clear
# reaches every register while the pin is low, and leave out hold, since it works with tck stopped.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TAP and core crossings
# mbist_go enters the core through a two-flop synchronizer. Bound the wire to one functional core period, as
# in the other modes, and leave out hold, which the synchronizer covers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST done flag enters the TAP through a two-flop synchronizer, and the TAP reads the pass, fail and
# address fields only after the synchronized flag is set. Bound these wires to one functional core period
# and leave out hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
