"""Clock report run straight from Python"""

import subprocess

subprocess.run(["treetool", "-exit", "flow/report_clock.tcl"], check=True)
