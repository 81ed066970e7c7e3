# Placement start hook of the lower-power level

# Keep clock inverters out of repair
# The scan check follows scan_en back through BUF, INV and HB cells alone, and repair put a
# CKINVDCx20 into the scan_en tree once the macro gates' SE pins had joined it.
set_dont_use {CKINVDC*}
