#!/usr/bin/env python3
"""Design description of a patched copy of the sources."""
import json
import sys

USAGE = "usage: eco_design.py move PATCHED_DESIGN_JSON COPY_DIR | eco_design.py files DESIGN_JSON"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("move", "files"):
        sys.exit(USAGE)
    design = json.load(open(sys.argv[2]))

    # List the RTL files
    if sys.argv[1] == "files":
        print(" ".join(design["files"]))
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
