#!/usr/bin/env python3
"""Design description of a patched copy of the sources"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: eco_design.py COPIED_DESIGN_JSON COPY_FOLDER OUTPUT")
        return 1
    source, folder, output = sys.argv[1:]
    folder = folder.rstrip("/") + "/"

    # Point every source and bench file at the copy
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [folder + name for name in design["files"]]
    design["inc"] = [folder + name for name in design["inc"]]
    design["model"] = folder + design["model"]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [folder + name for name in bench.get(key, [])]

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("eco_design: wrote %s for the sources in %s" % (output, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main())
