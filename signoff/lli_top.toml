# Top level: implementation files and settings
include = "signoff/lli_top.limits.toml"
design = "designs/lli_top.json"

[files]
synth = "build/lli_top/synth.v"
def = "build/lli_top/final.def"
gds = "build/lli_top/final.gds"

# Supply bumps, written by scripts/bump_sources.py: each rail on a 40 um grid,
# the VSS grid 20 um from the VDD grid in x and y, every bump on an M9 strap of
# its rail. A bump feeds the 16 um of strap under its pad, as nine points.
[power]
sources.VDD = [
  ["M9", 12.52, 12.0], ["M9", 12.52, 14.0], ["M9", 12.52, 16.0], ["M9", 12.52, 18.0], ["M9", 12.52, 20.0], ["M9", 12.52, 22.0],
  ["M9", 12.52, 24.0], ["M9", 12.52, 26.0], ["M9", 12.52, 28.0], ["M9", 12.52, 52.0], ["M9", 12.52, 54.0], ["M9", 12.52, 56.0],
  ["M9", 12.52, 58.0], ["M9", 12.52, 60.0], ["M9", 12.52, 62.0], ["M9", 12.52, 64.0], ["M9", 12.52, 66.0], ["M9", 12.52, 68.0],
  ["M9", 12.52, 92.0], ["M9", 12.52, 94.0], ["M9", 12.52, 96.0], ["M9", 12.52, 98.0], ["M9", 12.52, 100.0], ["M9", 12.52, 102.0],
  ["M9", 12.52, 104.0], ["M9", 12.52, 106.0], ["M9", 12.52, 108.0], ["M9", 12.52, 132.0], ["M9", 12.52, 134.0], ["M9", 12.52, 136.0],
  ["M9", 12.52, 138.0], ["M9", 12.52, 140.0], ["M9", 12.52, 142.0], ["M9", 12.52, 144.0], ["M9", 12.52, 146.0], ["M9", 12.52, 148.0],
  ["M9", 12.52, 172.0], ["M9", 12.52, 174.0], ["M9", 12.52, 176.0], ["M9", 12.52, 178.0], ["M9", 12.52, 180.0], ["M9", 12.52, 182.0],
  ["M9", 12.52, 184.0], ["M9", 12.52, 186.0], ["M9", 12.52, 188.0], ["M9", 12.52, 212.0], ["M9", 12.52, 214.0], ["M9", 12.52, 216.0],
  ["M9", 12.52, 218.0], ["M9", 12.52, 220.0], ["M9", 12.52, 222.0], ["M9", 12.52, 224.0], ["M9", 12.52, 226.0], ["M9", 12.52, 228.0],
  ["M9", 12.52, 252.0], ["M9", 12.52, 254.0], ["M9", 12.52, 256.0], ["M9", 12.52, 258.0], ["M9", 12.52, 260.0], ["M9", 12.52, 262.0],
  ["M9", 12.52, 264.0], ["M9", 12.52, 266.0], ["M9", 12.52, 268.0], ["M9", 12.52, 292.0], ["M9", 12.52, 294.0], ["M9", 12.52, 296.0],
  ["M9", 12.52, 298.0], ["M9", 12.52, 300.0], ["M9", 12.52, 302.0], ["M9", 12.52, 304.0], ["M9", 12.52, 306.0], ["M9", 12.52, 308.0],
  ["M9", 12.52, 332.0], ["M9", 12.52, 334.0], ["M9", 12.52, 336.0], ["M9", 12.52, 338.0], ["M9", 12.52, 340.0], ["M9", 12.52, 342.0],
  ["M9", 12.52, 344.0], ["M9", 12.52, 346.0], ["M9", 12.52, 348.0], ["M9", 12.52, 372.0], ["M9", 12.52, 374.0], ["M9", 12.52, 376.0],
  ["M9", 12.52, 378.0], ["M9", 12.52, 380.0], ["M9", 12.52, 382.0], ["M9", 12.52, 384.0], ["M9", 12.52, 386.0], ["M9", 12.52, 388.0],
  ["M9", 52.52, 12.0], ["M9", 52.52, 14.0], ["M9", 52.52, 16.0], ["M9", 52.52, 18.0], ["M9", 52.52, 20.0], ["M9", 52.52, 22.0],
  ["M9", 52.52, 24.0], ["M9", 52.52, 26.0], ["M9", 52.52, 28.0], ["M9", 52.52, 52.0], ["M9", 52.52, 54.0], ["M9", 52.52, 56.0],
  ["M9", 52.52, 58.0], ["M9", 52.52, 60.0], ["M9", 52.52, 62.0], ["M9", 52.52, 64.0], ["M9", 52.52, 66.0], ["M9", 52.52, 68.0],
  ["M9", 52.52, 92.0], ["M9", 52.52, 94.0], ["M9", 52.52, 96.0], ["M9", 52.52, 98.0], ["M9", 52.52, 100.0], ["M9", 52.52, 102.0],
  ["M9", 52.52, 104.0], ["M9", 52.52, 106.0], ["M9", 52.52, 108.0], ["M9", 52.52, 132.0], ["M9", 52.52, 134.0], ["M9", 52.52, 136.0],
  ["M9", 52.52, 138.0], ["M9", 52.52, 140.0], ["M9", 52.52, 142.0], ["M9", 52.52, 144.0], ["M9", 52.52, 146.0], ["M9", 52.52, 148.0],
  ["M9", 52.52, 172.0], ["M9", 52.52, 174.0], ["M9", 52.52, 176.0], ["M9", 52.52, 178.0], ["M9", 52.52, 180.0], ["M9", 52.52, 182.0],
  ["M9", 52.52, 184.0], ["M9", 52.52, 186.0], ["M9", 52.52, 188.0], ["M9", 52.52, 212.0], ["M9", 52.52, 214.0], ["M9", 52.52, 216.0],
  ["M9", 52.52, 218.0], ["M9", 52.52, 220.0], ["M9", 52.52, 222.0], ["M9", 52.52, 224.0], ["M9", 52.52, 226.0], ["M9", 52.52, 228.0],
  ["M9", 52.52, 252.0], ["M9", 52.52, 254.0], ["M9", 52.52, 256.0], ["M9", 52.52, 258.0], ["M9", 52.52, 260.0], ["M9", 52.52, 262.0],
  ["M9", 52.52, 264.0], ["M9", 52.52, 266.0], ["M9", 52.52, 268.0], ["M9", 52.52, 292.0], ["M9", 52.52, 294.0], ["M9", 52.52, 296.0],
  ["M9", 52.52, 298.0], ["M9", 52.52, 300.0], ["M9", 52.52, 302.0], ["M9", 52.52, 304.0], ["M9", 52.52, 306.0], ["M9", 52.52, 308.0],
  ["M9", 52.52, 332.0], ["M9", 52.52, 334.0], ["M9", 52.52, 336.0], ["M9", 52.52, 338.0], ["M9", 52.52, 340.0], ["M9", 52.52, 342.0],
  ["M9", 52.52, 344.0], ["M9", 52.52, 346.0], ["M9", 52.52, 348.0], ["M9", 52.52, 372.0], ["M9", 52.52, 374.0], ["M9", 52.52, 376.0],
  ["M9", 52.52, 378.0], ["M9", 52.52, 380.0], ["M9", 52.52, 382.0], ["M9", 52.52, 384.0], ["M9", 52.52, 386.0], ["M9", 52.52, 388.0],
  ["M9", 92.52, 12.0], ["M9", 92.52, 14.0], ["M9", 92.52, 16.0], ["M9", 92.52, 18.0], ["M9", 92.52, 20.0], ["M9", 92.52, 22.0],
  ["M9", 92.52, 24.0], ["M9", 92.52, 26.0], ["M9", 92.52, 28.0], ["M9", 92.52, 52.0], ["M9", 92.52, 54.0], ["M9", 92.52, 56.0],
  ["M9", 92.52, 58.0], ["M9", 92.52, 60.0], ["M9", 92.52, 62.0], ["M9", 92.52, 64.0], ["M9", 92.52, 66.0], ["M9", 92.52, 68.0],
  ["M9", 92.52, 92.0], ["M9", 92.52, 94.0], ["M9", 92.52, 96.0], ["M9", 92.52, 98.0], ["M9", 92.52, 100.0], ["M9", 92.52, 102.0],
  ["M9", 92.52, 104.0], ["M9", 92.52, 106.0], ["M9", 92.52, 108.0], ["M9", 92.52, 132.0], ["M9", 92.52, 134.0], ["M9", 92.52, 136.0],
  ["M9", 92.52, 138.0], ["M9", 92.52, 140.0], ["M9", 92.52, 142.0], ["M9", 92.52, 144.0], ["M9", 92.52, 146.0], ["M9", 92.52, 148.0],
  ["M9", 92.52, 172.0], ["M9", 92.52, 174.0], ["M9", 92.52, 176.0], ["M9", 92.52, 178.0], ["M9", 92.52, 180.0], ["M9", 92.52, 182.0],
  ["M9", 92.52, 184.0], ["M9", 92.52, 186.0], ["M9", 92.52, 188.0], ["M9", 92.52, 212.0], ["M9", 92.52, 214.0], ["M9", 92.52, 216.0],
  ["M9", 92.52, 218.0], ["M9", 92.52, 220.0], ["M9", 92.52, 222.0], ["M9", 92.52, 224.0], ["M9", 92.52, 226.0], ["M9", 92.52, 228.0],
  ["M9", 92.52, 252.0], ["M9", 92.52, 254.0], ["M9", 92.52, 256.0], ["M9", 92.52, 258.0], ["M9", 92.52, 260.0], ["M9", 92.52, 262.0],
  ["M9", 92.52, 264.0], ["M9", 92.52, 266.0], ["M9", 92.52, 268.0], ["M9", 92.52, 292.0], ["M9", 92.52, 294.0], ["M9", 92.52, 296.0],
  ["M9", 92.52, 298.0], ["M9", 92.52, 300.0], ["M9", 92.52, 302.0], ["M9", 92.52, 304.0], ["M9", 92.52, 306.0], ["M9", 92.52, 308.0],
  ["M9", 92.52, 332.0], ["M9", 92.52, 334.0], ["M9", 92.52, 336.0], ["M9", 92.52, 338.0], ["M9", 92.52, 340.0], ["M9", 92.52, 342.0],
  ["M9", 92.52, 344.0], ["M9", 92.52, 346.0], ["M9", 92.52, 348.0], ["M9", 92.52, 372.0], ["M9", 92.52, 374.0], ["M9", 92.52, 376.0],
  ["M9", 92.52, 378.0], ["M9", 92.52, 380.0], ["M9", 92.52, 382.0], ["M9", 92.52, 384.0], ["M9", 92.52, 386.0], ["M9", 92.52, 388.0],
  ["M9", 132.52, 12.0], ["M9", 132.52, 14.0], ["M9", 132.52, 16.0], ["M9", 132.52, 18.0], ["M9", 132.52, 20.0], ["M9", 132.52, 22.0],
  ["M9", 132.52, 24.0], ["M9", 132.52, 26.0], ["M9", 132.52, 28.0], ["M9", 132.52, 52.0], ["M9", 132.52, 54.0], ["M9", 132.52, 56.0],
  ["M9", 132.52, 58.0], ["M9", 132.52, 60.0], ["M9", 132.52, 62.0], ["M9", 132.52, 64.0], ["M9", 132.52, 66.0], ["M9", 132.52, 68.0],
  ["M9", 132.52, 92.0], ["M9", 132.52, 94.0], ["M9", 132.52, 96.0], ["M9", 132.52, 98.0], ["M9", 132.52, 100.0], ["M9", 132.52, 102.0],
  ["M9", 132.52, 104.0], ["M9", 132.52, 106.0], ["M9", 132.52, 108.0], ["M9", 132.52, 132.0], ["M9", 132.52, 134.0], ["M9", 132.52, 136.0],
  ["M9", 132.52, 138.0], ["M9", 132.52, 140.0], ["M9", 132.52, 142.0], ["M9", 132.52, 144.0], ["M9", 132.52, 146.0], ["M9", 132.52, 148.0],
  ["M9", 132.52, 172.0], ["M9", 132.52, 174.0], ["M9", 132.52, 176.0], ["M9", 132.52, 178.0], ["M9", 132.52, 180.0], ["M9", 132.52, 182.0],
  ["M9", 132.52, 184.0], ["M9", 132.52, 186.0], ["M9", 132.52, 188.0], ["M9", 132.52, 212.0], ["M9", 132.52, 214.0], ["M9", 132.52, 216.0],
  ["M9", 132.52, 218.0], ["M9", 132.52, 220.0], ["M9", 132.52, 222.0], ["M9", 132.52, 224.0], ["M9", 132.52, 226.0], ["M9", 132.52, 228.0],
  ["M9", 132.52, 252.0], ["M9", 132.52, 254.0], ["M9", 132.52, 256.0], ["M9", 132.52, 258.0], ["M9", 132.52, 260.0], ["M9", 132.52, 262.0],
  ["M9", 132.52, 264.0], ["M9", 132.52, 266.0], ["M9", 132.52, 268.0], ["M9", 132.52, 292.0], ["M9", 132.52, 294.0], ["M9", 132.52, 296.0],
  ["M9", 132.52, 298.0], ["M9", 132.52, 300.0], ["M9", 132.52, 302.0], ["M9", 132.52, 304.0], ["M9", 132.52, 306.0], ["M9", 132.52, 308.0],
  ["M9", 132.52, 332.0], ["M9", 132.52, 334.0], ["M9", 132.52, 336.0], ["M9", 132.52, 338.0], ["M9", 132.52, 340.0], ["M9", 132.52, 342.0],
  ["M9", 132.52, 344.0], ["M9", 132.52, 346.0], ["M9", 132.52, 348.0], ["M9", 132.52, 372.0], ["M9", 132.52, 374.0], ["M9", 132.52, 376.0],
  ["M9", 132.52, 378.0], ["M9", 132.52, 380.0], ["M9", 132.52, 382.0], ["M9", 132.52, 384.0], ["M9", 132.52, 386.0], ["M9", 132.52, 388.0],
  ["M9", 172.52, 12.0], ["M9", 172.52, 14.0], ["M9", 172.52, 16.0], ["M9", 172.52, 18.0], ["M9", 172.52, 20.0], ["M9", 172.52, 22.0],
  ["M9", 172.52, 24.0], ["M9", 172.52, 26.0], ["M9", 172.52, 28.0], ["M9", 172.52, 52.0], ["M9", 172.52, 54.0], ["M9", 172.52, 56.0],
  ["M9", 172.52, 58.0], ["M9", 172.52, 60.0], ["M9", 172.52, 62.0], ["M9", 172.52, 64.0], ["M9", 172.52, 66.0], ["M9", 172.52, 68.0],
  ["M9", 172.52, 92.0], ["M9", 172.52, 94.0], ["M9", 172.52, 96.0], ["M9", 172.52, 98.0], ["M9", 172.52, 100.0], ["M9", 172.52, 102.0],
  ["M9", 172.52, 104.0], ["M9", 172.52, 106.0], ["M9", 172.52, 108.0], ["M9", 172.52, 132.0], ["M9", 172.52, 134.0], ["M9", 172.52, 136.0],
  ["M9", 172.52, 138.0], ["M9", 172.52, 140.0], ["M9", 172.52, 142.0], ["M9", 172.52, 144.0], ["M9", 172.52, 146.0], ["M9", 172.52, 148.0],
  ["M9", 172.52, 172.0], ["M9", 172.52, 174.0], ["M9", 172.52, 176.0], ["M9", 172.52, 178.0], ["M9", 172.52, 180.0], ["M9", 172.52, 182.0],
  ["M9", 172.52, 184.0], ["M9", 172.52, 186.0], ["M9", 172.52, 188.0], ["M9", 172.52, 212.0], ["M9", 172.52, 214.0], ["M9", 172.52, 216.0],
  ["M9", 172.52, 218.0], ["M9", 172.52, 220.0], ["M9", 172.52, 222.0], ["M9", 172.52, 224.0], ["M9", 172.52, 226.0], ["M9", 172.52, 228.0],
  ["M9", 172.52, 252.0], ["M9", 172.52, 254.0], ["M9", 172.52, 256.0], ["M9", 172.52, 258.0], ["M9", 172.52, 260.0], ["M9", 172.52, 262.0],
  ["M9", 172.52, 264.0], ["M9", 172.52, 266.0], ["M9", 172.52, 268.0], ["M9", 172.52, 292.0], ["M9", 172.52, 294.0], ["M9", 172.52, 296.0],
  ["M9", 172.52, 298.0], ["M9", 172.52, 300.0], ["M9", 172.52, 302.0], ["M9", 172.52, 304.0], ["M9", 172.52, 306.0], ["M9", 172.52, 308.0],
  ["M9", 172.52, 332.0], ["M9", 172.52, 334.0], ["M9", 172.52, 336.0], ["M9", 172.52, 338.0], ["M9", 172.52, 340.0], ["M9", 172.52, 342.0],
  ["M9", 172.52, 344.0], ["M9", 172.52, 346.0], ["M9", 172.52, 348.0], ["M9", 172.52, 372.0], ["M9", 172.52, 374.0], ["M9", 172.52, 376.0],
  ["M9", 172.52, 378.0], ["M9", 172.52, 380.0], ["M9", 172.52, 382.0], ["M9", 172.52, 384.0], ["M9", 172.52, 386.0], ["M9", 172.52, 388.0],
  ["M9", 212.52, 12.0], ["M9", 212.52, 14.0], ["M9", 212.52, 16.0], ["M9", 212.52, 18.0], ["M9", 212.52, 20.0], ["M9", 212.52, 22.0],
  ["M9", 212.52, 24.0], ["M9", 212.52, 26.0], ["M9", 212.52, 28.0], ["M9", 212.52, 52.0], ["M9", 212.52, 54.0], ["M9", 212.52, 56.0],
  ["M9", 212.52, 58.0], ["M9", 212.52, 60.0], ["M9", 212.52, 62.0], ["M9", 212.52, 64.0], ["M9", 212.52, 66.0], ["M9", 212.52, 68.0],
  ["M9", 212.52, 92.0], ["M9", 212.52, 94.0], ["M9", 212.52, 96.0], ["M9", 212.52, 98.0], ["M9", 212.52, 100.0], ["M9", 212.52, 102.0],
  ["M9", 212.52, 104.0], ["M9", 212.52, 106.0], ["M9", 212.52, 108.0], ["M9", 212.52, 132.0], ["M9", 212.52, 134.0], ["M9", 212.52, 136.0],
  ["M9", 212.52, 138.0], ["M9", 212.52, 140.0], ["M9", 212.52, 142.0], ["M9", 212.52, 144.0], ["M9", 212.52, 146.0], ["M9", 212.52, 148.0],
  ["M9", 212.52, 172.0], ["M9", 212.52, 174.0], ["M9", 212.52, 176.0], ["M9", 212.52, 178.0], ["M9", 212.52, 180.0], ["M9", 212.52, 182.0],
  ["M9", 212.52, 184.0], ["M9", 212.52, 186.0], ["M9", 212.52, 188.0], ["M9", 212.52, 212.0], ["M9", 212.52, 214.0], ["M9", 212.52, 216.0],
  ["M9", 212.52, 218.0], ["M9", 212.52, 220.0], ["M9", 212.52, 222.0], ["M9", 212.52, 224.0], ["M9", 212.52, 226.0], ["M9", 212.52, 228.0],
  ["M9", 212.52, 252.0], ["M9", 212.52, 254.0], ["M9", 212.52, 256.0], ["M9", 212.52, 258.0], ["M9", 212.52, 260.0], ["M9", 212.52, 262.0],
  ["M9", 212.52, 264.0], ["M9", 212.52, 266.0], ["M9", 212.52, 268.0], ["M9", 212.52, 292.0], ["M9", 212.52, 294.0], ["M9", 212.52, 296.0],
  ["M9", 212.52, 298.0], ["M9", 212.52, 300.0], ["M9", 212.52, 302.0], ["M9", 212.52, 304.0], ["M9", 212.52, 306.0], ["M9", 212.52, 308.0],
  ["M9", 212.52, 332.0], ["M9", 212.52, 334.0], ["M9", 212.52, 336.0], ["M9", 212.52, 338.0], ["M9", 212.52, 340.0], ["M9", 212.52, 342.0],
  ["M9", 212.52, 344.0], ["M9", 212.52, 346.0], ["M9", 212.52, 348.0], ["M9", 212.52, 372.0], ["M9", 212.52, 374.0], ["M9", 212.52, 376.0],
  ["M9", 212.52, 378.0], ["M9", 212.52, 380.0], ["M9", 212.52, 382.0], ["M9", 212.52, 384.0], ["M9", 212.52, 386.0], ["M9", 212.52, 388.0],
  ["M9", 252.52, 12.0], ["M9", 252.52, 14.0], ["M9", 252.52, 16.0], ["M9", 252.52, 18.0], ["M9", 252.52, 20.0], ["M9", 252.52, 22.0],
  ["M9", 252.52, 24.0], ["M9", 252.52, 26.0], ["M9", 252.52, 28.0], ["M9", 252.52, 52.0], ["M9", 252.52, 54.0], ["M9", 252.52, 56.0],
  ["M9", 252.52, 58.0], ["M9", 252.52, 60.0], ["M9", 252.52, 62.0], ["M9", 252.52, 64.0], ["M9", 252.52, 66.0], ["M9", 252.52, 68.0],
  ["M9", 252.52, 92.0], ["M9", 252.52, 94.0], ["M9", 252.52, 96.0], ["M9", 252.52, 98.0], ["M9", 252.52, 100.0], ["M9", 252.52, 102.0],
  ["M9", 252.52, 104.0], ["M9", 252.52, 106.0], ["M9", 252.52, 108.0], ["M9", 252.52, 132.0], ["M9", 252.52, 134.0], ["M9", 252.52, 136.0],
  ["M9", 252.52, 138.0], ["M9", 252.52, 140.0], ["M9", 252.52, 142.0], ["M9", 252.52, 144.0], ["M9", 252.52, 146.0], ["M9", 252.52, 148.0],
  ["M9", 252.52, 172.0], ["M9", 252.52, 174.0], ["M9", 252.52, 176.0], ["M9", 252.52, 178.0], ["M9", 252.52, 180.0], ["M9", 252.52, 182.0],
  ["M9", 252.52, 184.0], ["M9", 252.52, 186.0], ["M9", 252.52, 188.0], ["M9", 252.52, 212.0], ["M9", 252.52, 214.0], ["M9", 252.52, 216.0],
  ["M9", 252.52, 218.0], ["M9", 252.52, 220.0], ["M9", 252.52, 222.0], ["M9", 252.52, 224.0], ["M9", 252.52, 226.0], ["M9", 252.52, 228.0],
  ["M9", 252.52, 252.0], ["M9", 252.52, 254.0], ["M9", 252.52, 256.0], ["M9", 252.52, 258.0], ["M9", 252.52, 260.0], ["M9", 252.52, 262.0],
  ["M9", 252.52, 264.0], ["M9", 252.52, 266.0], ["M9", 252.52, 268.0], ["M9", 252.52, 292.0], ["M9", 252.52, 294.0], ["M9", 252.52, 296.0],
  ["M9", 252.52, 298.0], ["M9", 252.52, 300.0], ["M9", 252.52, 302.0], ["M9", 252.52, 304.0], ["M9", 252.52, 306.0], ["M9", 252.52, 308.0],
  ["M9", 252.52, 332.0], ["M9", 252.52, 334.0], ["M9", 252.52, 336.0], ["M9", 252.52, 338.0], ["M9", 252.52, 340.0], ["M9", 252.52, 342.0],
  ["M9", 252.52, 344.0], ["M9", 252.52, 346.0], ["M9", 252.52, 348.0], ["M9", 252.52, 372.0], ["M9", 252.52, 374.0], ["M9", 252.52, 376.0],
  ["M9", 252.52, 378.0], ["M9", 252.52, 380.0], ["M9", 252.52, 382.0], ["M9", 252.52, 384.0], ["M9", 252.52, 386.0], ["M9", 252.52, 388.0],
]
sources.VSS = [
  ["M9", 29.32, 32.0], ["M9", 29.32, 34.0], ["M9", 29.32, 36.0], ["M9", 29.32, 38.0], ["M9", 29.32, 40.0], ["M9", 29.32, 42.0],
  ["M9", 29.32, 44.0], ["M9", 29.32, 46.0], ["M9", 29.32, 48.0], ["M9", 29.32, 72.0], ["M9", 29.32, 74.0], ["M9", 29.32, 76.0],
  ["M9", 29.32, 78.0], ["M9", 29.32, 80.0], ["M9", 29.32, 82.0], ["M9", 29.32, 84.0], ["M9", 29.32, 86.0], ["M9", 29.32, 88.0],
  ["M9", 29.32, 112.0], ["M9", 29.32, 114.0], ["M9", 29.32, 116.0], ["M9", 29.32, 118.0], ["M9", 29.32, 120.0], ["M9", 29.32, 122.0],
  ["M9", 29.32, 124.0], ["M9", 29.32, 126.0], ["M9", 29.32, 128.0], ["M9", 29.32, 152.0], ["M9", 29.32, 154.0], ["M9", 29.32, 156.0],
  ["M9", 29.32, 158.0], ["M9", 29.32, 160.0], ["M9", 29.32, 162.0], ["M9", 29.32, 164.0], ["M9", 29.32, 166.0], ["M9", 29.32, 168.0],
  ["M9", 29.32, 192.0], ["M9", 29.32, 194.0], ["M9", 29.32, 196.0], ["M9", 29.32, 198.0], ["M9", 29.32, 200.0], ["M9", 29.32, 202.0],
  ["M9", 29.32, 204.0], ["M9", 29.32, 206.0], ["M9", 29.32, 208.0], ["M9", 29.32, 232.0], ["M9", 29.32, 234.0], ["M9", 29.32, 236.0],
  ["M9", 29.32, 238.0], ["M9", 29.32, 240.0], ["M9", 29.32, 242.0], ["M9", 29.32, 244.0], ["M9", 29.32, 246.0], ["M9", 29.32, 248.0],
  ["M9", 29.32, 272.0], ["M9", 29.32, 274.0], ["M9", 29.32, 276.0], ["M9", 29.32, 278.0], ["M9", 29.32, 280.0], ["M9", 29.32, 282.0],
  ["M9", 29.32, 284.0], ["M9", 29.32, 286.0], ["M9", 29.32, 288.0], ["M9", 29.32, 312.0], ["M9", 29.32, 314.0], ["M9", 29.32, 316.0],
  ["M9", 29.32, 318.0], ["M9", 29.32, 320.0], ["M9", 29.32, 322.0], ["M9", 29.32, 324.0], ["M9", 29.32, 326.0], ["M9", 29.32, 328.0],
  ["M9", 29.32, 352.0], ["M9", 29.32, 354.0], ["M9", 29.32, 356.0], ["M9", 29.32, 358.0], ["M9", 29.32, 360.0], ["M9", 29.32, 362.0],
  ["M9", 29.32, 364.0], ["M9", 29.32, 366.0], ["M9", 29.32, 368.0], ["M9", 29.32, 392.0], ["M9", 29.32, 394.0], ["M9", 29.32, 396.0],
  ["M9", 29.32, 398.0], ["M9", 29.32, 400.0], ["M9", 69.32, 32.0], ["M9", 69.32, 34.0], ["M9", 69.32, 36.0], ["M9", 69.32, 38.0],
  ["M9", 69.32, 40.0], ["M9", 69.32, 42.0], ["M9", 69.32, 44.0], ["M9", 69.32, 46.0], ["M9", 69.32, 48.0], ["M9", 69.32, 72.0],
  ["M9", 69.32, 74.0], ["M9", 69.32, 76.0], ["M9", 69.32, 78.0], ["M9", 69.32, 80.0], ["M9", 69.32, 82.0], ["M9", 69.32, 84.0],
  ["M9", 69.32, 86.0], ["M9", 69.32, 88.0], ["M9", 69.32, 112.0], ["M9", 69.32, 114.0], ["M9", 69.32, 116.0], ["M9", 69.32, 118.0],
  ["M9", 69.32, 120.0], ["M9", 69.32, 122.0], ["M9", 69.32, 124.0], ["M9", 69.32, 126.0], ["M9", 69.32, 128.0], ["M9", 69.32, 152.0],
  ["M9", 69.32, 154.0], ["M9", 69.32, 156.0], ["M9", 69.32, 158.0], ["M9", 69.32, 160.0], ["M9", 69.32, 162.0], ["M9", 69.32, 164.0],
  ["M9", 69.32, 166.0], ["M9", 69.32, 168.0], ["M9", 69.32, 192.0], ["M9", 69.32, 194.0], ["M9", 69.32, 196.0], ["M9", 69.32, 198.0],
  ["M9", 69.32, 200.0], ["M9", 69.32, 202.0], ["M9", 69.32, 204.0], ["M9", 69.32, 206.0], ["M9", 69.32, 208.0], ["M9", 69.32, 232.0],
  ["M9", 69.32, 234.0], ["M9", 69.32, 236.0], ["M9", 69.32, 238.0], ["M9", 69.32, 240.0], ["M9", 69.32, 242.0], ["M9", 69.32, 244.0],
  ["M9", 69.32, 246.0], ["M9", 69.32, 248.0], ["M9", 69.32, 272.0], ["M9", 69.32, 274.0], ["M9", 69.32, 276.0], ["M9", 69.32, 278.0],
  ["M9", 69.32, 280.0], ["M9", 69.32, 282.0], ["M9", 69.32, 284.0], ["M9", 69.32, 286.0], ["M9", 69.32, 288.0], ["M9", 69.32, 312.0],
  ["M9", 69.32, 314.0], ["M9", 69.32, 316.0], ["M9", 69.32, 318.0], ["M9", 69.32, 320.0], ["M9", 69.32, 322.0], ["M9", 69.32, 324.0],
  ["M9", 69.32, 326.0], ["M9", 69.32, 328.0], ["M9", 69.32, 352.0], ["M9", 69.32, 354.0], ["M9", 69.32, 356.0], ["M9", 69.32, 358.0],
  ["M9", 69.32, 360.0], ["M9", 69.32, 362.0], ["M9", 69.32, 364.0], ["M9", 69.32, 366.0], ["M9", 69.32, 368.0], ["M9", 69.32, 392.0],
  ["M9", 69.32, 394.0], ["M9", 69.32, 396.0], ["M9", 69.32, 398.0], ["M9", 69.32, 400.0], ["M9", 109.32, 32.0], ["M9", 109.32, 34.0],
  ["M9", 109.32, 36.0], ["M9", 109.32, 38.0], ["M9", 109.32, 40.0], ["M9", 109.32, 42.0], ["M9", 109.32, 44.0], ["M9", 109.32, 46.0],
  ["M9", 109.32, 48.0], ["M9", 109.32, 72.0], ["M9", 109.32, 74.0], ["M9", 109.32, 76.0], ["M9", 109.32, 78.0], ["M9", 109.32, 80.0],
  ["M9", 109.32, 82.0], ["M9", 109.32, 84.0], ["M9", 109.32, 86.0], ["M9", 109.32, 88.0], ["M9", 109.32, 112.0], ["M9", 109.32, 114.0],
  ["M9", 109.32, 116.0], ["M9", 109.32, 118.0], ["M9", 109.32, 120.0], ["M9", 109.32, 122.0], ["M9", 109.32, 124.0], ["M9", 109.32, 126.0],
  ["M9", 109.32, 128.0], ["M9", 109.32, 152.0], ["M9", 109.32, 154.0], ["M9", 109.32, 156.0], ["M9", 109.32, 158.0], ["M9", 109.32, 160.0],
  ["M9", 109.32, 162.0], ["M9", 109.32, 164.0], ["M9", 109.32, 166.0], ["M9", 109.32, 168.0], ["M9", 109.32, 192.0], ["M9", 109.32, 194.0],
  ["M9", 109.32, 196.0], ["M9", 109.32, 198.0], ["M9", 109.32, 200.0], ["M9", 109.32, 202.0], ["M9", 109.32, 204.0], ["M9", 109.32, 206.0],
  ["M9", 109.32, 208.0], ["M9", 109.32, 232.0], ["M9", 109.32, 234.0], ["M9", 109.32, 236.0], ["M9", 109.32, 238.0], ["M9", 109.32, 240.0],
  ["M9", 109.32, 242.0], ["M9", 109.32, 244.0], ["M9", 109.32, 246.0], ["M9", 109.32, 248.0], ["M9", 109.32, 272.0], ["M9", 109.32, 274.0],
  ["M9", 109.32, 276.0], ["M9", 109.32, 278.0], ["M9", 109.32, 280.0], ["M9", 109.32, 282.0], ["M9", 109.32, 284.0], ["M9", 109.32, 286.0],
  ["M9", 109.32, 288.0], ["M9", 109.32, 312.0], ["M9", 109.32, 314.0], ["M9", 109.32, 316.0], ["M9", 109.32, 318.0], ["M9", 109.32, 320.0],
  ["M9", 109.32, 322.0], ["M9", 109.32, 324.0], ["M9", 109.32, 326.0], ["M9", 109.32, 328.0], ["M9", 109.32, 352.0], ["M9", 109.32, 354.0],
  ["M9", 109.32, 356.0], ["M9", 109.32, 358.0], ["M9", 109.32, 360.0], ["M9", 109.32, 362.0], ["M9", 109.32, 364.0], ["M9", 109.32, 366.0],
  ["M9", 109.32, 368.0], ["M9", 109.32, 392.0], ["M9", 109.32, 394.0], ["M9", 109.32, 396.0], ["M9", 109.32, 398.0], ["M9", 109.32, 400.0],
  ["M9", 149.32, 32.0], ["M9", 149.32, 34.0], ["M9", 149.32, 36.0], ["M9", 149.32, 38.0], ["M9", 149.32, 40.0], ["M9", 149.32, 42.0],
  ["M9", 149.32, 44.0], ["M9", 149.32, 46.0], ["M9", 149.32, 48.0], ["M9", 149.32, 72.0], ["M9", 149.32, 74.0], ["M9", 149.32, 76.0],
  ["M9", 149.32, 78.0], ["M9", 149.32, 80.0], ["M9", 149.32, 82.0], ["M9", 149.32, 84.0], ["M9", 149.32, 86.0], ["M9", 149.32, 88.0],
  ["M9", 149.32, 112.0], ["M9", 149.32, 114.0], ["M9", 149.32, 116.0], ["M9", 149.32, 118.0], ["M9", 149.32, 120.0], ["M9", 149.32, 122.0],
  ["M9", 149.32, 124.0], ["M9", 149.32, 126.0], ["M9", 149.32, 128.0], ["M9", 149.32, 152.0], ["M9", 149.32, 154.0], ["M9", 149.32, 156.0],
  ["M9", 149.32, 158.0], ["M9", 149.32, 160.0], ["M9", 149.32, 162.0], ["M9", 149.32, 164.0], ["M9", 149.32, 166.0], ["M9", 149.32, 168.0],
  ["M9", 149.32, 192.0], ["M9", 149.32, 194.0], ["M9", 149.32, 196.0], ["M9", 149.32, 198.0], ["M9", 149.32, 200.0], ["M9", 149.32, 202.0],
  ["M9", 149.32, 204.0], ["M9", 149.32, 206.0], ["M9", 149.32, 208.0], ["M9", 149.32, 232.0], ["M9", 149.32, 234.0], ["M9", 149.32, 236.0],
  ["M9", 149.32, 238.0], ["M9", 149.32, 240.0], ["M9", 149.32, 242.0], ["M9", 149.32, 244.0], ["M9", 149.32, 246.0], ["M9", 149.32, 248.0],
  ["M9", 149.32, 272.0], ["M9", 149.32, 274.0], ["M9", 149.32, 276.0], ["M9", 149.32, 278.0], ["M9", 149.32, 280.0], ["M9", 149.32, 282.0],
  ["M9", 149.32, 284.0], ["M9", 149.32, 286.0], ["M9", 149.32, 288.0], ["M9", 149.32, 312.0], ["M9", 149.32, 314.0], ["M9", 149.32, 316.0],
  ["M9", 149.32, 318.0], ["M9", 149.32, 320.0], ["M9", 149.32, 322.0], ["M9", 149.32, 324.0], ["M9", 149.32, 326.0], ["M9", 149.32, 328.0],
  ["M9", 149.32, 352.0], ["M9", 149.32, 354.0], ["M9", 149.32, 356.0], ["M9", 149.32, 358.0], ["M9", 149.32, 360.0], ["M9", 149.32, 362.0],
  ["M9", 149.32, 364.0], ["M9", 149.32, 366.0], ["M9", 149.32, 368.0], ["M9", 149.32, 392.0], ["M9", 149.32, 394.0], ["M9", 149.32, 396.0],
  ["M9", 149.32, 398.0], ["M9", 149.32, 400.0], ["M9", 189.32, 32.0], ["M9", 189.32, 34.0], ["M9", 189.32, 36.0], ["M9", 189.32, 38.0],
  ["M9", 189.32, 40.0], ["M9", 189.32, 42.0], ["M9", 189.32, 44.0], ["M9", 189.32, 46.0], ["M9", 189.32, 48.0], ["M9", 189.32, 72.0],
  ["M9", 189.32, 74.0], ["M9", 189.32, 76.0], ["M9", 189.32, 78.0], ["M9", 189.32, 80.0], ["M9", 189.32, 82.0], ["M9", 189.32, 84.0],
  ["M9", 189.32, 86.0], ["M9", 189.32, 88.0], ["M9", 189.32, 112.0], ["M9", 189.32, 114.0], ["M9", 189.32, 116.0], ["M9", 189.32, 118.0],
  ["M9", 189.32, 120.0], ["M9", 189.32, 122.0], ["M9", 189.32, 124.0], ["M9", 189.32, 126.0], ["M9", 189.32, 128.0], ["M9", 189.32, 152.0],
  ["M9", 189.32, 154.0], ["M9", 189.32, 156.0], ["M9", 189.32, 158.0], ["M9", 189.32, 160.0], ["M9", 189.32, 162.0], ["M9", 189.32, 164.0],
  ["M9", 189.32, 166.0], ["M9", 189.32, 168.0], ["M9", 189.32, 192.0], ["M9", 189.32, 194.0], ["M9", 189.32, 196.0], ["M9", 189.32, 198.0],
  ["M9", 189.32, 200.0], ["M9", 189.32, 202.0], ["M9", 189.32, 204.0], ["M9", 189.32, 206.0], ["M9", 189.32, 208.0], ["M9", 189.32, 232.0],
  ["M9", 189.32, 234.0], ["M9", 189.32, 236.0], ["M9", 189.32, 238.0], ["M9", 189.32, 240.0], ["M9", 189.32, 242.0], ["M9", 189.32, 244.0],
  ["M9", 189.32, 246.0], ["M9", 189.32, 248.0], ["M9", 189.32, 272.0], ["M9", 189.32, 274.0], ["M9", 189.32, 276.0], ["M9", 189.32, 278.0],
  ["M9", 189.32, 280.0], ["M9", 189.32, 282.0], ["M9", 189.32, 284.0], ["M9", 189.32, 286.0], ["M9", 189.32, 288.0], ["M9", 189.32, 312.0],
  ["M9", 189.32, 314.0], ["M9", 189.32, 316.0], ["M9", 189.32, 318.0], ["M9", 189.32, 320.0], ["M9", 189.32, 322.0], ["M9", 189.32, 324.0],
  ["M9", 189.32, 326.0], ["M9", 189.32, 328.0], ["M9", 189.32, 352.0], ["M9", 189.32, 354.0], ["M9", 189.32, 356.0], ["M9", 189.32, 358.0],
  ["M9", 189.32, 360.0], ["M9", 189.32, 362.0], ["M9", 189.32, 364.0], ["M9", 189.32, 366.0], ["M9", 189.32, 368.0], ["M9", 189.32, 392.0],
  ["M9", 189.32, 394.0], ["M9", 189.32, 396.0], ["M9", 189.32, 398.0], ["M9", 189.32, 400.0], ["M9", 229.32, 32.0], ["M9", 229.32, 34.0],
  ["M9", 229.32, 36.0], ["M9", 229.32, 38.0], ["M9", 229.32, 40.0], ["M9", 229.32, 42.0], ["M9", 229.32, 44.0], ["M9", 229.32, 46.0],
  ["M9", 229.32, 48.0], ["M9", 229.32, 72.0], ["M9", 229.32, 74.0], ["M9", 229.32, 76.0], ["M9", 229.32, 78.0], ["M9", 229.32, 80.0],
  ["M9", 229.32, 82.0], ["M9", 229.32, 84.0], ["M9", 229.32, 86.0], ["M9", 229.32, 88.0], ["M9", 229.32, 112.0], ["M9", 229.32, 114.0],
  ["M9", 229.32, 116.0], ["M9", 229.32, 118.0], ["M9", 229.32, 120.0], ["M9", 229.32, 122.0], ["M9", 229.32, 124.0], ["M9", 229.32, 126.0],
  ["M9", 229.32, 128.0], ["M9", 229.32, 152.0], ["M9", 229.32, 154.0], ["M9", 229.32, 156.0], ["M9", 229.32, 158.0], ["M9", 229.32, 160.0],
  ["M9", 229.32, 162.0], ["M9", 229.32, 164.0], ["M9", 229.32, 166.0], ["M9", 229.32, 168.0], ["M9", 229.32, 192.0], ["M9", 229.32, 194.0],
  ["M9", 229.32, 196.0], ["M9", 229.32, 198.0], ["M9", 229.32, 200.0], ["M9", 229.32, 202.0], ["M9", 229.32, 204.0], ["M9", 229.32, 206.0],
  ["M9", 229.32, 208.0], ["M9", 229.32, 232.0], ["M9", 229.32, 234.0], ["M9", 229.32, 236.0], ["M9", 229.32, 238.0], ["M9", 229.32, 240.0],
  ["M9", 229.32, 242.0], ["M9", 229.32, 244.0], ["M9", 229.32, 246.0], ["M9", 229.32, 248.0], ["M9", 229.32, 272.0], ["M9", 229.32, 274.0],
  ["M9", 229.32, 276.0], ["M9", 229.32, 278.0], ["M9", 229.32, 280.0], ["M9", 229.32, 282.0], ["M9", 229.32, 284.0], ["M9", 229.32, 286.0],
  ["M9", 229.32, 288.0], ["M9", 229.32, 312.0], ["M9", 229.32, 314.0], ["M9", 229.32, 316.0], ["M9", 229.32, 318.0], ["M9", 229.32, 320.0],
  ["M9", 229.32, 322.0], ["M9", 229.32, 324.0], ["M9", 229.32, 326.0], ["M9", 229.32, 328.0], ["M9", 229.32, 352.0], ["M9", 229.32, 354.0],
  ["M9", 229.32, 356.0], ["M9", 229.32, 358.0], ["M9", 229.32, 360.0], ["M9", 229.32, 362.0], ["M9", 229.32, 364.0], ["M9", 229.32, 366.0],
  ["M9", 229.32, 368.0], ["M9", 229.32, 392.0], ["M9", 229.32, 394.0], ["M9", 229.32, 396.0], ["M9", 229.32, 398.0], ["M9", 229.32, 400.0],
  ["M9", 249.32, 32.0], ["M9", 249.32, 34.0], ["M9", 249.32, 36.0], ["M9", 249.32, 38.0], ["M9", 249.32, 40.0], ["M9", 249.32, 42.0],
  ["M9", 249.32, 44.0], ["M9", 249.32, 46.0], ["M9", 249.32, 48.0], ["M9", 249.32, 72.0], ["M9", 249.32, 74.0], ["M9", 249.32, 76.0],
  ["M9", 249.32, 78.0], ["M9", 249.32, 80.0], ["M9", 249.32, 82.0], ["M9", 249.32, 84.0], ["M9", 249.32, 86.0], ["M9", 249.32, 88.0],
  ["M9", 249.32, 112.0], ["M9", 249.32, 114.0], ["M9", 249.32, 116.0], ["M9", 249.32, 118.0], ["M9", 249.32, 120.0], ["M9", 249.32, 122.0],
  ["M9", 249.32, 124.0], ["M9", 249.32, 126.0], ["M9", 249.32, 128.0], ["M9", 249.32, 152.0], ["M9", 249.32, 154.0], ["M9", 249.32, 156.0],
  ["M9", 249.32, 158.0], ["M9", 249.32, 160.0], ["M9", 249.32, 162.0], ["M9", 249.32, 164.0], ["M9", 249.32, 166.0], ["M9", 249.32, 168.0],
  ["M9", 249.32, 192.0], ["M9", 249.32, 194.0], ["M9", 249.32, 196.0], ["M9", 249.32, 198.0], ["M9", 249.32, 200.0], ["M9", 249.32, 202.0],
  ["M9", 249.32, 204.0], ["M9", 249.32, 206.0], ["M9", 249.32, 208.0], ["M9", 249.32, 232.0], ["M9", 249.32, 234.0], ["M9", 249.32, 236.0],
  ["M9", 249.32, 238.0], ["M9", 249.32, 240.0], ["M9", 249.32, 242.0], ["M9", 249.32, 244.0], ["M9", 249.32, 246.0], ["M9", 249.32, 248.0],
  ["M9", 249.32, 272.0], ["M9", 249.32, 274.0], ["M9", 249.32, 276.0], ["M9", 249.32, 278.0], ["M9", 249.32, 280.0], ["M9", 249.32, 282.0],
  ["M9", 249.32, 284.0], ["M9", 249.32, 286.0], ["M9", 249.32, 288.0], ["M9", 249.32, 312.0], ["M9", 249.32, 314.0], ["M9", 249.32, 316.0],
  ["M9", 249.32, 318.0], ["M9", 249.32, 320.0], ["M9", 249.32, 322.0], ["M9", 249.32, 324.0], ["M9", 249.32, 326.0], ["M9", 249.32, 328.0],
  ["M9", 249.32, 352.0], ["M9", 249.32, 354.0], ["M9", 249.32, 356.0], ["M9", 249.32, 358.0], ["M9", 249.32, 360.0], ["M9", 249.32, 362.0],
  ["M9", 249.32, 364.0], ["M9", 249.32, 366.0], ["M9", 249.32, 368.0], ["M9", 249.32, 392.0], ["M9", 249.32, 394.0], ["M9", 249.32, 396.0],
  ["M9", 249.32, 398.0], ["M9", 249.32, 400.0],
]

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

# core reset and scan ports in functional mode, timed like the requests
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register reset, like the register port
[[timing.port]]
name = "reg_rst_n"
modes = ["func"]
input_ns = [0.0, 8.0]

# scan shift at 100 MHz: 40% of the period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# register port handshake into core_clk and back
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.access_request", "u_registers.access_ack", "u_registers.access_ready"]
reason = "four-phase request, acknowledge and ready levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_index", "u_register_port.access_write_data"]
reason = "access held in reg_clk registers from before the request rises until after the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data"]
reason = "read data held in core_clk until the synchronized request falls; the front end loads it on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
