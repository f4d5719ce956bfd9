#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_design.py
# design.json of the patched copy: the same design, with the RTL, the
# bench and the reference model taken from the copy
# ----------------------------------------------------------------------
#
# Usage: eco1_design.py DESIGN_JSON COPY_DIR > COPY_DIR/design.json
# Every copied file must exist in the copy; the specification, the flow
# and the constraints stay those of the checkout.

import json
import os
import sys


def main():
    design_path, copy_dir = sys.argv[1], sys.argv[2]
    with open(design_path) as handle:
        design = json.load(handle)

    def copied(path):
        moved = os.path.join(copy_dir, path)
        if not os.path.isfile(moved):
            sys.exit(f"eco1_design.py: {moved} is missing from the copy")
        return moved

    design["files"] = [copied(path) for path in design["files"]]
    design["bench"]["files"] = [copied(path) for path in design["bench"]["files"]]
    design["model"] = copied(design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
