# Assembled GDS check
import os
import sys

import pya

top_path = os.environ["ASSEMBLY_TOP_GDS"]
tile_path = os.environ["ASSEMBLY_TILE_GDS"]
tile_name = os.environ.get("ASSEMBLY_TILE", "cgra_row")
copies = int(os.environ.get("ASSEMBLY_COPIES", "8"))
failures = []


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


# Count the shapes of a cell and its children on every layer
def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


# Read both layouts
print(f"assembly check: {top_path} against {tile_path}", flush=True)
top_layout = pya.Layout()
top_layout.read(top_path)
tile_layout = pya.Layout()
tile_layout.read(tile_path)
tops = top_layout.top_cells()
tile_tops = tile_layout.top_cells()
verdict("top_cell", len(tops) == 1, f"top cells {', '.join(cell.name for cell in tops)}")
verdict("tile_top_cell", len(tile_tops) == 1 and tile_tops[0].name == tile_name,
        f"tile GDS top cells {', '.join(cell.name for cell in tile_tops)}")

# Check the tile copies in the assembly
placed = top_layout.cell(tile_name)
if placed is None or not tops:
    verdict("tile_cell", False, f"no cell {tile_name} in the assembly")
else:
    count = sum(1 for inst in tops[0].each_inst() if inst.cell.name == tile_name)
    verdict("tile_copies", count == copies, f"{count} instances of {tile_name}, expected {copies}")
    verdict("tile_cell", not placed.is_empty(), f"{tile_name} spans {placed.dbbox()} um")

    # Compare the tile's layout in the assembly with the tile's own GDS, layer by layer
    if len(tile_tops) == 1:
        own = shape_counts(tile_layout, tile_tops[0])
        merged = shape_counts(top_layout, placed)
        differ = sorted(key for key in set(own) | set(merged) if own.get(key) != merged.get(key))
        verdict("tile_layout", not differ and sum(own.values()) > 0 and placed.dbbox() == tile_tops[0].dbbox(),
                f"{sum(merged.values())} shapes on {len(merged)} layers in the assembly, {sum(own.values())} in the tile GDS"
                + (f"; layers differ: {differ[:5]}" if differ else ""))

print(f"assembly check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""), flush=True)
sys.exit(1 if failures else 0)
