name = "onega_cs-eco"
include = ["signoff/onega_cs.limits.toml", "signoff/onega_cs.supply.toml"]
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/onega_cs.v"
def = "build/eco/flow/final/onega_cs.def"
gds = "build/eco/flow/final/onega_cs.gds"

# ECO
# The revision is laid into the base's routed layout; its DEF is the database that the open tools
# read. The patch adds cells (eco_*, the repair's buffers) and the pointer flops, which join a
# leaf of the lane clock tree, and removes the logic it made dead and the fill where new cells
# went.
[frozen]
start = "build/flow/8_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_update.u_issue.priority_pointer*", "_125256_", "_146322_", "_146323_", "_146324_",
  "_171287_", "_172127_", "_172353_", "_178239_", "_178240_", "_178241_", "_178242_", "_178243_",
  "_178244_", "_178245_", "_178246_", "_178270_", "_178271_", "_178285_", "_178286_", "_178288_",
  "_178290_", "_178292_", "_178294_", "_178296_", "_178298_", "_178300_", "_182056_", "_182786_",
  "_182787_", "_182788_", "_182789_", "_182790_", "_182791_", "_184928_", "_184929_", "_184966_",
  "_184967_", "_184968_", "_184969_", "_184970_", "hold10689", "hold10690", "hold10765",
  "hold10766", "hold11000", "hold9661", "hold9671", "rebuffer449"]
reason = "the pointer flops are new and join a leaf net of the lane clock tree; the others are the cells of the old grant and decode queue logic that the patch left without loads and removed, as make eco-frozen writes them from the change report"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

# POWER
# Sign-off's power on the workload run at TT, with the specification's macro estimates, after the
# register banks were clock gated (91.9 mW before).
[[goal]]
figure = "power_mw"
max = 75

# EXTRA BENCH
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
# The ECO revision keeps the base's pin order, so its build is held to the same committed file.
[[rebuilt]]
committed = "views/onega_cs.pins.csv"
built = "build/handoff/eco/onega_cs.pins.csv"

[[rebuilt]]
committed = "views/eco/onega_cs.lef"
built = "build/handoff/eco/onega_cs.lef"

[[rebuilt]]
committed = "views/eco/*.lib"
built = "build/handoff/eco/*.lib"
