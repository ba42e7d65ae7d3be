"""Gaps at short edges: the spacing rules of the ASAP7 design rule manual that depend on the lengths of the two
facing edges, measured on a final GDS.

The flow's KLayout deck, which sign-off runs, codes these rules so that they cannot report their own case: M1.S.2
to M1.S.5 (and the same on M2 and M3) drop every marker that touches an edge of the other length class, and
M8.S.2 and M9.S.2 every marker that touches an edge of 80 nm or more, though each rule concerns exactly such a
pair. Here each rule is measured between the facing parts of the two edges (projection), on the merged metal
(drawn and pin shapes), over the whole die:

    M1-M3  S.2  25 nm  one edge <= 36 nm, the other > 36 nm (tip to side)
           S.3  27 nm  both edges of 24 to 36 nm (tip to tip)
           S.4  31 nm  both edges < 24 nm
           S.5  31 nm  one edge of 24 to 36 nm, the other < 24 nm
    M8-M9  S.2  43 nm  one edge < 80 nm, the other >= 80 nm
           S.3  46 nm  both edges < 80 nm

A gap that the kit's standard cells show on their own, measured on their metal alone (inside a cell, or between
two cells where they abut), is the kit's layout: it is counted apart and not judged. Every other gap under its
limit fails the check.

Usage: python3 scripts/short_edge_gaps.py GDS [--markers FILE]     exit 0 pass, 1 a gap under its limit,
       python3 scripts/short_edge_gaps.py --selftest DIR            2 the GDS cannot be read
"""

import argparse
import os
import subprocess
import sys

import klayout.db as db

KIT_CELLS = "*_ASAP7_75t_*"
VIA_CELLS = "VIA_*"  # the vias that the router and the grid generator place, as the GDS names them
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}
DATATYPES = (0, 251)  # drawn and pin shapes


def nm(value, dbu):
    return int(round(value / 1000.0 / dbu))


def rules_for(layer):
    """(rule, limit in nm, edge class, other edge class or None for the same class)."""
    if layer in ("M8", "M9"):
        return [("S.2", 43, "short", "long"), ("S.3", 46, "short", None)]
    return [("S.2", 25, "tip", "long"), ("S.3", 27, "mid", None), ("S.4", 31, "short", None),
            ("S.5", 31, "mid", "short")]


def edge_classes(layer, edges, dbu):
    if layer in ("M8", "M9"):
        return {"short": edges.with_length(0, nm(80, dbu), False), "long": edges.with_length(nm(80, dbu), None, False)}
    short = edges.with_length(0, nm(24, dbu), False)
    mid = edges.with_length(nm(24, dbu), nm(36, dbu) + 1, False)
    return {"short": short, "mid": mid, "tip": short + mid, "long": edges.with_length(nm(36, dbu) + 1, None, False)}


def region_of(layout, top, layer_name, cells=None):
    """The metal of a layer as placed, or only that of the cells whose names match the pattern cells. Each datatype
    goes into a region built from its shapes, then joined: shapes inserted into an empty region are taken as merged
    already, so that merged() would leave overlapping shapes apart."""
    region = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(LAYERS[layer_name], datatype)
        if index is None:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index)
        if cells:
            shapes.unselect_all_cells()
            shapes.select_cells(cells)
        region = region + db.Region(shapes)
    return region


def gaps(classes, rule_args):
    first, second, limit = rule_args
    if second is None:
        return classes[first].space_check(limit, False, db.Metrics.Projection)
    return classes[first].separation_check(classes[second], limit, False, db.Metrics.Projection)


