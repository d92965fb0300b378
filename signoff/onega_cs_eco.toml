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
except = ["u_update.u_issue.priority_pointer*", "_122418_", "_130708_", "_130716_", "_130720_", "_136642_",
  "_159046_", "_170426_", "_170427_", "_170428_", "_170429_", "_170430_", "_170431_", "_170432_",
  "_170434_", "_170435_", "_170436_", "_170437_", "_170438_", "_170439_", "_170440_", "_170441_",
  "_170442_", "_170443_", "_170444_", "_170445_", "_170446_", "_170447_", "_170448_", "_170449_",
  "_170450_", "_170451_", "_170452_", "_170453_", "_170454_", "_170455_", "_170457_", "_170458_",
  "_170459_", "_170460_", "_170461_", "_170462_", "_170463_", "_170464_", "_170465_", "_170466_",
  "_170467_", "_170468_", "_170469_", "_170470_", "_170471_", "_170472_", "_170473_", "_170475_",
  "_183271_", "_183272_", "_183394_", "_183399_", "_183400_", "_183405_", "_183406_", "_185734_",
  "_185810_", "_194840_", "_194841_", "_195176_", "_195177_", "_195331_", "_195332_", "_195333_",
  "_195334_", "_195335_", "_195336_", "_195337_", "_195338_", "_195339_", "_195340_", "_195341_",
  "_195342_", "_195343_", "_195344_", "_195345_", "_195346_", "_195347_", "_195348_", "_195349_",
  "_195350_", "_195351_", "_195352_", "_195353_", "_195354_", "_195355_", "_195356_", "_195357_",
  "_195358_", "_195359_", "_195360_", "_195361_", "_195362_", "_195363_", "_195364_", "_195365_",
  "_195366_", "_195367_", "_195368_", "_195369_", "_195370_", "_195371_", "_195372_", "_199565_",
  "_199566_", "_199567_", "_199881_", "_199882_", "_199883_", "_199884_", "_199885_", "_199886_",
  "_199888_", "_199890_", "_199892_", "_199893_", "_199894_", "_199895_", "_199896_", "_199897_",
  "_199898_", "_199899_", "_199900_", "_199901_", "_199902_", "_199903_", "_199904_", "_199906_",
  "_199908_", "_199909_", "_200086_", "_200105_", "_200111_", "_203347_", "_203348_", "_203474_",
  "_203862_", "_203864_", "_203865_", "_203866_", "_203867_", "_203868_", "_203869_", "_203870_",
  "_203871_", "_203872_", "_203873_", "_203874_", "_203875_", "_203876_", "_203877_", "_203878_",
  "_203879_", "_203880_", "_203881_", "_203882_", "_203883_", "_203884_", "_203885_", "_203886_",
  "_203887_", "_203888_", "_203889_", "_203890_", "_203891_", "_203892_", "_203893_", "_203894_",
  "_205061_", "_205100_", "_207369_", "_207428_", "hold7613", "hold7614", "hold7615", "hold7804",
  "hold7805", "hold7806", "hold8061", "hold8062", "hold8282", "rebuffer1218", "rebuffer3445",
  "rebuffer3593", "rebuffer3602", "rebuffer3609", "rebuffer420", "rebuffer453", "rebuffer6878",
  "rebuffer6879"]
reason = "the pointer flops are new and join a leaf net of the lane clock tree; the others are the cells of the old grant and decode queue logic that the patch left without loads and removed, as make eco-changes lists them"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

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
