# Assembled GDS check
import collections
import os
import re
import sys

import pya

top_path = os.environ["ASSEMBLY_TOP_GDS"]
tile_path = os.environ["ASSEMBLY_TILE_GDS"]
tile_name = os.environ.get("ASSEMBLY_TILE", "cgra_row")
copies = int(os.environ.get("ASSEMBLY_COPIES", "8"))
top_def_path = os.environ.get("ASSEMBLY_TOP_DEF", "")
failures = []

# GDS transformation of each DEF orientation that the tile may take
ORIENTATIONS = {"N": "r0", "FN": "m90", "FS": "m0", "S": "r180"}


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

    # Compare the tile's cells one by one, each by its own shapes on every layer and its instances
    # The merge renames the tile's via cells that share a name with the top's, so names are compared without the suffix.
    if len(tile_tops) == 1:
        def plain(name):
            return re.sub(r"\$\d+$", "", name)

        def contents(layout, cell):
            shapes = collections.Counter()
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                for shape in cell.shapes(index).each():
                    geometry = shape.path if shape.is_path() else shape.box if shape.is_box() else \
                        shape.text if shape.is_text() else shape.polygon
                    shapes[(info.layer, info.datatype, str(geometry))] += 1
            instances = collections.Counter((plain(inst.cell.name), str(inst.cplx_trans), inst.na, inst.nb, str(inst.a), str(inst.b))
                                            for inst in cell.each_inst())
            return shapes, instances

        def hierarchy(layout, cell):
            cells = {plain(cell.name): cell}
            for index in cell.called_cells():
                child = layout.cell(index)
                cells[plain(child.name)] = child
            return cells

        merged_cells, own_cells = hierarchy(top_layout, placed), hierarchy(tile_layout, tile_tops[0])
        differing = sorted(set(merged_cells) ^ set(own_cells))
        shape_total = 0
        for name in sorted(set(merged_cells) & set(own_cells)):
            merged, own = contents(top_layout, merged_cells[name]), contents(tile_layout, own_cells[name])
            shape_total += sum(own[0].values())
            if merged != own:
                differing.append(name)
        verdict("tile_exact", not differing,
                f"{len(own_cells)} cells with {shape_total} shapes of their own compared, {len(differing)} differ"
                + (f", first {differing[0]}" if differing else ""))

    # Hold each copy's transformation to its placement in the top's DEF
    if top_def_path:
        components = {}
        with open(top_def_path) as source:
            for line in source:
                found = re.match(rf"\s*-\s+(\S+)\s+{tile_name}\s+.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if found:
                    components[found.group(1).replace("\\", "")] = (int(found.group(2)) / 1000, int(found.group(3)) / 1000, found.group(4))
        outline = tile_layout.find_layer(235, 0)
        die = tile_tops[0].dbbox_per_layer(outline) if outline is not None and len(tile_tops) == 1 else pya.DBox()
        wrong = []
        for inst in tops[0].each_inst():
            if inst.cell.name != tile_name:
                continue
            name = str(inst.property(1) or "").replace("\\", "")
            if name not in components:
                wrong.append(f"{name or 'unnamed'} not in the DEF")
                continue
            x, y, orient = components[name]
            box = inst.dcplx_trans * die
            if inst.dcplx_trans.to_s().split()[0] != ORIENTATIONS.get(orient) or abs(box.left - x) > 0.001 or abs(box.bottom - y) > 0.001:
                wrong.append(f"{name} {inst.dcplx_trans} against {orient} at ({x}, {y})")
        verdict("tile_placements", not wrong and len(components) == copies and not die.empty(),
                f"{len(components) - len(wrong)} of {len(components)} copies placed as {top_def_path} gives"
                + (f"; {'; '.join(wrong[:3])}" if wrong else ""))

print(f"assembly check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""), flush=True)
sys.exit(1 if failures else 0)
