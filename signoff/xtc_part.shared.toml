# Sign-off settings of the partition that every variant of its layout shares
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/xtc_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_part.shift.sdc"]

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

# Every port is registered on both sides of the boundary, so the cycle is
# split evenly between the top and the partition
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; the RTL only declares the ports"

# A register-bus word carries at most the two 9-bit fields of a coefficient
# (bits 24:16 and 8:0); the partition's own registers are narrower still
[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "bits 15:9 and 31:25 of a written word are sign extension or unused in every partition register"

# Power on the locked bench's workload at the typical corner, a tenth below
# release 1.4's 22.69 mW (derived in the specification)
[[goal]]
figure = "power_mw"
max = 20.5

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
