"""Stream the top's routed DEF to GDS, with the partition's own GDS and the kit's cells and SRAMs."""

import argparse
import os
import sys

import klayout.db as db


def is_via(name):
    return name.startswith("VIA") or "_VIA" in name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--block-gds", required=True, help="the partition's routed GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="cdr_top")
    parser.add_argument("--block", default="cdr_chan")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                 os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(sram, "lef", name + ".lef") for name in srams]
    lef_files.append(os.path.abspath(args.lef))
    gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(sram, "gds", name + ".gds") for name in srams]
    if not os.path.exists(args.block_gds):
        print("no GDS of the partition at " + args.block_gds, file=sys.stderr)
        sys.exit(1)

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
    top = layout.cell(args.top)
    if top is None:
        print("no top cell " + args.top, file=sys.stderr)
        sys.exit(1)
    if layout.cell(args.block) is None:
        print("the DEF places no " + args.block, file=sys.stderr)
        sys.exit(1)

    # ABSTRACTS OUT
    # Every placed cell holds only its LEF abstract, which is removed.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not is_via(cell.name):
            cell.clear()
            abstracts.add(cell.name)

    # PARTITION
    # Its GDS fills the partition's cell, and the kit cells that it holds take
    # their layouts from it. Cells of the same name are the kit's own, or vias
    # of the same technology and size, so they are merged.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    layout.read(args.block_gds, block_options)
    if layout.cell(args.block).is_empty():
        print("the partition's GDS has no cell " + args.block, file=sys.stderr)
        sys.exit(1)

    # CELL LAYOUTS
    # Cells that only the top uses take the kit's GDS. Cells that came with
    # the partition's GDS stay as they are, empty ones too.
    library = db.Layout()
    for path in gds_files:
        library.read(path)
    replaced = 0
    missing = []
    for cell in list(layout.each_cell()):
        if cell.name not in abstracts or cell.name == args.block:
            continue
        if not cell.is_empty() or cell.child_instances() > 0:
            continue
        source = library.cell(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.copy_tree(source)
        replaced += 1
    if missing:
        print("no GDS for: " + " ".join(sorted(missing)), file=sys.stderr)
        sys.exit(1)

    layout.cleanup()
    layout.write(args.out)
    print("wrote %s: %d cell layouts from the kit, %d cells in all" % (args.out, replaced, layout.cells()))


if __name__ == "__main__":
    main()
