# Topminnow-ATU sign-off settings shared by both speed grades and the metal revision

patience = 2

# Clocks timed together
# axi_clk is clk divided by two outside the block, and the tester drives both in phase during shift.
related_clocks = [["clk", "axi_clk"]]

# Port drive and load, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports: 3 ns of the 10 ns cycle in shift; each grade gives the functional modes' share
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Functional ports while shifting: half the shift period
[[timing.port]]
name = ["req_*", "rsp_*", "l2_*", "s_axi_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.sv", "sim/macros/atu_macro_array.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/macros/fakeram7_64x28.sv", "sim/macros/atu_macro_array.sv"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["sim/macros/fakeregfile_32x46.sv", "sim/macros/atu_macro_array.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan flops after the floorplan and stitches 16 chains after placement"

# Crossings between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_go$*"]
reason = "MBIST start flag of the TAP, taken into clk by the two-flop synchronizer of the MBIST controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.mbist_done$*"]
reason = "MBIST done flag, taken into tck by the two-flop synchronizer of the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.mbist_pass$*", "*.mbist_fail$*", "*.mbist_fail_addr*"]
reason = "MBIST result fields, which change only while a run has the macros, hundreds of cycles after done has fallen at the run's start, and which a core reset leaves as they are; the TAP captures them only while its synchronized done flag is high"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode$*"]
reason = "test mode changes only at an Update-IR or a TAP reset, when the tester loads or leaves SCAN_MODE or at the first TAP reset after power-up; each mode holds it by case analysis, and the reset hold flops release their domain two clock edges after it falls"

# Resets
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
to = ["u_reset_ctrl.core_scan_hold$*", "u_reset_ctrl.axi_scan_hold$*"]
modes = ["func", "mbist"]
reason = "the registers that note a scan shift clear only while the synchronized reset is also asserted, which is two cycles into the pin's minimum low time of four, so the pin is stable when they sample it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "core and AXI resets, asserted and released through two-flop synchronizers in their own clocks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TAP reset, an asynchronous clear of every TAP register as IEEE 1149.1 requires; it is released with tck idle"

# Structure
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches between clk and axi_clk flops in the scan chains"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the writable register fields are FORMAT_ENABLE[7:0] and CONTROL[0], so only the low data byte and its strobe are read"

# Power
[power]
mode = "func"
