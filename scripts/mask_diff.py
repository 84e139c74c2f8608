"""Masks that a metal change alters, from two GDS files"""

import argparse
import collections
import sys

import klayout.db as db

# sky130 drawing layers that a metal-only change may alter, and the names of the others in reports
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1", (67, 20): "li1",
    (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2",
    (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4", (72, 20): "met5",
}


def say(text):
    print(f"mask_diff: {text}", flush=True)


def layer_name(info):
    return LAYER_NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def instances(layout, top):
    """The top cell's instances, each as its cell's name and its placement."""
    found = collections.Counter()
    for instance in top.each_inst():
        found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans))] += 1
    return found


def cell_layers(layout, name):
    cell = layout.cell(name)
    return {layer_name(layout.get_info(index)) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="GDS of the base layout")
    parser.add_argument("changed", help="GDS of the metal change")
    parser.add_argument("--top", default="dolomite_acq")
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may differ, by name")
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.start, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(arguments.top):
            say(f"FAIL {path} has no cell {arguments.top}")
            return 1
        layouts.append(layout)
        say(f"{path}: {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")
    start, changed = layouts
    start_top, changed_top = start.cell(arguments.top), changed.cell(arguments.top)
    faults = 0

    # compare the top cell's own shapes on every layer of either file
    infos = {(info.layer, info.datatype): info for layout in layouts
             for info in (layout.get_info(index) for index in layout.layer_indexes())}
    differing = {}
    for key, info in sorted(infos.items()):
        regions = []
        for layout, top in ((start, start_top), (changed, changed_top)):
            index = layout.find_layer(info)
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            differing[layer_name(info)] = (difference.count(), difference.area() / 1e6)

    # compare the top cell's instances: cells must stand where they stood, and a via cell counts for its layers
    before, after = instances(start, start_top), instances(changed, changed_top)
    moved = (before - after) + (after - before)
    via_changes = collections.Counter()
    for (name, _), count in moved.items():
        layout = changed if changed.has_cell(name) else start
        layers = cell_layers(layout, name)
        if layers <= set(LAYER_NAMES.values()) and any(name.upper().find(tag) >= 0 for tag in ("VIA", "_PR", "M1M2", "L1M1")):
            for layer in layers:
                via_changes[layer] += count
        else:
            say(f"FAIL cell instance {name} {'added' if (name, _) in after - before else 'removed'} or moved")
            faults += 1
    for layer, count in via_changes.items():
        shapes, area = differing.get(layer, (0, 0.0))
        differing[layer] = (shapes + count, area)

    # A via's landing pad on a layer that may not differ can still lie within that layer's mask. Compare the
    # whole mask there, merged over every cell.
    allowed = set(arguments.allow)
    for layer in sorted(set(differing) - allowed):
        key = next((key for key, name in LAYER_NAMES.items() if name == layer), None)
        if key is None or layer not in via_changes:
            continue
        masks = []
        for layout, top in ((start, start_top), (changed, changed_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            masks.append(db.Region(top.begin_shapes_rec(index)).merged())
        extra = masks[0] ^ masks[1]
        if extra.is_empty():
            say(f"{layer}: {differing[layer][0]} via pads differ, all within the unchanged merged {layer} mask")
            del differing[layer]
        else:
            say(f"{layer}: the merged mask differs in {extra.count()} shapes, {extra.area() / 1e6:.3f} um2")

    for layer, (shapes, area) in sorted(differing.items()):
        verdict = "may differ" if layer in allowed else "FAIL"
        say(f"{verdict} {layer}: {shapes} shapes or via instances differ ({area:.1f} um2 of own shapes)")
        if layer not in allowed:
            faults += 1
    kept = sorted(set(layer_name(info) for info in infos.values()) - set(differing))
    say(f"unchanged: {' '.join(kept)}")
    if faults:
        say(f"FAIL, {faults} layers or cells differ beyond {' '.join(sorted(allowed))}")
        return 1
    say(f"PASS, only {' '.join(sorted(set(differing)))} differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
