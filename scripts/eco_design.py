#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""
import json
import re
import sys

USAGE = ("usage: eco_design.py move PATCHED_DESIGN_JSON COPY_DIR | eco_design.py files DESIGN_JSON"
         " | eco_design.py period DESIGN_JSON CLOCK_PORT NS | eco_design.py parameter SOURCE NAME VALUE")


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("move", "files", "period", "parameter"):
        sys.exit(USAGE)

    # Set one parameter's default in a copied source, in place
    # The declaration must stand exactly once, so that a renamed or repeated
    # parameter stops the build instead of leaving the old value.
    if sys.argv[1] == "parameter":
        if len(sys.argv) != 5:
            sys.exit(USAGE)
        path, name, value = sys.argv[2:5]
        text = open(path).read()
        pattern = re.compile(rf"(parameter\s+int\s+{re.escape(name)}\s*=\s*)(\w+)")
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"eco_design: {path} declares {name} {len(found)} times, not once")
        open(path, "w").write(pattern.sub(rf"\g<1>{value}", text))
        print(f"eco_design: {name} = {value} in {path}, was {found[0][1]}")
        return

    design = json.load(open(sys.argv[2]))

    # List the RTL files
    if sys.argv[1] == "files":
        print(" ".join(design["files"]))
        return

    # Give one clock a new period, the target with it
    if sys.argv[1] == "period":
        if len(sys.argv) != 5:
            sys.exit(USAGE)
        port, period = sys.argv[3], float(sys.argv[4])
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit(f"eco_design: {sys.argv[2]} has no single clock on port {port}")
        clocks[0]["period_ns"] = period
        clocks[0]["target_ns"] = period
        print(json.dumps(design, indent=2))
        return

    # Point the sources, the bench and the model into the copy
    # Data files stay at the root, where the bench opens them.
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    copy_dir = sys.argv[3].rstrip("/")
    design["files"] = [f"{copy_dir}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{copy_dir}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{copy_dir}/{design['model']}"
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
