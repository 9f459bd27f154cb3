# Release 1.7: a new layout of the 1,000 MHz grade with the RTL of 1.6 and
# three fixes (extent keys that cannot repeat, lanes 1 and up that start a job
# once lane 0 has started the job of the same round, and surplus words
# released in the staging ring without passing through the lane). The limits
# equal the grade's.
include = ["signoff/fbcd_1_7.limits.toml", "$power_sources"]
design = "eco/design_1_7.json"

[files]
synth = "build/fbcd_1_7/synth/fbcd.v"
def = "build/fbcd_1_7/layout/fbcd.def"
gds = "build/fbcd_1_7/layout/fbcd.gds"

# Supply feed points
# The grid stage writes the M7 feed points to
# build/fbcd_1_7/layout/power_sources.toml, which does not exist before the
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
sdc = ["constraints/fbcd_func_1000.sdc"]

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
from = ["u_fetch.cmd_wptr_gray_q", "u_axi.wptr_gray_q", "u_axi.cmd_rptr_gray_q"]
to = ["*gray_sync.stage1*"]
reason = "Gray-coded pointers: the command FIFO write pointer into aclk, the staging write pointer into clk and the command FIFO read pointer, which frees entries as the fabric takes them, into clk"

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

# Faults special to release 1.1, whose tests judge release 1.7 too. Each is
# planted in release 1.1's RTL patch, from which release 1.7's copy is made.

[[fault]]
patch = "tests/faults/attr_bit_held.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/attr_early_write.patch"
build = "make release-1.7-sources"
fails = "bench"

# Faults special to the grade, planted in the grade's RTL patch, on which
# release 1.4's patch is applied. The first is found by the grade's own bench
# (core_reset_inflight), the second by the chunks and unequal cases of the
# main bench.

[[fault]]
patch = "tests/faults/drain_count_narrow.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/chunk_offset_wrong.patch"
build = "make release-1.7-sources"
fails = "bench"

# Faults of release 1.4's own change, planted in its RTL patch, each found by
# the main bench. A lane's queue that gives up a job its decoder never started
# leaves the tile unfinished, so every traffic run times out.

[[fault]]
patch = "tests/faults/queue_drops_untaken_job.patch"
build = "make release-1.7-sources"
fails = "bench"

# A header read that is not held off by a payload read takes the read port in
# the same cycle, and the dispatcher's read-return assertion fails.

[[fault]]
patch = "tests/faults/header_read_unheld.patch"
build = "make release-1.7-sources"
fails = "bench"

# The extent queue's pointers wrap from 23 to 0. A head that does not wrap,
# or a tail that wraps one entry early, releases the ring at the wrong words
# once 24 extents have passed.
# Release 1.7's RTL patch holds both pointer lines as context, so each
# fault also gives that patch the faulted line.

[[fault]]
patch = "tests/faults/extent_head_unwrapped_in_1_7.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/extent_tail_short_in_1_7.patch"
build = "make release-1.7-sources"
fails = "bench"

# Faults of release 1.5's own change, planted again in release 1.7's RTL
# patch, which carries 1.5's change, each found by
# the fence checks of the main bench's directed test. A fence decoded at
# register 14 empties both caches, so a kept tile is fetched again. A fence
# that keeps the directory but empties the header cache fetches the header
# line again for a tile of a line that the cache held.

[[fault]]
patch = "tests/faults/fence_at_register_14_in_1_7.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/fence_empties_header_cache_in_1_7.patch"
build = "make release-1.7-sources"
fails = "bench"

# Faults of release 1.6's own change, planted again in release 1.7's RTL
# patch, which carries 1.6's change. A term that
# ignores the reserve state lets the fetch unit report idle while it
# reserves a tile's first extent into an empty ring. No packet can go early
# then, because the tile's slot is filling, so the fetch unit's assertion
# idle_with_no_burst_left finds it, in every run that misses on a tile whose
# header lines are cached. A term that holds only fences lets AXI_ATTR reach
# a surplus tile's reads, which the directed test's F2 case and the
# assertion attr_held_while_issuing find.

[[fault]]
patch = "tests/faults/idle_ignores_reserve_in_1_7.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/idle_for_fences_only_in_1_7.patch"
build = "make release-1.7-sources"
fails = "bench"

# Faults of release 1.7's own change, planted in its RTL patch. Extent keys
# without the ring's lap bit stop ring_keys at the end of the directed test.
# Lanes that start without lane 0's job of the same round split tiles, which
# the dispatcher's assertion lead_ahead_bound finds in every run. A cut below
# two words leaves the lane waiting for a word that never comes, so the next
# job's words are read as this one's. An extent that leaves the ring before
# its words have arrived lets a fence drain with reads outstanding, which the
# fence checks and the assertion release_behind_writes find.

[[fault]]
patch = "tests/faults/extent_key_unlapped.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/lanes_start_alone.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/cut_without_minimum.patch"
build = "make release-1.7-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/extent_pops_unwritten.patch"
build = "make release-1.7-sources"
fails = "bench"

# The grade's own bench: a core reset with bursts in flight, a header fill at
# a job start, resets in an interleaved tile, payload errors on a lane's next
# job, the phase of a tile's jobs against the lanes' rounds, header line
# reads at dense job starts (header_port, at 40 ns and at 105 ns of memory
# latency), the two rate runs on stress tiles at the grade's clock and at
# 950 and 960 MHz, and at the grade's clock with a seed whose tiles once ran
# out of ring extents, and the rate run on 2:1 tiles whose codes need fewer
# words than their lengths, at 850 MHz and with unequal lengths at 970 MHz. The
# command runs an extra bench in every run but a release, which rests on the
# locked bench and the rate runner's tables.

[[extra_bench]]
top = "fbcd_grade_tb"
files = ["build/fbcd_1_7/src/tb/fbcd_ref_pkg.sv", "build/fbcd_1_7/src/tb/fbcd_tb_pkg.sv",
         "build/fbcd_1_7/src/tb/fbcd_axi_memory.sv", "build/fbcd_1_7/src/tb/fbcd_axi_monitor.sv",
         "tests/grade/fbcd_grade_tb.sv", "tests/grade/fbcd_1_4_checks.sv"]
plusargs = ["+test=core_reset_inflight", "+test=header_fill_job_start", "+test=resets_midtile",
            "+test=error_next_job", "+test=rate_wide", "+test=rate_unequal", "+test=round_phase",
            "+test=header_port", "+test=rate_unequal +period_ns=1.053", "+test=rate_wide +period_ns=1.042",
            "+test=rate_unequal +seed=25", "+test=header_port +latency_ns=105",
            "+test=rate_surplus +period_ns=1.176", "+test=rate_surplus +surplus_lengths=unequal +period_ns=1.031"]
