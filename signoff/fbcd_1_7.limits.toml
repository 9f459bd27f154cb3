# FBCD release 1.7, a new layout of the 1,000 MHz grade with the fixes of releases 1.5 and 1.6 in its RTL, sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 2.5                  # static drop on each rail

[routing]
top_layer = "M7"                   # M8, M9, V7 and V8 are removed from the stack
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_64x28 = 1.0

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                    # 1,000 MHz core grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.666                  # 600 MHz fabric
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Port budgets by interface, in picoseconds as at 850 MHz: they are the
# texture filter's and the fabric's share of the path, not the block's

[[timing.port]]
name = ["req_*", "tex_*"]          # texture filter, west edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["axi_*"]                   # L2 fabric, east edge
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.830]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]                       # scan, clocks and resets in functional mode
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]                       # every port in scan shift
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput of the sustained workload, four decoders at 1,000 MHz

[[goal]]
figure = "bench_decode_mpixel_per_s"
min = 4000

# Throughput of whole-tile reads, in which each tile's 64 quads are read in turn

[[goal]]
figure = "bench_wholetile_mpixel_per_s"
min = 4000

# Outline of release 1.2, kept so that the faster part drops into its slot

[[goal]]
figure = "die_area_um2"
max = 19600
