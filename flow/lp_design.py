"""Write the lower-power level's design file from release 1.3's patched copy.

Usage: lp_design.py ECO2_SRC LP_SRC

LP_SRC holds release 1.3's sources with the level's patch applied, if there is one. Its
design.json takes LP_SRC's paths, and its RTL list is the patched rtl/files.f in that file's
order, so that a source the patch adds is read where the list puts it. Clocks, constraints and
bench runs stay release 1.3's.
"""
import json
import os
import sys


def fail(text):
    sys.exit(f"lp_design: FAIL {text}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    eco2_src, lp_src = sys.argv[1:]
    path = os.path.join(lp_src, "design.json")
    design = json.load(open(path))

    def moved(name):
        if not name.startswith(eco2_src + "/"):
            fail(f"{name} is not in {eco2_src}")
        return lp_src + name[len(eco2_src):]

    # Read the RTL list in its own order
    list_path = os.path.join(lp_src, "rtl", "files.f")
    try:
        lines = open(list_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {list_path}: {error.strerror}")
    sources = [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]
    if not sources:
        fail(f"{list_path} lists no source")
    files = [os.path.join(lp_src, name) for name in sources]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        fail(f"{list_path} names files that are not there: {', '.join(missing[:5])}")

    # Check the clock against release 1.3's period
    core = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(core) != 1 or core[0]["period_ns"] != 1.176:
        fail("design.json has no single clk entry at 1.176 ns")

    added = [name for name in sources if os.path.join(eco2_src, name) not in design["files"]]
    design["files"] = files
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    json.dump(design, open(path, "w"), indent=2)
    print(f"lp: design file with {len(files)} sources from {list_path}"
          f"{', new: ' + ', '.join(added) if added else ', none new'}, in {path}")


if __name__ == "__main__":
    main()
