# Global route hook of the lower-power level

# Repair slew and load after hold repair, hold once more, then slew last
# Hold buffers on the PC banks' write masks drive up to 23 macro pins each, and some of them
# broke the slow corner's 320 ps slew limit once extracted (up to 577 ps). Slew takes the last
# pass with a wide margin; hold keeps the margin of its own pass.
repair_design -slew_margin 40 -cap_margin 10
repair_timing -hold -hold_margin 12
repair_design -slew_margin 40 -cap_margin 10
