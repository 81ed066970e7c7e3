include = ["signoff/wsched_compact.limits.toml", "signoff/wsched_850.toml", "signoff/wsched_shared.toml"]
design = "build/lp/src/design.json"

# The compact level: release 1.5's patched sources, synthesized at 1,176 ps and laid out anew in
# build/compact on a 3:2 outline of 466 rows, with its own pins, grid and bump sites
# A trial layout in another folder is read with -D layout=FOLDER and an --out of its own.
[vars]
layout = "build/compact"

[files]
synth = "$layout/synth/wsched.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# IR analysis: bump feed points of this outline, written by flow/bump_sources.tcl (make compact-bumps)
# The bump grid follows release 1.5's rule on the smaller die: 40 um pitch, a column through the
# sensor's centre and rows 20 um above and below it, VDDS on the two sites beside the sensor and
# VDD and VSS alternating on the others. The fourth row falls off this die, which leaves 8 VDD, 8
# VSS and 2 VDDS sites. Each 16 um pad feeds the M9 straps of its net under it that are tied to
# M8, at points 2 um apart along the strap.
[power]
sources.VDD = [
  ["M9", 3.640, 13.040],
  ["M9", 3.640, 15.040],
  ["M9", 3.640, 17.040],
  ["M9", 3.640, 19.040],
  ["M9", 3.640, 21.040],
  ["M9", 3.640, 23.040],
  ["M9", 3.640, 25.040],
  ["M9", 3.640, 93.040],
  ["M9", 3.640, 95.040],
  ["M9", 3.640, 97.040],
  ["M9", 3.640, 99.040],
  ["M9", 3.640, 101.040],
  ["M9", 3.640, 103.040],
  ["M9", 3.640, 105.040],
  ["M9", 43.240, 53.040],
  ["M9", 43.240, 55.040],
  ["M9", 43.240, 57.040],
  ["M9", 43.240, 59.040],
  ["M9", 43.240, 61.040],
  ["M9", 43.240, 63.040],
  ["M9", 43.240, 65.040],
  ["M9", 37.240, 53.040],
  ["M9", 37.240, 55.040],
  ["M9", 37.240, 57.040],
  ["M9", 37.240, 59.040],
  ["M9", 37.240, 61.040],
  ["M9", 37.240, 63.040],
  ["M9", 37.240, 65.040],
  ["M9", 31.240, 53.040],
  ["M9", 31.240, 55.040],
  ["M9", 31.240, 57.040],
  ["M9", 31.240, 59.040],
  ["M9", 31.240, 61.040],
  ["M9", 31.240, 63.040],
  ["M9", 31.240, 65.040],
  ["M9", 85.240, 93.040],
  ["M9", 85.240, 95.040],
  ["M9", 85.240, 97.040],
  ["M9", 85.240, 99.040],
  ["M9", 85.240, 101.040],
  ["M9", 85.240, 103.040],
  ["M9", 85.240, 105.040],
  ["M9", 79.240, 93.040],
  ["M9", 79.240, 95.040],
  ["M9", 79.240, 97.040],
  ["M9", 79.240, 99.040],
  ["M9", 79.240, 101.040],
  ["M9", 79.240, 103.040],
  ["M9", 79.240, 105.040],
  ["M9", 73.240, 93.040],
  ["M9", 73.240, 95.040],
  ["M9", 73.240, 97.040],
  ["M9", 73.240, 99.040],
  ["M9", 73.240, 101.040],
  ["M9", 73.240, 103.040],
  ["M9", 73.240, 105.040],
  ["M9", 121.240, 53.040],
  ["M9", 121.240, 55.040],
  ["M9", 121.240, 57.040],
  ["M9", 121.240, 59.040],
  ["M9", 121.240, 61.040],
  ["M9", 121.240, 63.040],
  ["M9", 121.240, 65.040],
  ["M9", 115.240, 53.040],
  ["M9", 115.240, 55.040],
  ["M9", 115.240, 57.040],
  ["M9", 115.240, 59.040],
  ["M9", 115.240, 61.040],
  ["M9", 115.240, 63.040],
  ["M9", 115.240, 65.040],
  ["M9", 163.240, 13.040],
  ["M9", 163.240, 15.040],
  ["M9", 163.240, 17.040],
  ["M9", 163.240, 19.040],
  ["M9", 163.240, 21.040],
  ["M9", 163.240, 23.040],
  ["M9", 163.240, 25.040],
  ["M9", 157.240, 13.040],
  ["M9", 157.240, 15.040],
  ["M9", 157.240, 17.040],
  ["M9", 157.240, 19.040],
  ["M9", 157.240, 21.040],
  ["M9", 157.240, 23.040],
  ["M9", 157.240, 25.040],
  ["M9", 151.240, 13.040],
  ["M9", 151.240, 15.040],
  ["M9", 151.240, 17.040],
  ["M9", 151.240, 19.040],
  ["M9", 151.240, 21.040],
  ["M9", 151.240, 23.040],
  ["M9", 151.240, 25.040],
  ["M9", 163.240, 93.040],
  ["M9", 163.240, 95.040],
  ["M9", 163.240, 97.040],
  ["M9", 163.240, 99.040],
  ["M9", 163.240, 101.040],
  ["M9", 163.240, 103.040],
  ["M9", 163.240, 105.040],
  ["M9", 157.240, 93.040],
  ["M9", 157.240, 95.040],
  ["M9", 157.240, 97.040],
  ["M9", 157.240, 99.040],
  ["M9", 157.240, 101.040],
  ["M9", 157.240, 103.040],
  ["M9", 157.240, 105.040],
  ["M9", 151.240, 93.040],
  ["M9", 151.240, 95.040],
  ["M9", 151.240, 97.040],
  ["M9", 151.240, 99.040],
  ["M9", 151.240, 101.040],
  ["M9", 151.240, 103.040],
  ["M9", 151.240, 105.040],
  ["M9", 190.270, 53.040],
  ["M9", 190.270, 55.040],
  ["M9", 190.270, 57.040],
  ["M9", 190.270, 59.040],
  ["M9", 190.270, 61.040],
  ["M9", 190.270, 63.040],
  ["M9", 190.270, 65.040],
]
sources.VSS = [
  ["M9", 4.740, 53.040],
  ["M9", 4.740, 55.040],
  ["M9", 4.740, 57.040],
  ["M9", 4.740, 59.040],
  ["M9", 4.740, 61.040],
  ["M9", 4.740, 63.040],
  ["M9", 4.740, 65.040],
  ["M9", 40.240, 13.040],
  ["M9", 40.240, 15.040],
  ["M9", 40.240, 17.040],
  ["M9", 40.240, 19.040],
  ["M9", 40.240, 21.040],
  ["M9", 40.240, 23.040],
  ["M9", 40.240, 25.040],
  ["M9", 34.240, 13.040],
  ["M9", 34.240, 15.040],
  ["M9", 34.240, 17.040],
  ["M9", 34.240, 19.040],
  ["M9", 34.240, 21.040],
  ["M9", 34.240, 23.040],
  ["M9", 34.240, 25.040],
  ["M9", 40.240, 93.040],
  ["M9", 40.240, 95.040],
  ["M9", 40.240, 97.040],
  ["M9", 40.240, 99.040],
  ["M9", 40.240, 101.040],
  ["M9", 40.240, 103.040],
  ["M9", 40.240, 105.040],
  ["M9", 34.240, 93.040],
  ["M9", 34.240, 95.040],
  ["M9", 34.240, 97.040],
  ["M9", 34.240, 99.040],
  ["M9", 34.240, 101.040],
  ["M9", 34.240, 103.040],
  ["M9", 34.240, 105.040],
  ["M9", 124.240, 13.040],
  ["M9", 124.240, 15.040],
  ["M9", 124.240, 17.040],
  ["M9", 124.240, 19.040],
  ["M9", 124.240, 21.040],
  ["M9", 124.240, 23.040],
  ["M9", 124.240, 25.040],
  ["M9", 118.240, 13.040],
  ["M9", 118.240, 15.040],
  ["M9", 118.240, 17.040],
  ["M9", 118.240, 19.040],
  ["M9", 118.240, 21.040],
  ["M9", 118.240, 23.040],
  ["M9", 118.240, 25.040],
  ["M9", 112.240, 13.040],
  ["M9", 112.240, 15.040],
  ["M9", 112.240, 17.040],
  ["M9", 112.240, 19.040],
  ["M9", 112.240, 21.040],
  ["M9", 112.240, 23.040],
  ["M9", 112.240, 25.040],
  ["M9", 124.240, 93.040],
  ["M9", 124.240, 95.040],
  ["M9", 124.240, 97.040],
  ["M9", 124.240, 99.040],
  ["M9", 124.240, 101.040],
  ["M9", 124.240, 103.040],
  ["M9", 124.240, 105.040],
  ["M9", 118.240, 93.040],
  ["M9", 118.240, 95.040],
  ["M9", 118.240, 97.040],
  ["M9", 118.240, 99.040],
  ["M9", 118.240, 101.040],
  ["M9", 118.240, 103.040],
  ["M9", 118.240, 105.040],
  ["M9", 112.240, 93.040],
  ["M9", 112.240, 95.040],
  ["M9", 112.240, 97.040],
  ["M9", 112.240, 99.040],
  ["M9", 112.240, 101.040],
  ["M9", 112.240, 103.040],
  ["M9", 112.240, 105.040],
  ["M9", 160.240, 53.040],
  ["M9", 160.240, 55.040],
  ["M9", 160.240, 57.040],
  ["M9", 160.240, 59.040],
  ["M9", 160.240, 61.040],
  ["M9", 160.240, 63.040],
  ["M9", 160.240, 65.040],
  ["M9", 154.240, 53.040],
  ["M9", 154.240, 55.040],
  ["M9", 154.240, 57.040],
  ["M9", 154.240, 59.040],
  ["M9", 154.240, 61.040],
  ["M9", 154.240, 63.040],
  ["M9", 154.240, 65.040],
  ["M9", 191.370, 13.040],
  ["M9", 191.370, 15.040],
  ["M9", 191.370, 17.040],
  ["M9", 191.370, 19.040],
  ["M9", 191.370, 21.040],
  ["M9", 191.370, 23.040],
  ["M9", 191.370, 25.040],
  ["M9", 191.370, 93.040],
  ["M9", 191.370, 95.040],
  ["M9", 191.370, 97.040],
  ["M9", 191.370, 99.040],
  ["M9", 191.370, 101.040],
  ["M9", 191.370, 103.040],
  ["M9", 191.370, 105.040],
]
sources.VDDS = [
  ["M9", 79.090, 13.040],
  ["M9", 79.090, 15.040],
  ["M9", 79.090, 17.040],
  ["M9", 79.090, 19.040],
  ["M9", 79.090, 21.040],
  ["M9", 79.090, 23.040],
  ["M9", 79.090, 25.040],
  ["M9", 73.090, 13.040],
  ["M9", 73.090, 15.040],
  ["M9", 73.090, 17.040],
  ["M9", 73.090, 19.040],
  ["M9", 73.090, 21.040],
  ["M9", 73.090, 23.040],
  ["M9", 73.090, 25.040],
  ["M9", 79.090, 53.040],
  ["M9", 79.090, 55.040],
  ["M9", 79.090, 57.040],
  ["M9", 79.090, 59.040],
  ["M9", 79.090, 61.040],
  ["M9", 79.090, 63.040],
  ["M9", 79.090, 65.040],
  ["M9", 73.090, 53.040],
  ["M9", 73.090, 55.040],
  ["M9", 73.090, 57.040],
  ["M9", 73.090, 59.040],
  ["M9", 73.090, 61.040],
  ["M9", 73.090, 63.040],
  ["M9", 73.090, 65.040],
]
