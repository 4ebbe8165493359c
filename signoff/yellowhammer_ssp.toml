include = "signoff/yellowhammer_ssp.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/sky130hd/yellowhammer_ssp/base"
database = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$database"
gds = "$results/6_final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["u_*/u_macro/addr0[*]", "u_*/u_macro/addr1[*]", "u_*/u_macro/wmask0[*]"]
reason = "The SRAM Liberty limits address and mask pins to 0.04 ns of transition, which no cell of the kit can drive. The SDC's 1.0 ns data limit holds them instead."

# PORTS OUTSIDE THE LOCKED BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "The slave answers only OKAY and SLVERR, whose low bit is zero."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Registers are word aligned, so the byte address bits are ignored."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches where a scan chain passes from one clock tree to another."

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace plain flops after floorplanning and the chains are stitched after placement."

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PROJECT CHECKS
[[fault]]
patch = "tests/faults/late_detect.patch"
command = "tests/latency/run.sh build/latency-fault"
says = "LATENCY FAIL"

[[fault]]
patch = "tests/faults/unreset_bvalid.patch"
command = "tests/fourstate/run.sh build/fourstate-fault"
says = "FOURSTATE FAIL"

[[fault]]
patch = "tests/faults/async_read_reset.patch"
command = "tests/resets/run.sh build/resets-fault-read"
says = "RESETS FAIL"

[[fault]]
patch = "tests/faults/unsynchronised_requests.patch"
command = "tests/resets/run.sh build/resets-fault-requests"
says = "RESETS FAIL"

[[fault]]
patch = "tests/faults/unordered_core_reset.patch"
command = "tests/resets/run.sh build/resets-fault-order"
says = "RESETS FAIL"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_gray_q"]
reason = "Gray-coded FIFO read pointer into afe_clk, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray_q", "u_ingress.write_ptr_q[3]"]
stages = 3
reason = "Gray-coded FIFO write pointer into clk, three stages so that a reset's cleared pointer arrives after the read side's own reset; synthesis shares the top Gray bit with the binary write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.g_entry[*].word_q"]
reason = "FIFO words, read by clk only at entries that the synchronised write pointer shows as written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_afe_reset.stage_q", "u_axi_link_reset.stage_q", "u_ingress_read_reset.stage_q"]
reason = "core reset, sampled in axi_clk by the link synchroniser (whose output the clk copy samples, so that the AXI readies fall first) and in clk by the FIFO read side's synchroniser, and asserted at once only in afe_clk, which it clears whole"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.stage_q"]
reason = "AXI reset, asserted at once and released in axi_clk; clk follows the cleared request toggles through their synchronisers"

[[crossing]]
scheme = "reset"
from = ["afe_rst_n"]
to = ["u_afe_reset.stage_q", "u_ingress_read_reset.stage_q"]
reason = "AFE reset, asserted at once in afe_clk and sampled by the FIFO read side's synchroniser in clk"
