include = ["signoff/onega_cs.limits.toml", "signoff/onega_cs.supply.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/onega_cs.v"
def = "build/flow/final/onega_cs.def"
gds = "build/flow/final/onega_cs.gds"

# POWER
# Sign-off's power on the workload run at TT, with the specification's macro estimates, after the
# register banks were clock gated (91.9 mW before).
[[goal]]
figure = "power_mw"
max = 75

# EXTRA BENCH
# Clock-gate activity in reset, in an event, while idle and while the output stalls, and density
# sets closed by band 0. It counts for mutants and coverage outside a release.
[[extra_bench]]
top = "onega_cs_gating_tb"
files = ["tb/onega_cs_gating_tb.sv"]
plusargs = ["+seed=1"]

# The survivor port under rst_n asserted between clock edges while a word stalls on it, on the
# event's last word and on others. out_tvalid must be low at every edge with rst_n low.
[[extra_bench]]
top = "onega_cs_reset_tb"
files = ["tb/onega_cs_reset_tb.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/onega_cs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/onega_cs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low in the RTL"

# CROSSINGS
# Both resets assert asynchronously and are released through two-flop synchronizers on their own
# clocks (u_core_reset on clk, u_reg_reset on reg_clk).
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizers"

# In scan mode the reset synchronizers are bypassed, so that the tester controls reset directly;
# the tester holds both resets inactive while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers; both resets are held inactive during shift"

# The register-port request goes from reg_clk to clk, and the acknowledge back, each through a
# two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request_q", "u_regs.core_ack_q"]
reason = "request and acknowledge of the four-phase register handshake"

# Write flag, address and data are held from reg_clk while the request is up and loaded on clk
# only once the synchronized request is seen; the read data are held on clk and loaded on reg_clk
# only once the synchronized acknowledge is seen.
[[crossing]]
scheme = "qualified"
from = ["u_regs.port_write_q", "u_regs.port_address_q", "u_regs.port_write_data_q", "u_regs.core_read_data_q"]
reason = "held handshake data, loaded behind the synchronized request or acknowledge"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "rho_data[19]", "rho_data[20]", "rho_data[21]", "rho_data[22]", "rho_data[23]", "rho_data[24]", "rho_data[25]", "rho_data[26]", "rho_data[27]", "rho_data[28]", "rho_data[29]", "rho_data[30]", "rho_data[31]"]
reason = "reserved bits of the register write data and of the density word, ignored by the design"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/onega_cs.pins.csv"
built = "build/handoff/base/onega_cs.pins.csv"

[[rebuilt]]
committed = "views/base/onega_cs.lef"
built = "build/handoff/base/onega_cs.lef"

[[rebuilt]]
committed = "views/base/*.lib"
built = "build/handoff/base/*.lib"
