"""Design description of the patched sources"""

import json
import os
import sys


def main():
    design_file, copy_dir = sys.argv[1:3]
    with open(design_file) as source:
        design = json.load(source)
    moved = []

    # Point every path that the copy holds into the copy, relative to the project root
    def relocate(value):
        if isinstance(value, dict):
            return {key: relocate(item) for key, item in value.items()}
        if isinstance(value, list):
            return [relocate(item) for item in value]
        if isinstance(value, str) and value.strip("/") and os.path.exists(os.path.join(copy_dir, value)):
            moved.append(value)
            return os.path.join(copy_dir, value)
        return value

    relocated = relocate(design)
    if not moved:
        sys.exit(f"eco design: no path of {design_file} found in {copy_dir}")
    json.dump(relocated, sys.stdout, indent=2)
    print()
    print(f"eco design: {len(moved)} paths of {design_file} moved into {copy_dir}", file=sys.stderr)


if __name__ == "__main__":
    main()
