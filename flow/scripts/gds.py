import os
import re
import sys

import klayout.db as db

DBU = 0.00025
PIN, LABEL = 251, 2
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
VIAS = {"V0": 18, "V1": 21} | {f"V{n}": 10 * n + 5 for n in range(2, 10)}


def paths(name):
    return os.environ.get(name, "").split()


def layer_map():
    entries = []
    for name, number in METALS.items():
        entries += [f"{name} : {number}/0", f"{name}.PIN : {number}/{PIN}", f"{name}.LABEL : {number}/{LABEL}"]
    entries += [f"{name} : {number}/0" for name, number in VIAS.items()]
    return db.LayerMap.from_string("\n".join(entries))


def def_options(level):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.dbu = DBU
    config.layer_map = layer_map()
    config.create_other_layers = False
    # The LEF files are given with full paths and none is looked up beside the DEF, because
    # a relative lookup from another folder drops every via with a warning only.
    config.lef_files = [os.path.abspath(path) for path in
                        paths("TECH_LEF") + paths("CELL_LEFS") + paths("MACRO_LEFS") + paths("BLOCK_LEFS")]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_datatype = PIN
    config.produce_lef_pins = True
    config.lef_pins_datatype = PIN
    config.produce_labels = True
    config.labels_datatype = LABEL
    config.produce_routing = True
    config.produce_special_routing = True
    # via cells carry the level's name, so that a slice's vias never merge with the top's
    config.via_cellname_prefix = f"{level}_VIA_"
    return options


def main():
    level = os.environ["LEVEL"]
    layout = db.Layout()
    layout.dbu = DBU
    layout.read(os.environ["DEF"], def_options(level))
    top = layout.cell(level)
    if top is None:
        sys.exit(f"the DEF holds no design {level}")

    # masters as abstracts, filled from the layout libraries below
    masters = [cell for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and not cell.name.startswith(f"{level}_VIA_")]
    for cell in masters:
        cell.clear()
        cell.clear_insts()

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for library in paths("CELL_GDS") + paths("BLOCK_GDS"):
        layout.read(library, options)

    # kit cells and blocks that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Pin shapes of the level's own ports are copied to the drawn layer, because the DRC
    # deck reads drawn metal only and would see a port cut short.
    for number in METALS.values():
        pins = layout.find_layer(number, PIN)
        if pins is not None:
            top.shapes(layout.layer(number, 0)).insert(top.shapes(pins))

    allowed_empty = re.compile("|".join(paths("GDS_ALLOW_EMPTY")) or "$^")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.bbox().empty() and not allowed_empty.fullmatch(cell.name))
    if empty:
        sys.exit(f"no layout for {len(empty)} masters: {' '.join(empty[:20])}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    layout.write(os.environ["GDS"], save)
    print(f"{os.environ['GDS']}: {sum(1 for _ in top.each_inst())} instances, "
          f"{len(list(layout.each_cell()))} cells, {os.path.getsize(os.environ['GDS']) / 1e6:.1f} MB")


if __name__ == "__main__":
    main()
