# Top level: implementation files and settings
include = "signoff/lli_top.limits.toml"
design = "designs/lli_top.json"

[files]
synth = "build/lli_top/synth.v"
def = "build/lli_top/final.def"
gds = "build/lli_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lli_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lli_top.shift.sdc"]

[[macro]]
name = "lli_shard"
lef = "build/lli_shard/lli_shard.lef"
gds = "build/lli_shard/final.gds"
lib = { slow = "build/lli_shard/lli_shard_SS.lib", typical = "build/lli_shard/lli_shard_TT.lib", fast = "build/lli_shard/lli_shard_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