def measure(gds, markers_path):
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # an unreadable GDS cannot be judged
        print(f"ERROR cannot read {gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"ERROR {gds} has {len(tops)} top cells")
        return 2
    top = tops[0]
    dbu = layout.dbu
    print(f"short-edge gaps of {top.name} in {gds} (database unit {dbu * 1000:g} nm)")
    failed = False
    seen_metal = False
    lines = []
    for layer in LAYERS:
        metal = region_of(layout, top, layer).merged()
        if metal.is_empty():
            print(f"CHECK  {layer + '.metal':48s} {'none':12s} {'':12s} INFO")
            continue
        seen_metal = True
        kit = region_of(layout, top, layer, KIT_CELLS).merged()
        via_pads = region_of(layout, top, layer, VIA_CELLS)
        classes = edge_classes(layer, metal.edges(), dbu)
        kit_classes = edge_classes(layer, kit.edges(), dbu)
        for rule, limit, first, second in rules_for(layer):
            pairs = gaps(classes, rule_args := (first, second, nm(limit, dbu)))
            # A gap is the kit's where the kit's cells show the same gap on their own metal
            kit_gaps = gaps(kit_classes, rule_args).polygons(2)
            judged = pairs.not_inside(kit_gaps)
            kit_count = pairs.count() - judged.count()
            name = f"{layer}.{rule}"
            smallest = min((pair.distance() * dbu * 1000 for pair in judged.each()), default=None)
            value = f"{judged.count()}" + (f" ({smallest:.1f} nm)" if smallest is not None else "")
            print(f"CHECK  {name + '_gaps_under_' + str(limit) + 'nm':48s} {value:12s} {'0':12s} "
                  f"{'PASS' if judged.is_empty() else 'FAIL'}")
            if kit_count:
                print(f"INFO   {name}: {kit_count} gaps inside or between the kit's cells, not judged")
            if not judged.is_empty():
                print(f"INFO   {name}: {judged.polygons(2).interacting(via_pads).count()} of the {judged.count()} "
                      f"gaps touch a via's pad")
            failed |= not judged.is_empty()
            for pair in judged.each():
                box = pair.bbox()
                lines.append(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} "
                             f"{box.top * dbu:.3f} {pair.distance() * dbu * 1000:.1f}\n")
    if not seen_metal:
        print(f"ERROR {gds} holds none of the layers {', '.join(LAYERS)}")
        return 2
    if markers_path:
        with open(markers_path, "w") as markers:
            markers.write("".join(lines))
        print(f"markers (rule, box in um, gap in nm): {markers_path}")
    print(f"short-edge gaps: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def selftest(folder):
    """A GDS with one gap under each limit outside any kit cell, the same gaps inside a cell named like the kit's,
    and legal gaps; the check must find exactly the first kind."""
    os.makedirs(folder, exist_ok=True)

    def build(bad):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("selftest_top")
        kit = layout.create_cell("INVx1_ASAP7_75t_R")
        um = lambda value: int(round(value / layout.dbu))
        def box(cell, layer, x0, y0, x1, y1):
            cell.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
        # Tip to side on M2: an 18 nm wire end 20 nm (bad) or 25 nm (legal) from a 90 nm tall shape
        gap = 0.020 if bad else 0.025
        box(top, "M2", 0, 0, 0.2, 0.018)
        box(top, "M2", 0.2 + gap, -0.036, 0.4, 0.054)
        # Tip to tip on M3: two 18 nm ends 28 nm (bad) or 31 nm (legal) apart
        gap = 0.028 if bad else 0.031
        box(top, "M3", 1.0, 0, 1.018, 0.2)
        box(top, "M3", 1.0, 0.2 + gap, 1.018, 0.4)
        # M8: a 60 nm end 42 nm (bad) or 43 nm (legal) from a long side
        gap = 0.042 if bad else 0.043
        box(top, "M8", 2.0, 0, 2.3, 0.06)
        box(top, "M8", 2.3 + gap, -0.5, 2.8, 0.5)
        # One M2 wire drawn as three overlapping pieces, which must be measured merged (no gap)
        box(top, "M2", 3.0, 0, 3.028, 0.018)
        box(top, "M2", 3.02, 0, 3.06, 0.018)
        box(top, "M2", 3.036, 0, 3.1, 0.018)
        # A wire drawn over a kit cell's rail, beside the cell's own tip-to-side gap to that rail
        box(kit, "M1", 0, 0.1, 0.4, 0.118)
        box(kit, "M1", 0.1, 0.136, 0.118, 0.3)
        box(top, "M1", 4.8, 0.1, 5.6, 0.118)
        # A wire of the top's own whose end stands 20 nm (bad) or 25 nm (legal) from a kit cell's rail
        gap = 0.020 if bad else 0.025
        box(top, "M1", 5.3, 0.118 + gap, 5.318, 0.4)
        # The same M2 tip-to-side gap inside a kit cell, which is not judged either way
        box(kit, "M1", 0, 0, 0.2, 0.018)
        box(kit, "M1", 0.22, -0.036, 0.4, 0.054)
        top.insert(db.CellInstArray(kit.cell_index(), db.Trans(um(5.0), 0)))
        path = os.path.join(folder, "bad.gds" if bad else "good.gds")
        layout.write(path)
        return path

    failed = False
    for bad, expected, rules in ((True, 1, ("M1.S.2", "M2.S.2", "M3.S.4", "M8.S.2")), (False, 0, ())):
        path = build(bad)
        run = subprocess.run([sys.executable, __file__, path], capture_output=True, text=True)
        output = run.stdout
        caught = all(f"CHECK  {rule}_gaps_under_" in output and
                     [line for line in output.splitlines() if line.startswith(f"CHECK  {rule}_")][0].endswith("FAIL")
                     for rule in rules)
        extra = [line for line in output.splitlines() if line.endswith("FAIL") and line.startswith("CHECK")
                 and not any(line.startswith(f"CHECK  {rule}_") for rule in rules)]
        kit_seen = "M1.S.2: 2 gaps inside or between the kit's cells" in output
        ok = run.returncode == expected and caught and not extra and kit_seen
        print(f"selftest {os.path.basename(path)}: exit {run.returncode} (expected {expected}), "
              f"{'as it should' if ok else 'NOT AS IT SHOULD'}")
        if not ok:
            print(output)
        failed |= not ok
    missing = subprocess.run([sys.executable, __file__, os.path.join(folder, "missing.gds")], capture_output=True,
                             text=True)
    print(f"selftest missing.gds: exit {missing.returncode} (expected 2), "
          f"{'as it should' if missing.returncode == 2 else 'NOT AS IT SHOULD'}")
    failed |= missing.returncode != 2
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--markers")
    parser.add_argument("--selftest")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.gds:
        parser.error("a GDS or --selftest DIR")
    return measure(args.gds, args.markers)


if __name__ == "__main__":
    sys.exit(main())
