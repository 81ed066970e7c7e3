include = ["signoff/wsched_shared.toml"]

# Bump feed points of release 1.0's outline, which every level up to release 1.5 keeps. The
# macros, inserted scan ports and crossings are in signoff/wsched_shared.toml. The modes and
# port budgets are in the file of each grade, signoff/wsched_850.toml or signoff/wsched_950.toml.

# IR analysis: bump feed points, written by flow/bump_sources.tcl (make bumps)
# The 40 um bump grid has a column through the sensor's centre and rows 20 um above and below it.
# The two sites next to the sensor feed VDDS alone; the others alternate VDD and VSS by row and
# column. Each 16 um pad feeds every M9 strap of its net under it, at points 2 um apart along the
# strap, and a pad that reaches over the block's edge feeds the straps under its inner part.
[power]
sources.VDD = [
  ["M9", 10.240, 15.776],
  ["M9", 10.240, 17.776],
  ["M9", 10.240, 19.776],
  ["M9", 10.240, 21.776],
  ["M9", 10.240, 23.776],
  ["M9", 10.240, 25.776],
  ["M9", 10.240, 27.776],
  ["M9", 4.240, 15.776],
  ["M9", 4.240, 17.776],
  ["M9", 4.240, 19.776],
  ["M9", 4.240, 21.776],
  ["M9", 4.240, 23.776],
  ["M9", 4.240, 25.776],
  ["M9", 4.240, 27.776],
  ["M9", 10.240, 95.776],
  ["M9", 10.240, 97.776],
  ["M9", 10.240, 99.776],
  ["M9", 10.240, 101.776],
  ["M9", 10.240, 103.776],
  ["M9", 10.240, 105.776],
  ["M9", 10.240, 107.776],
  ["M9", 4.240, 95.776],
  ["M9", 4.240, 97.776],
  ["M9", 4.240, 99.776],
  ["M9", 4.240, 101.776],
  ["M9", 4.240, 103.776],
  ["M9", 4.240, 105.776],
  ["M9", 4.240, 107.776],
  ["M9", 46.240, 55.776],
  ["M9", 46.240, 57.776],
  ["M9", 46.240, 59.776],
  ["M9", 46.240, 61.776],
  ["M9", 46.240, 63.776],
  ["M9", 46.240, 65.776],
  ["M9", 46.240, 67.776],
  ["M9", 40.240, 55.776],
  ["M9", 40.240, 57.776],
  ["M9", 40.240, 59.776],
  ["M9", 40.240, 61.776],
  ["M9", 40.240, 63.776],
  ["M9", 40.240, 65.776],
  ["M9", 40.240, 67.776],
  ["M9", 46.240, 135.776],
  ["M9", 40.240, 135.776],
  ["M9", 88.240, 95.776],
  ["M9", 88.240, 97.776],
  ["M9", 88.240, 99.776],
  ["M9", 88.240, 101.776],
  ["M9", 88.240, 103.776],
  ["M9", 88.240, 105.776],
  ["M9", 88.240, 107.776],
  ["M9", 82.240, 95.776],
  ["M9", 82.240, 97.776],
  ["M9", 82.240, 99.776],
  ["M9", 82.240, 101.776],
  ["M9", 82.240, 103.776],
  ["M9", 82.240, 105.776],
  ["M9", 82.240, 107.776],
  ["M9", 76.240, 95.776],
  ["M9", 76.240, 97.776],
  ["M9", 76.240, 99.776],
  ["M9", 76.240, 101.776],
  ["M9", 76.240, 103.776],
  ["M9", 76.240, 105.776],
  ["M9", 76.240, 107.776],
  ["M9", 130.240, 55.776],
  ["M9", 130.240, 57.776],
  ["M9", 130.240, 59.776],
  ["M9", 130.240, 61.776],
  ["M9", 130.240, 63.776],
  ["M9", 130.240, 65.776],
  ["M9", 130.240, 67.776],
  ["M9", 124.240, 55.776],
  ["M9", 124.240, 57.776],
  ["M9", 124.240, 59.776],
  ["M9", 124.240, 61.776],
  ["M9", 124.240, 63.776],
  ["M9", 124.240, 65.776],
  ["M9", 124.240, 67.776],
  ["M9", 118.240, 55.776],
  ["M9", 118.240, 57.776],
  ["M9", 118.240, 59.776],
  ["M9", 118.240, 61.776],
  ["M9", 118.240, 63.776],
  ["M9", 118.240, 65.776],
  ["M9", 118.240, 67.776],
  ["M9", 130.240, 135.776],
  ["M9", 124.240, 135.776],
  ["M9", 118.240, 135.776],
  ["M9", 166.240, 15.776],
  ["M9", 166.240, 17.776],
  ["M9", 166.240, 19.776],
  ["M9", 166.240, 21.776],
  ["M9", 166.240, 23.776],
  ["M9", 166.240, 25.776],
  ["M9", 166.240, 27.776],
  ["M9", 160.240, 15.776],
  ["M9", 160.240, 17.776],
  ["M9", 160.240, 19.776],
  ["M9", 160.240, 21.776],
  ["M9", 160.240, 23.776],
  ["M9", 160.240, 25.776],
  ["M9", 160.240, 27.776],
  ["M9", 166.240, 95.776],
  ["M9", 166.240, 97.776],
  ["M9", 166.240, 99.776],
  ["M9", 166.240, 101.776],
  ["M9", 166.240, 103.776],
  ["M9", 166.240, 105.776],
  ["M9", 166.240, 107.776],
  ["M9", 160.240, 95.776],
  ["M9", 160.240, 97.776],
  ["M9", 160.240, 99.776],
  ["M9", 160.240, 101.776],
  ["M9", 160.240, 103.776],
  ["M9", 160.240, 105.776],
  ["M9", 160.240, 107.776],
  ["M9", 202.240, 55.776],
  ["M9", 202.240, 57.776],
  ["M9", 202.240, 59.776],
  ["M9", 202.240, 61.776],
  ["M9", 202.240, 63.776],
  ["M9", 202.240, 65.776],
  ["M9", 202.240, 67.776],
  ["M9", 196.240, 55.776],
  ["M9", 196.240, 57.776],
  ["M9", 196.240, 59.776],
  ["M9", 196.240, 61.776],
  ["M9", 196.240, 63.776],
  ["M9", 196.240, 65.776],
  ["M9", 196.240, 67.776],
  ["M9", 202.240, 135.776],
  ["M9", 196.240, 135.776],
]
sources.VSS = [
  ["M9", 7.240, 55.776],
  ["M9", 7.240, 57.776],
  ["M9", 7.240, 59.776],
  ["M9", 7.240, 61.776],
  ["M9", 7.240, 63.776],
  ["M9", 7.240, 65.776],
  ["M9", 7.240, 67.776],
  ["M9", 7.240, 135.776],
  ["M9", 49.240, 15.776],
  ["M9", 49.240, 17.776],
  ["M9", 49.240, 19.776],
  ["M9", 49.240, 21.776],
  ["M9", 49.240, 23.776],
  ["M9", 49.240, 25.776],
  ["M9", 49.240, 27.776],
  ["M9", 43.240, 15.776],
  ["M9", 43.240, 17.776],
  ["M9", 43.240, 19.776],
  ["M9", 43.240, 21.776],
  ["M9", 43.240, 23.776],
  ["M9", 43.240, 25.776],
  ["M9", 43.240, 27.776],
  ["M9", 37.240, 15.776],
  ["M9", 37.240, 17.776],
  ["M9", 37.240, 19.776],
  ["M9", 37.240, 21.776],
  ["M9", 37.240, 23.776],
  ["M9", 37.240, 25.776],
  ["M9", 37.240, 27.776],
  ["M9", 49.240, 95.776],
  ["M9", 49.240, 97.776],
  ["M9", 49.240, 99.776],
  ["M9", 49.240, 101.776],
  ["M9", 49.240, 103.776],
  ["M9", 49.240, 105.776],
  ["M9", 49.240, 107.776],
  ["M9", 43.240, 95.776],
  ["M9", 43.240, 97.776],
  ["M9", 43.240, 99.776],
  ["M9", 43.240, 101.776],
  ["M9", 43.240, 103.776],
  ["M9", 43.240, 105.776],
  ["M9", 43.240, 107.776],
  ["M9", 37.240, 95.776],
  ["M9", 37.240, 97.776],
  ["M9", 37.240, 99.776],
  ["M9", 37.240, 101.776],
  ["M9", 37.240, 103.776],
  ["M9", 37.240, 105.776],
  ["M9", 37.240, 107.776],
  ["M9", 91.240, 135.776],
  ["M9", 85.240, 135.776],
  ["M9", 79.240, 135.776],
  ["M9", 127.240, 15.776],
  ["M9", 127.240, 17.776],
  ["M9", 127.240, 19.776],
  ["M9", 127.240, 21.776],
  ["M9", 127.240, 23.776],
  ["M9", 127.240, 25.776],
  ["M9", 127.240, 27.776],
  ["M9", 121.240, 15.776],
  ["M9", 121.240, 17.776],
  ["M9", 121.240, 19.776],
  ["M9", 121.240, 21.776],
  ["M9", 121.240, 23.776],
  ["M9", 121.240, 25.776],
  ["M9", 121.240, 27.776],
  ["M9", 127.240, 95.776],
  ["M9", 127.240, 97.776],
  ["M9", 127.240, 99.776],
  ["M9", 127.240, 101.776],
  ["M9", 127.240, 103.776],
  ["M9", 127.240, 105.776],
  ["M9", 127.240, 107.776],
  ["M9", 121.240, 95.776],
  ["M9", 121.240, 97.776],
  ["M9", 121.240, 99.776],
  ["M9", 121.240, 101.776],
  ["M9", 121.240, 103.776],
  ["M9", 121.240, 105.776],
  ["M9", 121.240, 107.776],
  ["M9", 169.240, 55.776],
  ["M9", 169.240, 57.776],
  ["M9", 169.240, 59.776],
  ["M9", 169.240, 61.776],
  ["M9", 169.240, 63.776],
  ["M9", 169.240, 65.776],
  ["M9", 169.240, 67.776],
  ["M9", 163.240, 55.776],
  ["M9", 163.240, 57.776],
  ["M9", 163.240, 59.776],
  ["M9", 163.240, 61.776],
  ["M9", 163.240, 63.776],
  ["M9", 163.240, 65.776],
  ["M9", 163.240, 67.776],
  ["M9", 157.240, 55.776],
  ["M9", 157.240, 57.776],
  ["M9", 157.240, 59.776],
  ["M9", 157.240, 61.776],
  ["M9", 157.240, 63.776],
  ["M9", 157.240, 65.776],
  ["M9", 157.240, 67.776],
  ["M9", 169.240, 135.776],
  ["M9", 163.240, 135.776],
  ["M9", 157.240, 135.776],
  ["M9", 205.240, 15.776],
  ["M9", 205.240, 17.776],
  ["M9", 205.240, 19.776],
  ["M9", 205.240, 21.776],
  ["M9", 205.240, 23.776],
  ["M9", 205.240, 25.776],
  ["M9", 205.240, 27.776],
  ["M9", 199.240, 15.776],
  ["M9", 199.240, 17.776],
  ["M9", 199.240, 19.776],
  ["M9", 199.240, 21.776],
  ["M9", 199.240, 23.776],
  ["M9", 199.240, 25.776],
  ["M9", 199.240, 27.776],
  ["M9", 205.240, 95.776],
  ["M9", 205.240, 97.776],
  ["M9", 205.240, 99.776],
  ["M9", 205.240, 101.776],
  ["M9", 205.240, 103.776],
  ["M9", 205.240, 105.776],
  ["M9", 205.240, 107.776],
  ["M9", 199.240, 95.776],
  ["M9", 199.240, 97.776],
  ["M9", 199.240, 99.776],
  ["M9", 199.240, 101.776],
  ["M9", 199.240, 103.776],
  ["M9", 199.240, 105.776],
  ["M9", 199.240, 107.776],
]
sources.VDDS = [
  ["M9", 84.598, 15.776],
  ["M9", 84.598, 17.776],
  ["M9", 84.598, 19.776],
  ["M9", 84.598, 21.776],
  ["M9", 84.598, 23.776],
  ["M9", 84.598, 25.776],
  ["M9", 84.598, 27.776],
  ["M9", 78.598, 15.776],
  ["M9", 78.598, 17.776],
  ["M9", 78.598, 19.776],
  ["M9", 78.598, 21.776],
  ["M9", 78.598, 23.776],
  ["M9", 78.598, 25.776],
  ["M9", 78.598, 27.776],
  ["M9", 84.598, 55.776],
  ["M9", 84.598, 57.776],
  ["M9", 84.598, 59.776],
  ["M9", 84.598, 61.776],
  ["M9", 84.598, 63.776],
  ["M9", 84.598, 65.776],
  ["M9", 84.598, 67.776],
  ["M9", 78.598, 55.776],
  ["M9", 78.598, 57.776],
  ["M9", 78.598, 59.776],
  ["M9", 78.598, 61.776],
  ["M9", 78.598, 63.776],
  ["M9", 78.598, 65.776],
  ["M9", 78.598, 67.776],
]
