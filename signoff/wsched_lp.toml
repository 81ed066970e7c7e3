include = ["signoff/wsched_lp.limits.toml", "signoff/wsched_850.toml", "signoff/wsched_block.toml"]
design = "build/lp/src/design.json"

# The lower-power 850 MHz level: release 1.3's function with macro clocks gated by access, uniform
# warps' PCs in flops and per-warp register banks gated, synthesized at 1,176 ps and laid out anew
# in build/lp, with release 1.3's outline, pins, sensor place, grid and bump sites
[files]
synth = "build/lp/synth/wsched.v"
def = "build/lp/final.def"
gds = "build/lp/final.gds"
