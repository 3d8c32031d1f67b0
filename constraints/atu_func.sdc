# Topminnow-ATU functional mode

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
set half_core_period [expr {$core_period / 2}]

# Core clock
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

# AXI clock, clk divided by two
# The partition divides clk outside this block and feeds the result to the axi_clk port. The clock is
# created on that port at half the frequency, rising with every other clk edge, so that AXI and core
# registers are timed together and exchange data without synchronizers. The divider has no cells here to
# generate the clock through, so its clock-to-output delay (37 ps at the fast corner to 89 ps at the slow
# one) is given as source latency.
create_clock -name axi_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports axi_clk]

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

# TAP clock, 25 MHz, asynchronous to clk and axi_clk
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

# Functional mode
# Hold scan shift off, which also holds the clock gates' test enables low.
set_case_analysis 0 [get_ports scan_en]

# test_mode comes from the TAP instruction SCAN_MODE, which is never current in functional operation. Its
# register has only an inverted output, so QN is held high.
set_case_analysis 1 [get_pins {*.test_mode$*/QN}]

# The memory test points' observe registers take a clock only while test_mode or scan_en is high, and both
# are low here. Their clock gate's enable comes from a register, so the timer still passes clk through the
# gate, and the clk paths into them are false. The test mode check of the testbench asserts in every run
# that they hold their value in this state. The paths from axi_clk keep their timing, since sign-off wants
# a bound on every crossing between the two clocks.
set_false_path -from [get_clocks clk] -to [get_pins {*.observe*$*/D}]

# The MBIST controller's operation registers reach the macros only through the wrappers' multiplexers,
# which pass them while mbist_active is high. Those paths are the MBIST mode's, which times them with the
# same clocks, so they are false here. mbist_active itself changes at speed as each run takes and returns
# the macros, so its own paths to the macros, the status register and the mode control stay timed.
set mbist_operation_registers [get_cells {u_mbist_ctrl.mbist_ce$* u_mbist_ctrl.mbist_we$* u_mbist_ctrl.mbist_addr* u_mbist_ctrl.mbist_wbit$*}]
set macro_inputs [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name =~ fake*" *]]
set_false_path -from $mbist_operation_registers -to $macro_inputs

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Clock references for the port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]
set tap_reference [at_mean_arrival tck]

# Request interface, west
set request_inputs [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core_reference -max 555 $request_inputs
set_input_delay {*}$core_reference -min 0 $request_inputs
set_output_delay {*}$core_reference -max 555 [get_ports req_ready]
set_output_delay {*}$core_reference -min 0 [get_ports req_ready]

# Response interface, east
set_input_delay {*}$core_reference -max 500 [get_ports rsp_ready]
set_input_delay {*}$core_reference -min 0 [get_ports rsp_ready]
set response_outputs [get_ports -filter "direction == output" rsp_*]
set_output_delay {*}$core_reference -max 500 $response_outputs
set_output_delay {*}$core_reference -min 0 $response_outputs

# L2 interface, north
set l2_inputs [get_ports -filter "direction == input" l2_*]
set_input_delay {*}$core_reference -max 445 $l2_inputs
set_input_delay {*}$core_reference -min 0 $l2_inputs
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_output_delay {*}$core_reference -max 445 $l2_outputs
set_output_delay {*}$core_reference -min 0 $l2_outputs

# AXI4-Lite slave, south
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_reference -max 1000 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_reference -max 1000 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# TAP, south
set_input_delay {*}$tap_reference -max 16000 [get_ports {tms tdi}]
set_input_delay {*}$tap_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_reference -max 16000 [get_ports tdo]
set_output_delay {*}$tap_reference -min 0 [get_ports tdo]

# Scan ports, south
# Scan flops keep their scan-input setup arcs with scan_en low, so the chains' ends are timed here too.
set_input_delay {*}$core_reference -max $half_core_period [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max $half_core_period [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# Asynchronous resets
# Give each reset pin the clock of its registers, so that they count as constrained. The bounds below replace
# the setup check, and hold is left out.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# rst_n and axi_rst_n reach their reset synchronizers and the release of the registers that hold each domain
# in reset after test mode. Bound each wire to one core period and leave out hold, which the synchronizers
# cover.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# trst_n clears the TAP registers directly. Bound it to its minimum low time of 10 ns, so that the clear
# reaches every register while the pin is low, and leave out hold, since it works with tck stopped.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TAP and core crossings
# mbist_go enters the core through a two-flop synchronizer. Bound the wire to one core period and leave out
# hold, which the synchronizer covers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The MBIST done flag enters the TAP through a two-flop synchronizer, and the TAP reads the pass, fail and
# address fields only after the synchronized flag is set. Bound these wires to one core period and leave
# out hold.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
