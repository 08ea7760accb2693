# Sign-off settings of the top that every variant of its layout shares
patience = 4

# axi_clk is clk divided by two outside the block, with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.shift.sdc"]

# Views from the library set that the build derives from the kit
[platform]
lef = ["build/lib/sg13g2_tech.lef", "build/lib/sg13g2_stdcell.lef"]
gds = ["build/lib/sg13g2_stdcell.gds"]
netlist = ["build/lib/sg13g2_stdcell.cdl"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
netlist = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist.cdl"
lib = { slow = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "build/lib/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL only declares the ports"

# Both resets reach only their two-stage reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each domain"

# Test ports. Chain 20 holds the axi_clk flops, so its ports count against
# axi_clk; the other chains and the enables count against clk.
[[timing.port]]
name = "scan_in[20]"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out[20]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 4.0]

# In shift mode every port keeps its functional share of the 40 ns period
[[timing.port]]
name = "tone_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "tone_out_*"
modes = ["shift"]
output_ns = [0.0, 26.0]

[[timing.port]]
name = "err_in_*"
modes = ["shift"]
input_ns = [0.0, 26.0]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 20.0]

# Address bits 1:0 select a byte in a 32-bit word; every register is a word
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a whole 32-bit word, so the byte offset of an address is ignored, as the interface states"

# Power of the whole block on the locked bench's workload at the typical
# corner, four partitions included, a tenth below release 1.4's 120.30 mW
# (derived in the specification)
[[goal]]
figure = "power_mw"
max = 108.0

# The project's directed runs of the top, which reach the rules that the
# locked bench does not: symbol index past 64, counters through clears, error
# beats against the sync symbol that captured their group, MU around an
# update, writes behind a group's windows, the AXI handshake in reset, and
# the replace count while the register bus reads the capture memory
[[extra_bench]]
top = "symbol_index_tb"
files = ["scripts/symbol_index_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1"]

[[extra_bench]]
top = "counters_tb"
files = ["scripts/counters_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1"]

[[extra_bench]]
top = "sync_symbols_tb"
files = ["scripts/sync_symbols_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1"]

[[extra_bench]]
top = "mu_change_tb"
files = ["scripts/mu_change_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1"]

[[extra_bench]]
top = "write_wait_tb"
files = ["scripts/write_wait_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1", "+run=2", "+run=3"]

[[extra_bench]]
top = "reset_handshake_tb"
files = ["scripts/reset_handshake_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1"]

[[extra_bench]]
top = "replace_read_tb"
files = ["scripts/replace_read_tb.sv"]
inc = ["scripts"]
plusargs = ["+run=1"]
