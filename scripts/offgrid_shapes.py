#!/usr/bin/env python3
"""Off-grid shapes of a layout outside the kit's SRAMs.

The sign-off DRC of the top reads the lane's GDS with the kit's SRAM layouts inside it and marks the off-grid
Metal1 pin shapes that the kit's own SRAM layout holds, although the lane's run leaves the kit's SRAMs out as
black boxes. This check stands in for the grid rule on the project's own shapes: every vertex of every shape
on every layer, in every cell that is not part of a kit SRAM, must lie on the manufacturing grid. It also
counts the off-grid shapes inside the kit's SRAMs, to name what the sign-off markers are made of.

    offgrid_shapes.py --gds build/mrm_top/final.gds --top mrm_top
    offgrid_shapes.py --self-test
"""

import argparse
import os
import sys
import tempfile

KIT_PREFIX = "RM_IHPSG13_"
GRID_NM = 5


def fail(message):
    print(f"FAIL {message}")
    print("OFFGRID-SHAPES FAIL")
    sys.exit(1)


def load_klayout():
    try:
        import klayout.db as db
    except ImportError as error:
        fail(f"the klayout module is missing ({error}); run with $PYTHON_EXE")
    return db


def count_offgrid(layout, cell, select_kit):
    """Off-grid vertices, layer by layer, in the kit's SRAM cells (select_kit) or outside them."""
    db = load_klayout()
    grid = int(round(GRID_NM * 1e-3 / layout.dbu))
    if grid < 1 or abs(grid * layout.dbu - GRID_NM * 1e-3) > 1e-9:
        fail(f"the database unit {layout.dbu} um does not divide the {GRID_NM} nm grid")
    kit_cells = [c.cell_index() for c in layout.each_cell() if c.name.startswith(KIT_PREFIX)]
    counts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        iterator = db.RecursiveShapeIterator(layout, cell, layer_index)
        iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        if select_kit:
            iterator.unselect_all_cells()
            for index in kit_cells:
                iterator.select_cells([index])
        else:
            for index in kit_cells:
                iterator.unselect_cells([index])
        region = db.Region(iterator)
        region.merged_semantics = False
        marks = region.grid_check(grid, grid).count()
        if marks:
            counts[f"{info.layer}/{info.datatype}"] = marks
    return counts


def check(gds, top):
    db = load_klayout()
    if not os.path.isfile(gds):
        fail(f"{gds} is missing")
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        fail(f"{gds} has no cell {top}")
    own = count_offgrid(layout, cell, select_kit=False)
    kit = count_offgrid(layout, cell, select_kit=True)
    print(f"layout: {gds}, top cell {top}, grid {GRID_NM} nm")
    print("inside the kit's SRAMs (not judged): " +
          (", ".join(f"{marks} on {layer}" for layer, marks in sorted(kit.items())) or "none"))
    if own:
        fail("off-grid vertices outside the kit's SRAMs: " +
             ", ".join(f"{marks} on {layer}" for layer, marks in sorted(own.items())))
    print("outside the kit's SRAMs: no off-grid vertex on any layer")
    print("OFFGRID-SHAPES PASS")


def self_test():
    """A kit-named cell with an off-grid shape passes; the same shape in an own cell fails."""
    db = load_klayout()
    with tempfile.TemporaryDirectory() as folder:
        for bad in (False, True):
            layout = db.Layout()
            layout.dbu = 0.001
            top = layout.create_cell("top")
            kit = layout.create_cell(KIT_PREFIX + "test_bist")
            own = layout.create_cell("own")
            metal1_pin = layout.layer(8, 2)
            kit.shapes(metal1_pin).insert(db.Box(1, 0, 601, 600))
            own.shapes(metal1_pin).insert(db.Box(0, 0, 600, 600))
            if bad:
                own.shapes(layout.layer(126, 2)).insert(db.Box(3, 0, 2003, 2000))
            top.insert(db.CellInstArray(kit.cell_index(), db.Trans(1000, 1000)))
            top.insert(db.CellInstArray(own.cell_index(), db.Trans(5000, 5000)))
            path = os.path.join(folder, f"case_{int(bad)}.gds")
            layout.write(path)
            result = os.system(f"{sys.executable} {os.path.abspath(__file__)} --gds {path} --top top > {path}.log 2>&1")
            with open(f"{path}.log") as handle:
                text = handle.read()
            if bad and (result == 0 or "126/2" not in text):
                print(text)
                fail("self-test: an off-grid shape in an own cell passed")
            if not bad and (result != 0 or "on 8/2" not in text):
                print(text)
                fail("self-test: a layout with off-grid shapes only inside a kit SRAM did not pass")
    print("self-test: an own off-grid shape fails, one inside a kit SRAM is counted and passes")
    print("OFFGRID-SHAPES PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
    elif args.gds and args.top:
        check(args.gds, args.top)
    else:
        parser.error("give --gds and --top, or --self-test")


if __name__ == "__main__":
    main()
