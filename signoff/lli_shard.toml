# Shard partition: implementation files and settings
include = "signoff/lli_shard.limits.toml"
design = "designs/lli_shard.json"

[files]
synth = "build/lli_shard/synth.v"
def = "build/lli_shard/final.def"
gds = "build/lli_shard/final.gds"

# Via enclosure on two opposite sides, read over the whole die
[decks]
own = ["signoff/rules/via_enclosure.drc"]

[[mode]]
name = "func"
sdc = ["constraints/lli_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lli_shard.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# the shard is tested where it stands, in the top's testbench
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# partition ports in functional mode: the shard's constraints give the time outside it,
# from the flat paths of the layouts at 1.0 ns; the scan ports keep 60% of the period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 42.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.78]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 42.0

# scan shift: 60% of the 10 ns shift period outside the shard
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# one spare group taken out of the routed shard
[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/drop_spare_group.py build/lli_shard/final.def spare_2"
command = "make check-spares CHECK_LEVELS=lli_shard"
says = "spares: FAIL (lli_shard)"
needs = ["build/lli_shard/final.def", "build/lli_shard/reports/spares.rpt"]

# Release 3.0's speed grade: core_clk at 1 GHz or faster
[[goal]]
figure = "period_ns"
max = 1.0

# Release 3.1: the 1 GHz grade within release 2.1's power on the workload
[[goal]]
figure = "power_mw"
max = 42.0
