"""Routed DEF to GDS, merged with the kit's cell and SRAM layouts: gds.py DEF GDS"""

import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def view(platform, kit, kind, name):
    """The platform's copy of a view where it has one, the kit's otherwise, as the layout scripts read them."""
    path = os.path.join(platform, kind, f"{name}.{kind}")
    if os.path.exists(path):
        return path
    return os.path.join(kit, "sg13g2_sram", kind, f"{name}.{kind}")


def main():
    def_path, gds_path = sys.argv[1:3]
    platform = os.environ["PLATFORM_DIR"]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    tech = db.Technology()
    tech.load(os.path.join(platform, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config

    # LEFs and the layer map by full path: the technology file looks for them
    # beside the DEF, and a DEF read without the technology LEF loses its vias
    config.read_lef_with_def = False
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                        os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    config.lef_files += [view(platform, kit, "lef", name) for name in SRAMS]
    # Cells come empty from the DEF and take their layout from the GDS files
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds: the DEF gives {len(top)} top cells")
    top = top[0]

    cells = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    cells += [view(platform, kit, "gds", name) for name in SRAMS]
    for path in cells:
        layout.read(path)
        print(f"merged {path}")

    # Every placed cell needs a layout
    empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()
                    if layout.cell(inst.cell_index).is_empty()})
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")

    # Vias are cells of their own in the streamed top
    kit_cells = set()
    for path in cells:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
    vias = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name not in kit_cells)
    if vias == 0:
        sys.exit("gds: the layout has no vias")

    # Only the top and what it places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(gds_path)
    print(f"gds: {gds_path}, top {top.name}, {top.child_instances()} instances, {vias} vias")


if __name__ == "__main__":
    main()
