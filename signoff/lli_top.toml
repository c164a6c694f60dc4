# Top level: implementation files and settings
include = "signoff/lli_top.limits.toml"
design = "designs/lli_top.json"

[files]
synth = "build/lli_top/synth.v"
def = "build/lli_top/final.def"
gds = "build/lli_top/final.gds"

# Supply bumps, written by scripts/bump_sources.py: each rail on a 40 um grid,
# the VSS grid 20 um north of the VDD grid and 16.8 um east of it. Every pad
# lies on the die and on its M9 strap, and feeds the 16 um of strap under it
# as nine points.
[power]
sources.VDD = [
  ["M9", 12.52, 4.6], ["M9", 12.52, 6.6], ["M9", 12.52, 8.6], ["M9", 12.52, 10.6], ["M9", 12.52, 12.6], ["M9", 12.52, 14.6],
  ["M9", 12.52, 16.6], ["M9", 12.52, 18.6], ["M9", 12.52, 20.6], ["M9", 12.52, 44.6], ["M9", 12.52, 46.6], ["M9", 12.52, 48.6],
  ["M9", 12.52, 50.6], ["M9", 12.52, 52.6], ["M9", 12.52, 54.6], ["M9", 12.52, 56.6], ["M9", 12.52, 58.6], ["M9", 12.52, 60.6],
  ["M9", 12.52, 84.6], ["M9", 12.52, 86.6], ["M9", 12.52, 88.6], ["M9", 12.52, 90.6], ["M9", 12.52, 92.6], ["M9", 12.52, 94.6],
  ["M9", 12.52, 96.6], ["M9", 12.52, 98.6], ["M9", 12.52, 100.6], ["M9", 12.52, 124.6], ["M9", 12.52, 126.6], ["M9", 12.52, 128.6],
  ["M9", 12.52, 130.6], ["M9", 12.52, 132.6], ["M9", 12.52, 134.6], ["M9", 12.52, 136.6], ["M9", 12.52, 138.6], ["M9", 12.52, 140.6],
  ["M9", 12.52, 164.6], ["M9", 12.52, 166.6], ["M9", 12.52, 168.6], ["M9", 12.52, 170.6], ["M9", 12.52, 172.6], ["M9", 12.52, 174.6],
  ["M9", 12.52, 176.6], ["M9", 12.52, 178.6], ["M9", 12.52, 180.6], ["M9", 12.52, 204.6], ["M9", 12.52, 206.6], ["M9", 12.52, 208.6],
  ["M9", 12.52, 210.6], ["M9", 12.52, 212.6], ["M9", 12.52, 214.6], ["M9", 12.52, 216.6], ["M9", 12.52, 218.6], ["M9", 12.52, 220.6],
  ["M9", 12.52, 244.6], ["M9", 12.52, 246.6], ["M9", 12.52, 248.6], ["M9", 12.52, 250.6], ["M9", 12.52, 252.6], ["M9", 12.52, 254.6],
  ["M9", 12.52, 256.6], ["M9", 12.52, 258.6], ["M9", 12.52, 260.6], ["M9", 12.52, 284.6], ["M9", 12.52, 286.6], ["M9", 12.52, 288.6],
  ["M9", 12.52, 290.6], ["M9", 12.52, 292.6], ["M9", 12.52, 294.6], ["M9", 12.52, 296.6], ["M9", 12.52, 298.6], ["M9", 12.52, 300.6],
  ["M9", 12.52, 324.6], ["M9", 12.52, 326.6], ["M9", 12.52, 328.6], ["M9", 12.52, 330.6], ["M9", 12.52, 332.6], ["M9", 12.52, 334.6],
  ["M9", 12.52, 336.6], ["M9", 12.52, 338.6], ["M9", 12.52, 340.6], ["M9", 12.52, 364.6], ["M9", 12.52, 366.6], ["M9", 12.52, 368.6],
  ["M9", 12.52, 370.6], ["M9", 12.52, 372.6], ["M9", 12.52, 374.6], ["M9", 12.52, 376.6], ["M9", 12.52, 378.6], ["M9", 12.52, 380.6],
  ["M9", 52.52, 4.6], ["M9", 52.52, 6.6], ["M9", 52.52, 8.6], ["M9", 52.52, 10.6], ["M9", 52.52, 12.6], ["M9", 52.52, 14.6],
  ["M9", 52.52, 16.6], ["M9", 52.52, 18.6], ["M9", 52.52, 20.6], ["M9", 52.52, 44.6], ["M9", 52.52, 46.6], ["M9", 52.52, 48.6],
  ["M9", 52.52, 50.6], ["M9", 52.52, 52.6], ["M9", 52.52, 54.6], ["M9", 52.52, 56.6], ["M9", 52.52, 58.6], ["M9", 52.52, 60.6],
  ["M9", 52.52, 84.6], ["M9", 52.52, 86.6], ["M9", 52.52, 88.6], ["M9", 52.52, 90.6], ["M9", 52.52, 92.6], ["M9", 52.52, 94.6],
  ["M9", 52.52, 96.6], ["M9", 52.52, 98.6], ["M9", 52.52, 100.6], ["M9", 52.52, 124.6], ["M9", 52.52, 126.6], ["M9", 52.52, 128.6],
  ["M9", 52.52, 130.6], ["M9", 52.52, 132.6], ["M9", 52.52, 134.6], ["M9", 52.52, 136.6], ["M9", 52.52, 138.6], ["M9", 52.52, 140.6],
  ["M9", 52.52, 164.6], ["M9", 52.52, 166.6], ["M9", 52.52, 168.6], ["M9", 52.52, 170.6], ["M9", 52.52, 172.6], ["M9", 52.52, 174.6],
  ["M9", 52.52, 176.6], ["M9", 52.52, 178.6], ["M9", 52.52, 180.6], ["M9", 52.52, 204.6], ["M9", 52.52, 206.6], ["M9", 52.52, 208.6],
  ["M9", 52.52, 210.6], ["M9", 52.52, 212.6], ["M9", 52.52, 214.6], ["M9", 52.52, 216.6], ["M9", 52.52, 218.6], ["M9", 52.52, 220.6],
  ["M9", 52.52, 244.6], ["M9", 52.52, 246.6], ["M9", 52.52, 248.6], ["M9", 52.52, 250.6], ["M9", 52.52, 252.6], ["M9", 52.52, 254.6],
  ["M9", 52.52, 256.6], ["M9", 52.52, 258.6], ["M9", 52.52, 260.6], ["M9", 52.52, 284.6], ["M9", 52.52, 286.6], ["M9", 52.52, 288.6],
  ["M9", 52.52, 290.6], ["M9", 52.52, 292.6], ["M9", 52.52, 294.6], ["M9", 52.52, 296.6], ["M9", 52.52, 298.6], ["M9", 52.52, 300.6],
  ["M9", 52.52, 324.6], ["M9", 52.52, 326.6], ["M9", 52.52, 328.6], ["M9", 52.52, 330.6], ["M9", 52.52, 332.6], ["M9", 52.52, 334.6],
  ["M9", 52.52, 336.6], ["M9", 52.52, 338.6], ["M9", 52.52, 340.6], ["M9", 52.52, 364.6], ["M9", 52.52, 366.6], ["M9", 52.52, 368.6],
  ["M9", 52.52, 370.6], ["M9", 52.52, 372.6], ["M9", 52.52, 374.6], ["M9", 52.52, 376.6], ["M9", 52.52, 378.6], ["M9", 52.52, 380.6],
  ["M9", 92.52, 4.6], ["M9", 92.52, 6.6], ["M9", 92.52, 8.6], ["M9", 92.52, 10.6], ["M9", 92.52, 12.6], ["M9", 92.52, 14.6],
  ["M9", 92.52, 16.6], ["M9", 92.52, 18.6], ["M9", 92.52, 20.6], ["M9", 92.52, 44.6], ["M9", 92.52, 46.6], ["M9", 92.52, 48.6],
  ["M9", 92.52, 50.6], ["M9", 92.52, 52.6], ["M9", 92.52, 54.6], ["M9", 92.52, 56.6], ["M9", 92.52, 58.6], ["M9", 92.52, 60.6],
  ["M9", 92.52, 84.6], ["M9", 92.52, 86.6], ["M9", 92.52, 88.6], ["M9", 92.52, 90.6], ["M9", 92.52, 92.6], ["M9", 92.52, 94.6],
  ["M9", 92.52, 96.6], ["M9", 92.52, 98.6], ["M9", 92.52, 100.6], ["M9", 92.52, 124.6], ["M9", 92.52, 126.6], ["M9", 92.52, 128.6],
  ["M9", 92.52, 130.6], ["M9", 92.52, 132.6], ["M9", 92.52, 134.6], ["M9", 92.52, 136.6], ["M9", 92.52, 138.6], ["M9", 92.52, 140.6],
  ["M9", 92.52, 164.6], ["M9", 92.52, 166.6], ["M9", 92.52, 168.6], ["M9", 92.52, 170.6], ["M9", 92.52, 172.6], ["M9", 92.52, 174.6],
  ["M9", 92.52, 176.6], ["M9", 92.52, 178.6], ["M9", 92.52, 180.6], ["M9", 92.52, 204.6], ["M9", 92.52, 206.6], ["M9", 92.52, 208.6],
  ["M9", 92.52, 210.6], ["M9", 92.52, 212.6], ["M9", 92.52, 214.6], ["M9", 92.52, 216.6], ["M9", 92.52, 218.6], ["M9", 92.52, 220.6],
  ["M9", 92.52, 244.6], ["M9", 92.52, 246.6], ["M9", 92.52, 248.6], ["M9", 92.52, 250.6], ["M9", 92.52, 252.6], ["M9", 92.52, 254.6],
  ["M9", 92.52, 256.6], ["M9", 92.52, 258.6], ["M9", 92.52, 260.6], ["M9", 92.52, 284.6], ["M9", 92.52, 286.6], ["M9", 92.52, 288.6],
  ["M9", 92.52, 290.6], ["M9", 92.52, 292.6], ["M9", 92.52, 294.6], ["M9", 92.52, 296.6], ["M9", 92.52, 298.6], ["M9", 92.52, 300.6],
  ["M9", 92.52, 324.6], ["M9", 92.52, 326.6], ["M9", 92.52, 328.6], ["M9", 92.52, 330.6], ["M9", 92.52, 332.6], ["M9", 92.52, 334.6],
  ["M9", 92.52, 336.6], ["M9", 92.52, 338.6], ["M9", 92.52, 340.6], ["M9", 92.52, 364.6], ["M9", 92.52, 366.6], ["M9", 92.52, 368.6],
  ["M9", 92.52, 370.6], ["M9", 92.52, 372.6], ["M9", 92.52, 374.6], ["M9", 92.52, 376.6], ["M9", 92.52, 378.6], ["M9", 92.52, 380.6],
  ["M9", 132.52, 4.6], ["M9", 132.52, 6.6], ["M9", 132.52, 8.6], ["M9", 132.52, 10.6], ["M9", 132.52, 12.6], ["M9", 132.52, 14.6],
  ["M9", 132.52, 16.6], ["M9", 132.52, 18.6], ["M9", 132.52, 20.6], ["M9", 132.52, 44.6], ["M9", 132.52, 46.6], ["M9", 132.52, 48.6],
  ["M9", 132.52, 50.6], ["M9", 132.52, 52.6], ["M9", 132.52, 54.6], ["M9", 132.52, 56.6], ["M9", 132.52, 58.6], ["M9", 132.52, 60.6],
  ["M9", 132.52, 84.6], ["M9", 132.52, 86.6], ["M9", 132.52, 88.6], ["M9", 132.52, 90.6], ["M9", 132.52, 92.6], ["M9", 132.52, 94.6],
  ["M9", 132.52, 96.6], ["M9", 132.52, 98.6], ["M9", 132.52, 100.6], ["M9", 132.52, 124.6], ["M9", 132.52, 126.6], ["M9", 132.52, 128.6],
  ["M9", 132.52, 130.6], ["M9", 132.52, 132.6], ["M9", 132.52, 134.6], ["M9", 132.52, 136.6], ["M9", 132.52, 138.6], ["M9", 132.52, 140.6],
  ["M9", 132.52, 164.6], ["M9", 132.52, 166.6], ["M9", 132.52, 168.6], ["M9", 132.52, 170.6], ["M9", 132.52, 172.6], ["M9", 132.52, 174.6],
  ["M9", 132.52, 176.6], ["M9", 132.52, 178.6], ["M9", 132.52, 180.6], ["M9", 132.52, 204.6], ["M9", 132.52, 206.6], ["M9", 132.52, 208.6],
  ["M9", 132.52, 210.6], ["M9", 132.52, 212.6], ["M9", 132.52, 214.6], ["M9", 132.52, 216.6], ["M9", 132.52, 218.6], ["M9", 132.52, 220.6],
  ["M9", 132.52, 244.6], ["M9", 132.52, 246.6], ["M9", 132.52, 248.6], ["M9", 132.52, 250.6], ["M9", 132.52, 252.6], ["M9", 132.52, 254.6],
  ["M9", 132.52, 256.6], ["M9", 132.52, 258.6], ["M9", 132.52, 260.6], ["M9", 132.52, 284.6], ["M9", 132.52, 286.6], ["M9", 132.52, 288.6],
  ["M9", 132.52, 290.6], ["M9", 132.52, 292.6], ["M9", 132.52, 294.6], ["M9", 132.52, 296.6], ["M9", 132.52, 298.6], ["M9", 132.52, 300.6],
  ["M9", 132.52, 324.6], ["M9", 132.52, 326.6], ["M9", 132.52, 328.6], ["M9", 132.52, 330.6], ["M9", 132.52, 332.6], ["M9", 132.52, 334.6],
  ["M9", 132.52, 336.6], ["M9", 132.52, 338.6], ["M9", 132.52, 340.6], ["M9", 132.52, 364.6], ["M9", 132.52, 366.6], ["M9", 132.52, 368.6],
  ["M9", 132.52, 370.6], ["M9", 132.52, 372.6], ["M9", 132.52, 374.6], ["M9", 132.52, 376.6], ["M9", 132.52, 378.6], ["M9", 132.52, 380.6],
  ["M9", 172.52, 4.6], ["M9", 172.52, 6.6], ["M9", 172.52, 8.6], ["M9", 172.52, 10.6], ["M9", 172.52, 12.6], ["M9", 172.52, 14.6],
  ["M9", 172.52, 16.6], ["M9", 172.52, 18.6], ["M9", 172.52, 20.6], ["M9", 172.52, 44.6], ["M9", 172.52, 46.6], ["M9", 172.52, 48.6],
  ["M9", 172.52, 50.6], ["M9", 172.52, 52.6], ["M9", 172.52, 54.6], ["M9", 172.52, 56.6], ["M9", 172.52, 58.6], ["M9", 172.52, 60.6],
  ["M9", 172.52, 84.6], ["M9", 172.52, 86.6], ["M9", 172.52, 88.6], ["M9", 172.52, 90.6], ["M9", 172.52, 92.6], ["M9", 172.52, 94.6],
  ["M9", 172.52, 96.6], ["M9", 172.52, 98.6], ["M9", 172.52, 100.6], ["M9", 172.52, 124.6], ["M9", 172.52, 126.6], ["M9", 172.52, 128.6],
  ["M9", 172.52, 130.6], ["M9", 172.52, 132.6], ["M9", 172.52, 134.6], ["M9", 172.52, 136.6], ["M9", 172.52, 138.6], ["M9", 172.52, 140.6],
  ["M9", 172.52, 164.6], ["M9", 172.52, 166.6], ["M9", 172.52, 168.6], ["M9", 172.52, 170.6], ["M9", 172.52, 172.6], ["M9", 172.52, 174.6],
  ["M9", 172.52, 176.6], ["M9", 172.52, 178.6], ["M9", 172.52, 180.6], ["M9", 172.52, 204.6], ["M9", 172.52, 206.6], ["M9", 172.52, 208.6],
  ["M9", 172.52, 210.6], ["M9", 172.52, 212.6], ["M9", 172.52, 214.6], ["M9", 172.52, 216.6], ["M9", 172.52, 218.6], ["M9", 172.52, 220.6],
  ["M9", 172.52, 244.6], ["M9", 172.52, 246.6], ["M9", 172.52, 248.6], ["M9", 172.52, 250.6], ["M9", 172.52, 252.6], ["M9", 172.52, 254.6],
  ["M9", 172.52, 256.6], ["M9", 172.52, 258.6], ["M9", 172.52, 260.6], ["M9", 172.52, 284.6], ["M9", 172.52, 286.6], ["M9", 172.52, 288.6],
  ["M9", 172.52, 290.6], ["M9", 172.52, 292.6], ["M9", 172.52, 294.6], ["M9", 172.52, 296.6], ["M9", 172.52, 298.6], ["M9", 172.52, 300.6],
  ["M9", 172.52, 324.6], ["M9", 172.52, 326.6], ["M9", 172.52, 328.6], ["M9", 172.52, 330.6], ["M9", 172.52, 332.6], ["M9", 172.52, 334.6],
  ["M9", 172.52, 336.6], ["M9", 172.52, 338.6], ["M9", 172.52, 340.6], ["M9", 172.52, 364.6], ["M9", 172.52, 366.6], ["M9", 172.52, 368.6],
  ["M9", 172.52, 370.6], ["M9", 172.52, 372.6], ["M9", 172.52, 374.6], ["M9", 172.52, 376.6], ["M9", 172.52, 378.6], ["M9", 172.52, 380.6],
  ["M9", 212.52, 4.6], ["M9", 212.52, 6.6], ["M9", 212.52, 8.6], ["M9", 212.52, 10.6], ["M9", 212.52, 12.6], ["M9", 212.52, 14.6],
  ["M9", 212.52, 16.6], ["M9", 212.52, 18.6], ["M9", 212.52, 20.6], ["M9", 212.52, 44.6], ["M9", 212.52, 46.6], ["M9", 212.52, 48.6],
  ["M9", 212.52, 50.6], ["M9", 212.52, 52.6], ["M9", 212.52, 54.6], ["M9", 212.52, 56.6], ["M9", 212.52, 58.6], ["M9", 212.52, 60.6],
  ["M9", 212.52, 84.6], ["M9", 212.52, 86.6], ["M9", 212.52, 88.6], ["M9", 212.52, 90.6], ["M9", 212.52, 92.6], ["M9", 212.52, 94.6],
  ["M9", 212.52, 96.6], ["M9", 212.52, 98.6], ["M9", 212.52, 100.6], ["M9", 212.52, 124.6], ["M9", 212.52, 126.6], ["M9", 212.52, 128.6],
  ["M9", 212.52, 130.6], ["M9", 212.52, 132.6], ["M9", 212.52, 134.6], ["M9", 212.52, 136.6], ["M9", 212.52, 138.6], ["M9", 212.52, 140.6],
  ["M9", 212.52, 164.6], ["M9", 212.52, 166.6], ["M9", 212.52, 168.6], ["M9", 212.52, 170.6], ["M9", 212.52, 172.6], ["M9", 212.52, 174.6],
  ["M9", 212.52, 176.6], ["M9", 212.52, 178.6], ["M9", 212.52, 180.6], ["M9", 212.52, 204.6], ["M9", 212.52, 206.6], ["M9", 212.52, 208.6],
  ["M9", 212.52, 210.6], ["M9", 212.52, 212.6], ["M9", 212.52, 214.6], ["M9", 212.52, 216.6], ["M9", 212.52, 218.6], ["M9", 212.52, 220.6],
  ["M9", 212.52, 244.6], ["M9", 212.52, 246.6], ["M9", 212.52, 248.6], ["M9", 212.52, 250.6], ["M9", 212.52, 252.6], ["M9", 212.52, 254.6],
  ["M9", 212.52, 256.6], ["M9", 212.52, 258.6], ["M9", 212.52, 260.6], ["M9", 212.52, 284.6], ["M9", 212.52, 286.6], ["M9", 212.52, 288.6],
  ["M9", 212.52, 290.6], ["M9", 212.52, 292.6], ["M9", 212.52, 294.6], ["M9", 212.52, 296.6], ["M9", 212.52, 298.6], ["M9", 212.52, 300.6],
  ["M9", 212.52, 324.6], ["M9", 212.52, 326.6], ["M9", 212.52, 328.6], ["M9", 212.52, 330.6], ["M9", 212.52, 332.6], ["M9", 212.52, 334.6],
  ["M9", 212.52, 336.6], ["M9", 212.52, 338.6], ["M9", 212.52, 340.6], ["M9", 212.52, 364.6], ["M9", 212.52, 366.6], ["M9", 212.52, 368.6],
  ["M9", 212.52, 370.6], ["M9", 212.52, 372.6], ["M9", 212.52, 374.6], ["M9", 212.52, 376.6], ["M9", 212.52, 378.6], ["M9", 212.52, 380.6],
  ["M9", 252.52, 4.6], ["M9", 252.52, 6.6], ["M9", 252.52, 8.6], ["M9", 252.52, 10.6], ["M9", 252.52, 12.6], ["M9", 252.52, 14.6],
  ["M9", 252.52, 16.6], ["M9", 252.52, 18.6], ["M9", 252.52, 20.6], ["M9", 252.52, 44.6], ["M9", 252.52, 46.6], ["M9", 252.52, 48.6],
  ["M9", 252.52, 50.6], ["M9", 252.52, 52.6], ["M9", 252.52, 54.6], ["M9", 252.52, 56.6], ["M9", 252.52, 58.6], ["M9", 252.52, 60.6],
  ["M9", 252.52, 84.6], ["M9", 252.52, 86.6], ["M9", 252.52, 88.6], ["M9", 252.52, 90.6], ["M9", 252.52, 92.6], ["M9", 252.52, 94.6],
  ["M9", 252.52, 96.6], ["M9", 252.52, 98.6], ["M9", 252.52, 100.6], ["M9", 252.52, 124.6], ["M9", 252.52, 126.6], ["M9", 252.52, 128.6],
  ["M9", 252.52, 130.6], ["M9", 252.52, 132.6], ["M9", 252.52, 134.6], ["M9", 252.52, 136.6], ["M9", 252.52, 138.6], ["M9", 252.52, 140.6],
  ["M9", 252.52, 164.6], ["M9", 252.52, 166.6], ["M9", 252.52, 168.6], ["M9", 252.52, 170.6], ["M9", 252.52, 172.6], ["M9", 252.52, 174.6],
  ["M9", 252.52, 176.6], ["M9", 252.52, 178.6], ["M9", 252.52, 180.6], ["M9", 252.52, 204.6], ["M9", 252.52, 206.6], ["M9", 252.52, 208.6],
  ["M9", 252.52, 210.6], ["M9", 252.52, 212.6], ["M9", 252.52, 214.6], ["M9", 252.52, 216.6], ["M9", 252.52, 218.6], ["M9", 252.52, 220.6],
  ["M9", 252.52, 244.6], ["M9", 252.52, 246.6], ["M9", 252.52, 248.6], ["M9", 252.52, 250.6], ["M9", 252.52, 252.6], ["M9", 252.52, 254.6],
  ["M9", 252.52, 256.6], ["M9", 252.52, 258.6], ["M9", 252.52, 260.6], ["M9", 252.52, 284.6], ["M9", 252.52, 286.6], ["M9", 252.52, 288.6],
  ["M9", 252.52, 290.6], ["M9", 252.52, 292.6], ["M9", 252.52, 294.6], ["M9", 252.52, 296.6], ["M9", 252.52, 298.6], ["M9", 252.52, 300.6],
  ["M9", 252.52, 324.6], ["M9", 252.52, 326.6], ["M9", 252.52, 328.6], ["M9", 252.52, 330.6], ["M9", 252.52, 332.6], ["M9", 252.52, 334.6],
  ["M9", 252.52, 336.6], ["M9", 252.52, 338.6], ["M9", 252.52, 340.6], ["M9", 252.52, 364.6], ["M9", 252.52, 366.6], ["M9", 252.52, 368.6],
  ["M9", 252.52, 370.6], ["M9", 252.52, 372.6], ["M9", 252.52, 374.6], ["M9", 252.52, 376.6], ["M9", 252.52, 378.6], ["M9", 252.52, 380.6],
]
sources.VSS = [
  ["M9", 29.32, 24.6], ["M9", 29.32, 26.6], ["M9", 29.32, 28.6], ["M9", 29.32, 30.6], ["M9", 29.32, 32.6], ["M9", 29.32, 34.6],
  ["M9", 29.32, 36.6], ["M9", 29.32, 38.6], ["M9", 29.32, 40.6], ["M9", 29.32, 64.6], ["M9", 29.32, 66.6], ["M9", 29.32, 68.6],
  ["M9", 29.32, 70.6], ["M9", 29.32, 72.6], ["M9", 29.32, 74.6], ["M9", 29.32, 76.6], ["M9", 29.32, 78.6], ["M9", 29.32, 80.6],
  ["M9", 29.32, 104.6], ["M9", 29.32, 106.6], ["M9", 29.32, 108.6], ["M9", 29.32, 110.6], ["M9", 29.32, 112.6], ["M9", 29.32, 114.6],
  ["M9", 29.32, 116.6], ["M9", 29.32, 118.6], ["M9", 29.32, 120.6], ["M9", 29.32, 144.6], ["M9", 29.32, 146.6], ["M9", 29.32, 148.6],
  ["M9", 29.32, 150.6], ["M9", 29.32, 152.6], ["M9", 29.32, 154.6], ["M9", 29.32, 156.6], ["M9", 29.32, 158.6], ["M9", 29.32, 160.6],
  ["M9", 29.32, 184.6], ["M9", 29.32, 186.6], ["M9", 29.32, 188.6], ["M9", 29.32, 190.6], ["M9", 29.32, 192.6], ["M9", 29.32, 194.6],
  ["M9", 29.32, 196.6], ["M9", 29.32, 198.6], ["M9", 29.32, 200.6], ["M9", 29.32, 224.6], ["M9", 29.32, 226.6], ["M9", 29.32, 228.6],
  ["M9", 29.32, 230.6], ["M9", 29.32, 232.6], ["M9", 29.32, 234.6], ["M9", 29.32, 236.6], ["M9", 29.32, 238.6], ["M9", 29.32, 240.6],
  ["M9", 29.32, 264.6], ["M9", 29.32, 266.6], ["M9", 29.32, 268.6], ["M9", 29.32, 270.6], ["M9", 29.32, 272.6], ["M9", 29.32, 274.6],
  ["M9", 29.32, 276.6], ["M9", 29.32, 278.6], ["M9", 29.32, 280.6], ["M9", 29.32, 304.6], ["M9", 29.32, 306.6], ["M9", 29.32, 308.6],
  ["M9", 29.32, 310.6], ["M9", 29.32, 312.6], ["M9", 29.32, 314.6], ["M9", 29.32, 316.6], ["M9", 29.32, 318.6], ["M9", 29.32, 320.6],
  ["M9", 29.32, 344.6], ["M9", 29.32, 346.6], ["M9", 29.32, 348.6], ["M9", 29.32, 350.6], ["M9", 29.32, 352.6], ["M9", 29.32, 354.6],
  ["M9", 29.32, 356.6], ["M9", 29.32, 358.6], ["M9", 29.32, 360.6], ["M9", 29.32, 384.6], ["M9", 29.32, 386.6], ["M9", 29.32, 388.6],
  ["M9", 29.32, 390.6], ["M9", 29.32, 392.6], ["M9", 29.32, 394.6], ["M9", 29.32, 396.6], ["M9", 29.32, 398.6], ["M9", 29.32, 400.6],
  ["M9", 69.32, 24.6], ["M9", 69.32, 26.6], ["M9", 69.32, 28.6], ["M9", 69.32, 30.6], ["M9", 69.32, 32.6], ["M9", 69.32, 34.6],
  ["M9", 69.32, 36.6], ["M9", 69.32, 38.6], ["M9", 69.32, 40.6], ["M9", 69.32, 64.6], ["M9", 69.32, 66.6], ["M9", 69.32, 68.6],
  ["M9", 69.32, 70.6], ["M9", 69.32, 72.6], ["M9", 69.32, 74.6], ["M9", 69.32, 76.6], ["M9", 69.32, 78.6], ["M9", 69.32, 80.6],
  ["M9", 69.32, 104.6], ["M9", 69.32, 106.6], ["M9", 69.32, 108.6], ["M9", 69.32, 110.6], ["M9", 69.32, 112.6], ["M9", 69.32, 114.6],
  ["M9", 69.32, 116.6], ["M9", 69.32, 118.6], ["M9", 69.32, 120.6], ["M9", 69.32, 144.6], ["M9", 69.32, 146.6], ["M9", 69.32, 148.6],
  ["M9", 69.32, 150.6], ["M9", 69.32, 152.6], ["M9", 69.32, 154.6], ["M9", 69.32, 156.6], ["M9", 69.32, 158.6], ["M9", 69.32, 160.6],
  ["M9", 69.32, 184.6], ["M9", 69.32, 186.6], ["M9", 69.32, 188.6], ["M9", 69.32, 190.6], ["M9", 69.32, 192.6], ["M9", 69.32, 194.6],
  ["M9", 69.32, 196.6], ["M9", 69.32, 198.6], ["M9", 69.32, 200.6], ["M9", 69.32, 224.6], ["M9", 69.32, 226.6], ["M9", 69.32, 228.6],
  ["M9", 69.32, 230.6], ["M9", 69.32, 232.6], ["M9", 69.32, 234.6], ["M9", 69.32, 236.6], ["M9", 69.32, 238.6], ["M9", 69.32, 240.6],
  ["M9", 69.32, 264.6], ["M9", 69.32, 266.6], ["M9", 69.32, 268.6], ["M9", 69.32, 270.6], ["M9", 69.32, 272.6], ["M9", 69.32, 274.6],
  ["M9", 69.32, 276.6], ["M9", 69.32, 278.6], ["M9", 69.32, 280.6], ["M9", 69.32, 304.6], ["M9", 69.32, 306.6], ["M9", 69.32, 308.6],
  ["M9", 69.32, 310.6], ["M9", 69.32, 312.6], ["M9", 69.32, 314.6], ["M9", 69.32, 316.6], ["M9", 69.32, 318.6], ["M9", 69.32, 320.6],
  ["M9", 69.32, 344.6], ["M9", 69.32, 346.6], ["M9", 69.32, 348.6], ["M9", 69.32, 350.6], ["M9", 69.32, 352.6], ["M9", 69.32, 354.6],
  ["M9", 69.32, 356.6], ["M9", 69.32, 358.6], ["M9", 69.32, 360.6], ["M9", 69.32, 384.6], ["M9", 69.32, 386.6], ["M9", 69.32, 388.6],
  ["M9", 69.32, 390.6], ["M9", 69.32, 392.6], ["M9", 69.32, 394.6], ["M9", 69.32, 396.6], ["M9", 69.32, 398.6], ["M9", 69.32, 400.6],
  ["M9", 109.32, 24.6], ["M9", 109.32, 26.6], ["M9", 109.32, 28.6], ["M9", 109.32, 30.6], ["M9", 109.32, 32.6], ["M9", 109.32, 34.6],
  ["M9", 109.32, 36.6], ["M9", 109.32, 38.6], ["M9", 109.32, 40.6], ["M9", 109.32, 64.6], ["M9", 109.32, 66.6], ["M9", 109.32, 68.6],
  ["M9", 109.32, 70.6], ["M9", 109.32, 72.6], ["M9", 109.32, 74.6], ["M9", 109.32, 76.6], ["M9", 109.32, 78.6], ["M9", 109.32, 80.6],
  ["M9", 109.32, 104.6], ["M9", 109.32, 106.6], ["M9", 109.32, 108.6], ["M9", 109.32, 110.6], ["M9", 109.32, 112.6], ["M9", 109.32, 114.6],
  ["M9", 109.32, 116.6], ["M9", 109.32, 118.6], ["M9", 109.32, 120.6], ["M9", 109.32, 144.6], ["M9", 109.32, 146.6], ["M9", 109.32, 148.6],
  ["M9", 109.32, 150.6], ["M9", 109.32, 152.6], ["M9", 109.32, 154.6], ["M9", 109.32, 156.6], ["M9", 109.32, 158.6], ["M9", 109.32, 160.6],
  ["M9", 109.32, 184.6], ["M9", 109.32, 186.6], ["M9", 109.32, 188.6], ["M9", 109.32, 190.6], ["M9", 109.32, 192.6], ["M9", 109.32, 194.6],
  ["M9", 109.32, 196.6], ["M9", 109.32, 198.6], ["M9", 109.32, 200.6], ["M9", 109.32, 224.6], ["M9", 109.32, 226.6], ["M9", 109.32, 228.6],
  ["M9", 109.32, 230.6], ["M9", 109.32, 232.6], ["M9", 109.32, 234.6], ["M9", 109.32, 236.6], ["M9", 109.32, 238.6], ["M9", 109.32, 240.6],
  ["M9", 109.32, 264.6], ["M9", 109.32, 266.6], ["M9", 109.32, 268.6], ["M9", 109.32, 270.6], ["M9", 109.32, 272.6], ["M9", 109.32, 274.6],
  ["M9", 109.32, 276.6], ["M9", 109.32, 278.6], ["M9", 109.32, 280.6], ["M9", 109.32, 304.6], ["M9", 109.32, 306.6], ["M9", 109.32, 308.6],
  ["M9", 109.32, 310.6], ["M9", 109.32, 312.6], ["M9", 109.32, 314.6], ["M9", 109.32, 316.6], ["M9", 109.32, 318.6], ["M9", 109.32, 320.6],
  ["M9", 109.32, 344.6], ["M9", 109.32, 346.6], ["M9", 109.32, 348.6], ["M9", 109.32, 350.6], ["M9", 109.32, 352.6], ["M9", 109.32, 354.6],
  ["M9", 109.32, 356.6], ["M9", 109.32, 358.6], ["M9", 109.32, 360.6], ["M9", 109.32, 384.6], ["M9", 109.32, 386.6], ["M9", 109.32, 388.6],
  ["M9", 109.32, 390.6], ["M9", 109.32, 392.6], ["M9", 109.32, 394.6], ["M9", 109.32, 396.6], ["M9", 109.32, 398.6], ["M9", 109.32, 400.6],
  ["M9", 149.32, 24.6], ["M9", 149.32, 26.6], ["M9", 149.32, 28.6], ["M9", 149.32, 30.6], ["M9", 149.32, 32.6], ["M9", 149.32, 34.6],
  ["M9", 149.32, 36.6], ["M9", 149.32, 38.6], ["M9", 149.32, 40.6], ["M9", 149.32, 64.6], ["M9", 149.32, 66.6], ["M9", 149.32, 68.6],
  ["M9", 149.32, 70.6], ["M9", 149.32, 72.6], ["M9", 149.32, 74.6], ["M9", 149.32, 76.6], ["M9", 149.32, 78.6], ["M9", 149.32, 80.6],
  ["M9", 149.32, 104.6], ["M9", 149.32, 106.6], ["M9", 149.32, 108.6], ["M9", 149.32, 110.6], ["M9", 149.32, 112.6], ["M9", 149.32, 114.6],
  ["M9", 149.32, 116.6], ["M9", 149.32, 118.6], ["M9", 149.32, 120.6], ["M9", 149.32, 144.6], ["M9", 149.32, 146.6], ["M9", 149.32, 148.6],
  ["M9", 149.32, 150.6], ["M9", 149.32, 152.6], ["M9", 149.32, 154.6], ["M9", 149.32, 156.6], ["M9", 149.32, 158.6], ["M9", 149.32, 160.6],
  ["M9", 149.32, 184.6], ["M9", 149.32, 186.6], ["M9", 149.32, 188.6], ["M9", 149.32, 190.6], ["M9", 149.32, 192.6], ["M9", 149.32, 194.6],
  ["M9", 149.32, 196.6], ["M9", 149.32, 198.6], ["M9", 149.32, 200.6], ["M9", 149.32, 224.6], ["M9", 149.32, 226.6], ["M9", 149.32, 228.6],
  ["M9", 149.32, 230.6], ["M9", 149.32, 232.6], ["M9", 149.32, 234.6], ["M9", 149.32, 236.6], ["M9", 149.32, 238.6], ["M9", 149.32, 240.6],
  ["M9", 149.32, 264.6], ["M9", 149.32, 266.6], ["M9", 149.32, 268.6], ["M9", 149.32, 270.6], ["M9", 149.32, 272.6], ["M9", 149.32, 274.6],
  ["M9", 149.32, 276.6], ["M9", 149.32, 278.6], ["M9", 149.32, 280.6], ["M9", 149.32, 304.6], ["M9", 149.32, 306.6], ["M9", 149.32, 308.6],
  ["M9", 149.32, 310.6], ["M9", 149.32, 312.6], ["M9", 149.32, 314.6], ["M9", 149.32, 316.6], ["M9", 149.32, 318.6], ["M9", 149.32, 320.6],
  ["M9", 149.32, 344.6], ["M9", 149.32, 346.6], ["M9", 149.32, 348.6], ["M9", 149.32, 350.6], ["M9", 149.32, 352.6], ["M9", 149.32, 354.6],
  ["M9", 149.32, 356.6], ["M9", 149.32, 358.6], ["M9", 149.32, 360.6], ["M9", 149.32, 384.6], ["M9", 149.32, 386.6], ["M9", 149.32, 388.6],
  ["M9", 149.32, 390.6], ["M9", 149.32, 392.6], ["M9", 149.32, 394.6], ["M9", 149.32, 396.6], ["M9", 149.32, 398.6], ["M9", 149.32, 400.6],
  ["M9", 189.32, 24.6], ["M9", 189.32, 26.6], ["M9", 189.32, 28.6], ["M9", 189.32, 30.6], ["M9", 189.32, 32.6], ["M9", 189.32, 34.6],
  ["M9", 189.32, 36.6], ["M9", 189.32, 38.6], ["M9", 189.32, 40.6], ["M9", 189.32, 64.6], ["M9", 189.32, 66.6], ["M9", 189.32, 68.6],
  ["M9", 189.32, 70.6], ["M9", 189.32, 72.6], ["M9", 189.32, 74.6], ["M9", 189.32, 76.6], ["M9", 189.32, 78.6], ["M9", 189.32, 80.6],
  ["M9", 189.32, 104.6], ["M9", 189.32, 106.6], ["M9", 189.32, 108.6], ["M9", 189.32, 110.6], ["M9", 189.32, 112.6], ["M9", 189.32, 114.6],
  ["M9", 189.32, 116.6], ["M9", 189.32, 118.6], ["M9", 189.32, 120.6], ["M9", 189.32, 144.6], ["M9", 189.32, 146.6], ["M9", 189.32, 148.6],
  ["M9", 189.32, 150.6], ["M9", 189.32, 152.6], ["M9", 189.32, 154.6], ["M9", 189.32, 156.6], ["M9", 189.32, 158.6], ["M9", 189.32, 160.6],
  ["M9", 189.32, 184.6], ["M9", 189.32, 186.6], ["M9", 189.32, 188.6], ["M9", 189.32, 190.6], ["M9", 189.32, 192.6], ["M9", 189.32, 194.6],
  ["M9", 189.32, 196.6], ["M9", 189.32, 198.6], ["M9", 189.32, 200.6], ["M9", 189.32, 224.6], ["M9", 189.32, 226.6], ["M9", 189.32, 228.6],
  ["M9", 189.32, 230.6], ["M9", 189.32, 232.6], ["M9", 189.32, 234.6], ["M9", 189.32, 236.6], ["M9", 189.32, 238.6], ["M9", 189.32, 240.6],
  ["M9", 189.32, 264.6], ["M9", 189.32, 266.6], ["M9", 189.32, 268.6], ["M9", 189.32, 270.6], ["M9", 189.32, 272.6], ["M9", 189.32, 274.6],
  ["M9", 189.32, 276.6], ["M9", 189.32, 278.6], ["M9", 189.32, 280.6], ["M9", 189.32, 304.6], ["M9", 189.32, 306.6], ["M9", 189.32, 308.6],
  ["M9", 189.32, 310.6], ["M9", 189.32, 312.6], ["M9", 189.32, 314.6], ["M9", 189.32, 316.6], ["M9", 189.32, 318.6], ["M9", 189.32, 320.6],
  ["M9", 189.32, 344.6], ["M9", 189.32, 346.6], ["M9", 189.32, 348.6], ["M9", 189.32, 350.6], ["M9", 189.32, 352.6], ["M9", 189.32, 354.6],
  ["M9", 189.32, 356.6], ["M9", 189.32, 358.6], ["M9", 189.32, 360.6], ["M9", 189.32, 384.6], ["M9", 189.32, 386.6], ["M9", 189.32, 388.6],
  ["M9", 189.32, 390.6], ["M9", 189.32, 392.6], ["M9", 189.32, 394.6], ["M9", 189.32, 396.6], ["M9", 189.32, 398.6], ["M9", 189.32, 400.6],
  ["M9", 229.32, 24.6], ["M9", 229.32, 26.6], ["M9", 229.32, 28.6], ["M9", 229.32, 30.6], ["M9", 229.32, 32.6], ["M9", 229.32, 34.6],
  ["M9", 229.32, 36.6], ["M9", 229.32, 38.6], ["M9", 229.32, 40.6], ["M9", 229.32, 64.6], ["M9", 229.32, 66.6], ["M9", 229.32, 68.6],
  ["M9", 229.32, 70.6], ["M9", 229.32, 72.6], ["M9", 229.32, 74.6], ["M9", 229.32, 76.6], ["M9", 229.32, 78.6], ["M9", 229.32, 80.6],
  ["M9", 229.32, 104.6], ["M9", 229.32, 106.6], ["M9", 229.32, 108.6], ["M9", 229.32, 110.6], ["M9", 229.32, 112.6], ["M9", 229.32, 114.6],
  ["M9", 229.32, 116.6], ["M9", 229.32, 118.6], ["M9", 229.32, 120.6], ["M9", 229.32, 144.6], ["M9", 229.32, 146.6], ["M9", 229.32, 148.6],
  ["M9", 229.32, 150.6], ["M9", 229.32, 152.6], ["M9", 229.32, 154.6], ["M9", 229.32, 156.6], ["M9", 229.32, 158.6], ["M9", 229.32, 160.6],
  ["M9", 229.32, 184.6], ["M9", 229.32, 186.6], ["M9", 229.32, 188.6], ["M9", 229.32, 190.6], ["M9", 229.32, 192.6], ["M9", 229.32, 194.6],
  ["M9", 229.32, 196.6], ["M9", 229.32, 198.6], ["M9", 229.32, 200.6], ["M9", 229.32, 224.6], ["M9", 229.32, 226.6], ["M9", 229.32, 228.6],
  ["M9", 229.32, 230.6], ["M9", 229.32, 232.6], ["M9", 229.32, 234.6], ["M9", 229.32, 236.6], ["M9", 229.32, 238.6], ["M9", 229.32, 240.6],
  ["M9", 229.32, 264.6], ["M9", 229.32, 266.6], ["M9", 229.32, 268.6], ["M9", 229.32, 270.6], ["M9", 229.32, 272.6], ["M9", 229.32, 274.6],
  ["M9", 229.32, 276.6], ["M9", 229.32, 278.6], ["M9", 229.32, 280.6], ["M9", 229.32, 304.6], ["M9", 229.32, 306.6], ["M9", 229.32, 308.6],
  ["M9", 229.32, 310.6], ["M9", 229.32, 312.6], ["M9", 229.32, 314.6], ["M9", 229.32, 316.6], ["M9", 229.32, 318.6], ["M9", 229.32, 320.6],
  ["M9", 229.32, 344.6], ["M9", 229.32, 346.6], ["M9", 229.32, 348.6], ["M9", 229.32, 350.6], ["M9", 229.32, 352.6], ["M9", 229.32, 354.6],
  ["M9", 229.32, 356.6], ["M9", 229.32, 358.6], ["M9", 229.32, 360.6], ["M9", 229.32, 384.6], ["M9", 229.32, 386.6], ["M9", 229.32, 388.6],
  ["M9", 229.32, 390.6], ["M9", 229.32, 392.6], ["M9", 229.32, 394.6], ["M9", 229.32, 396.6], ["M9", 229.32, 398.6], ["M9", 229.32, 400.6],
]

# Via enclosure on two opposite sides, read over the whole die: the kit's deck runs on a
# sample of the windows and passes a cut met on two adjacent sides only
[decks]
own = ["signoff/rules/via_enclosure.drc"]

# Lookups of a carried victim that an append updates in place
[[extra_bench]]
top = "victim_merge_tb"
files = ["tests/units/victim_merge_tb.sv"]
plusargs = ["+victim_merge"]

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

# DRAIN_STALLS counter with bit 8 stuck at 0: the bench's DRAIN_STALLS checks must fail
[[fault]]
patch = "tests/faults/stall_counter.patch"
fails = "bench"

# ERRORS bit 4 not cleared by its write: the bench's bit 4 checks must fail
[[fault]]
patch = "tests/faults/errors_bit4_clear.patch"
fails = "bench"

# Release 3.0's speed grade: core_clk at 1 GHz or faster
[[goal]]
figure = "period_ns"
max = 1.0

# Release 3.1: the 1 GHz grade within release 2.1's power on the workload, shards included
[[goal]]
figure = "power_mw"
max = 238.1
