# Global route hook of the lower-power level

# Repair slew and load again after hold repair, then hold once more
# Hold buffers on the PC banks' write masks drive up to 23 macro pins each, and three of them
# broke the slow corner's 320 ps slew limit. The second hold pass mends what the sharper edges cost.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 12
