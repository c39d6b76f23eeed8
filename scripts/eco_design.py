#!/usr/bin/env python3
"""ECO design file"""

import json
import sys

# Point a design file's sources into the patched copy. Constraints and documents stay where they are,
# because the ECO changes neither.
PATCHED = ("rtl/", "tb/", "model/")


def moved(path, root):
    return f"{root}/{path}" if path.startswith(PATCHED) else path


def main():
    source, root, out = sys.argv[1:4]
    design = json.load(open(source))
    design["files"] = [moved(path, root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, root) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], root)
    missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(root)
               and path.startswith(PATCHED)]
    if missing:
        sys.exit(f"eco_design: not moved: {missing}")
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {out} reads {len(design['files'])} design and {len(design['bench']['files'])} bench files "
          f"from {root}")


if __name__ == "__main__":
    main()
