"""Stream the routed DEF to GDS, with the kit's layouts of its cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cdr_chan")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                 os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(sram, "lef", name + ".lef") for name in srams]
    gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(sram, "gds", name + ".gds") for name in srams]

    # LAYOUT FROM DEF
    # The LEF files are named with full paths, since the technology file
    # would look for them beside the DEF.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = lef_files
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)

    # CELL LAYOUTS
    # Each cell that the DEF placed holds only its LEF abstract. Its shapes
    # are removed and the kit's GDS takes its place.
    library = db.Layout()
    for path in gds_files:
        library.read(path)
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name == args.top or cell.name.startswith("VIA") or "_VIA" in cell.name:
            continue
        source = library.cell(cell.name)
        if source is None:
            if cell.child_instances() == 0 and not cell.is_empty() and cell.parent_cells() > 0:
                missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        print("no GDS for: " + " ".join(sorted(missing)), file=sys.stderr)
        sys.exit(1)

    top = layout.cell(args.top)
    if top is None:
        print("no top cell " + args.top, file=sys.stderr)
        sys.exit(1)
    layout.cleanup()
    layout.write(args.out)
    print("wrote %s: %d cell layouts from the kit, %d cells in all" % (args.out, replaced, layout.cells()))


if __name__ == "__main__":
    main()
