# Release 1.2, the compact derivative: release 1.1's design laid out again
# from synthesis in an outline derived at 65% starting utilization. The limits
# are release 1.0's with a goal on the die area.
include = ["signoff/fbcd_compact.limits.toml", "$power_sources"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/fbcd.v"
def = "build/compact/layout/fbcd.def"
gds = "build/compact/layout/fbcd.gds"

# Supply feed points
# The grid stage writes the M7 feed points to
# build/compact/layout/power_sources.toml, which does not exist before the
# layout is built. Runs that judge the grid name it with -D power_sources=,
# and every other run includes an empty file in its place.

[vars]
power_sources = "/dev/null"

# Power of the sustained workload, at the typical corner

[power]
mode = "func"
workload = "test=workload"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/fbcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbcd_shift.sdc"]

# Macros, with the project's own models

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["models/macros/fakeram7_64x28.sv"]

# Reduced stack: the technology LEF without M8, M9, V7 and V8

[platform]
lef = [
  "build/platform/lef/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by place after global placement"

# Crossings between clk and aclk

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.cmd_wptr_gray_q", "u_axi.wptr_gray_q"]
to = ["*gray_sync.stage1*"]
reason = "Gray-coded pointers: the command FIFO write pointer into aclk and the staging write pointer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fetch.xreq_q", "u_axi.xack_q"]
reason = "handshake levels that clear the crossing after a reset of either domain"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.cmd_fifo_q"]
to = ["u_axi.cmd_word_q"]
reason = "command FIFO words, read by the fabric under the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_fetch.u_stage.error_bit_q"]
to = ["u_fetch.u_stage.stage_error_q"]
reason = "staging error bits, read by the core under the synchronized staging write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "arst_n"]
modes = ["func"]
reason = "the outside resets, each synchronized into the domains that it clears"

[[crossing]]
scheme = "other"
from = ["rst_n", "arst_n"]
modes = ["shift"]
reason = "with scan_mode at 1 the reset synchronizers are bypassed, so that the tester drives both resets directly"

# Constant outputs and unread inputs of the AXI port

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arid", "axi_arlock"]
reason = "fixed AXI attributes of a read-only master: 16-byte beats, INCR bursts, one ID so data returns in order, normal access"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
         "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "every burst starts on a 16-byte beat and is at most 16 beats long, so the low address bits and the high length bits are 0"

[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rresp[0]"]
reason = "only ID 0 is issued, so RID is never needed; RRESP bit 1 alone tells SLVERR and DECERR from OKAY and EXOKAY"

# Faults special to release 1.1, whose tests judge the derivative too

[[fault]]
patch = "tests/faults/attr_bit_held.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/attr_early_write.patch"
build = "make eco-sources"
fails = "bench"
