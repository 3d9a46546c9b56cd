#!/usr/bin/env python3
"""RTL file list of one level, from its design description."""

import glob
import json
import os
import sys


def main():
    path = sys.argv[1]
    key = sys.argv[2] if len(sys.argv) > 2 else "files"

    # Read the description, or fall back to every file in rtl/ with the package first
    if os.path.exists(path):
        with open(path) as handle:
            design = json.load(handle)
        names = design.get(key) or []
    elif key == "files":
        names = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("_pkg.sv"), name))
    else:
        names = []
    print(" ".join(names))


if __name__ == "__main__":
    main()
