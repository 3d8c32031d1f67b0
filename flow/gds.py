"""GDS of the final layout

Usage: python3 flow/gds.py DEF OUT.gds TOP
"""

import os
import sys

import klayout.db as db


def main():
    def_path, gds_path, top_name = sys.argv[1:4]
    platform = os.environ["PLATFORM_DIR"]
    macros = ["fakeram_256x64", "fakeram7_64x28", "fakeregfile_32x46"]
    flavours = ["R", "L", "SL"]

    # Read the DEF with the kit's layer map and every LEF named by its full path
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = (
        [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours]
        + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
    )
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    print(f"gds: read {def_path}, {top.child_instances()} instances in {top_name}")

    # Empty the cells that the kit's GDS provides, then read that GDS in their place
    # The memories have no GDS and keep their LEF outline, pins and obstructions.
    kept = set(macros) | {top_name}
    for cell in layout.each_cell():
        if cell.name not in kept and not cell.name.startswith("VIA"):
            cell.clear()
    for flavour in flavours:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

    # Stop on a standard cell that stayed empty
    missing = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and child.name not in kept:
            missing.append(child.name)
    if missing:
        raise SystemExit("gds: cells without layout: " + " ".join(sorted(missing)[:20]))

    # Write the top cell and all below it
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    result.write(gds_path)
    print(f"gds: wrote {gds_path}")


if __name__ == "__main__":
    main()
