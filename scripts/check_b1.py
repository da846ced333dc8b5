#!/usr/bin/env python3
"""Compares B1's final layout with B0's and holds the metal-only change to its limits."""

import argparse
import os
import re
import sys

import check_b0
import check_floorplan

# Limit of the metal-only change
SETUP_LOSS_PS = 10.0

SPARE = check_b0.SPARE
SCAN_PINS = ("SE", "SI")
OPEN = "-"

# Metal and via layers by their names in the platform's layer map; every other layer is a base layer.
# M1 and V0 count as metal: both lie above the cells' middle-of-line layers (LIG, LISD), and the
# router draws on M1.
BACK_END = re.compile(r"^(M[1-9]|V[0-9])$")


def read_table(path, columns):
    """Rows of a tab-separated file whose header line begins with the given columns."""
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != columns:
            raise ValueError("%s: header is %s, not %s" % (path, " ".join(header), " ".join(columns)))
        for number, line in enumerate(handle, 2):
            if not line.strip():
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if len(fields) != len(header) or not all(fields[:len(columns)]):
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.strip()))
            rows.append(dict(zip(header, fields)))
    return rows


def pin_nets(nets):
    """Net of every connected (instance, pin) and of every port."""
    connected = {}
    ports = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            key = (instance, pin)
            if instance == "PIN":
                ports[pin] = net
            elif key in connected:
                raise ValueError("%s/%s is on %s and %s" % (instance, pin, connected[key], net))
            else:
                connected[key] = net
    return connected, ports


def signal_pins(master):
    return {pin: shape["direction"] for pin, shape in master["pins"].items()
            if shape["direction"] in ("INPUT", "OUTPUT")}


def spare_pin_state(name, master):
    """Net of each signal pin while a spare is unused: inputs on the tie net, outputs open."""
    match = SPARE.match(name)
    tie = "spare_c%s_tie" % match.group(1)
    state = {}
    for pin, direction in signal_pins(master).items():
        if direction == "INPUT" or match.group(2) == "tie":
            state[pin] = tie
        else:
            state[pin] = None
    return state


def check_spares(b0_components, b1_components, masters, b1_pins, listed):
    """Faults of the spares that B1 takes into use and of those it leaves, and the taken ones by cluster."""
    faults = []
    taken = {}
    spares = sorted(name for name in b0_components if SPARE.match(name))
    for name in sorted(b1_components):
        if name.startswith("spare_") and name not in b0_components:
            faults.append("%s is in B1 but not in B0" % name)

    # Spares listed by the ECO
    rows = {}
    for row in listed:
        name = check_floorplan.unescape(row["instance"])
        if name in rows:
            faults.append("%s is listed twice" % name)
            continue
        rows[name] = row
        match = SPARE.match(name)
        if not match or name not in b0_components:
            faults.append("%s is listed but is not one of B0's spares" % name)
            continue
        if name not in b1_components:
            faults.append("%s is listed but is not in B1" % name)
            continue
        cluster, kind = match.group(1), match.group(2)
        if row["cluster"] not in ("c" + cluster, cluster):
            faults.append("%s is listed in cluster %s" % (name, row["cluster"]))
        if row["kind"] != kind:
            faults.append("%s is listed as kind %s" % (name, row["kind"]))
        if row["cell"] != b0_components[name]["master"]:
            faults.append("%s is listed as %s, B0 has %s" % (name, row["cell"], b0_components[name]["master"]))
        master = masters[b0_components[name]["master"]]
        pins = signal_pins(master)
        state = spare_pin_state(name, master)
        actual = {pin: b1_pins.get((name, pin)) for pin in pins}

        # Pins as the ECO lists them
        given = {}
        for item in row["pins"].split():
            pin, _, net = item.partition("=")
            if not net or pin not in pins:
                faults.append("%s: unread pin %s for %s" % (name, item, row["cell"]))
            elif pin in given:
                faults.append("%s: pin %s listed twice" % (name, pin))
            else:
                given[pin] = None if net == OPEN else check_floorplan.unescape(net)
        for pin, net in sorted(given.items()):
            if actual[pin] != net:
                faults.append("%s/%s is listed on %s, B1 has it on %s" % (name, pin, net or "no net", actual[pin] or "no net"))

        # A taken flop keeps SE and SI on the tie net, because it stays out of the scan chains.
        for pin, net in sorted(actual.items()):
            if net != state[pin] and pin not in given:
                faults.append("%s/%s moved to %s but is not listed" % (name, pin, net or "no net"))
            if pins[pin] == "INPUT" and net == state[pin] and not (kind.startswith("flop") and pin in SCAN_PINS):
                faults.append("%s/%s is still on %s" % (name, pin, net))
        if actual == state:
            faults.append("%s is listed but unchanged" % name)
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if kind != "tie" and outputs and all(actual[pin] is None for pin in outputs):
            faults.append("%s is listed but drives no net" % name)
        taken.setdefault(int(cluster), []).append((name, row, actual))

    # Spares that the ECO leaves
    for name in spares:
        if name in rows:
            continue
        if name not in b1_components:
            faults.append("%s is missing in B1" % name)
            continue
        master = masters[b0_components[name]["master"]]
        for pin, net in sorted(spare_pin_state(name, master).items()):
            actual = b1_pins.get((name, pin))
            if actual != net:
                faults.append("%s/%s is on %s, not %s, and the spare is not listed"
                              % (name, pin, actual or "no net", net or "open"))
    return len(spares), taken, faults


def moved_pins(b0_pins, b1_pins):
    """Pins of B0's cells, spares aside, that are on another net in B1."""
    moved = []
    for key in sorted(set(b0_pins) | set(b1_pins)):
        if SPARE.match(key[0]):
            continue
        old, new = b0_pins.get(key), b1_pins.get(key)
        if old != new:
            moved.append((key[0], key[1], old or OPEN, new or OPEN))
    return moved


def changed_nets(b0_nets, b1_nets):
    changes = []
    for net in sorted(set(b0_nets) | set(b1_nets)):
        old = set(b0_nets.get(net, ()))
        new = set(b1_nets.get(net, ()))
        if net not in b1_nets:
            changes.append("%s removed, had %d pins" % (net, len(old)))
        elif net not in b0_nets:
            changes.append("%s added: %s" % (net, " ".join("%s/%s" % pin for pin in sorted(new))))
        elif old != new:
            gained = " ".join("+%s/%s" % pin for pin in sorted(new - old))
            lost = " ".join("-%s/%s" % pin for pin in sorted(old - new))
            changes.append("%s: %s" % (net, " ".join(part for part in (gained, lost) if part)))
    return changes


def read_layer_names(path):
    """Metal and via layer numbers of the platform's LEF/DEF layer map, by number."""
    names = {}
    with open(path) as handle:
        text = handle.read()
    for name, layer in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/\d+'", text):
        if BACK_END.match(name):
            names[int(layer)] = name
    if sorted(names.values()) != sorted(["M%d" % index for index in range(1, 10)] + ["V%d" % index for index in range(0, 10)]):
        raise ValueError("%s: metal and via layers are %s" % (path, " ".join(sorted(names.values()))))
    return names


def compare_gds(b0_path, b1_path):
    """Shapes that differ on each layer of the flattened top, as (polygons, area in um2) by (layer, datatype)."""
    import klayout.db as db

    layouts = []
    for path in (b0_path, b1_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    if layouts[0].dbu != layouts[1].dbu:
        raise ValueError("database units differ: %g and %g" % (layouts[0].dbu, layouts[1].dbu))
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        raise ValueError("top cells differ: %s and %s" % (tops[0].name, tops[1].name))
    indexes = [{(layout.get_info(index).layer, layout.get_info(index).datatype): index
                for index in layout.layer_indexes()} for layout in layouts]
    keys = sorted(set(indexes[0]) | set(indexes[1]))

    # Where the flattened tops can differ, by layer: cells drawn differently, instances that only one top
    # has, and the top's own shapes. Everywhere else both tops are the same by construction.
    suspect = {key: [] for key in keys}

    # Cells other than the top, flattened, by name
    changed_cells = {}
    for cell in layouts[0].each_cell():
        other = layouts[1].cell(cell.name)
        if cell.cell_index() == tops[0].cell_index() or other is None:
            continue
        for key in keys:
            regions = []
            for layout_cell, index in ((cell, indexes[0].get(key)), (other, indexes[1].get(key))):
                if index is None:
                    regions.append(db.Region())
                else:
                    regions.append(db.Region(layout_cell.begin_shapes_rec(index)))
            if not (regions[0] ^ regions[1]).is_empty():
                changed_cells.setdefault(cell.name, set()).add(key)

    # Instances of the tops, matched by cell name and placement
    placed = []
    for side, top in enumerate(tops):
        counts = {}
        for instance in top.each_inst():
            name = instance.cell.name
            array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else None
            signature = (name, str(instance.cplx_trans), str(array))
            counts.setdefault(signature, []).append(instance)
            if name in changed_cells:
                for key in changed_cells[name]:
                    suspect[key].append(instance.bbox(indexes[side][key]) if key in indexes[side] else instance.bbox())
        placed.append(counts)
    unmatched = 0
    for side in (0, 1):
        index_of = indexes[side]
        for signature, instances in placed[side].items():
            extra = len(instances) - len(placed[1 - side].get(signature, ()))
            if extra <= 0:
                continue
            unmatched += extra
            for instance in instances[:extra]:
                for key in keys:
                    if key in index_of and not instance.cell.bbox(index_of[key]).empty():
                        suspect[key].append(instance.bbox(index_of[key]))

    # Shapes of the tops themselves
    for key in keys:
        regions = [db.Region(top.shapes(index[key])) if key in index else db.Region() for top, index in zip(tops, indexes)]
        for polygon in (regions[0] ^ regions[1]).each():
            suspect[key].append(polygon.bbox())

    # Flattened XOR inside the suspect boxes, which need not all be real differences
    differences = {}
    for key, boxes in suspect.items():
        if not boxes:
            continue
        area = db.Region()
        for box in boxes:
            area.insert(box.enlarged(1, 1))
        area.merge()
        flat = []
        for top, index in zip(tops, indexes):
            if key not in index:
                flat.append(db.Region())
                continue
            shapes = top.begin_shapes_rec(index[key])
            shapes.region = area
            flat.append(db.Region(shapes) & area)
        xor = (flat[0] ^ flat[1]).merged()
        if not xor.is_empty():
            differences[key] = (xor.count(), xor.area() * layouts[0].dbu * layouts[0].dbu)
    return differences, sorted(changed_cells), unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--b0", required=True, help="B0's final DEF")
    parser.add_argument("--b1", required=True, help="B1's final DEF")
    parser.add_argument("--b0-gds", required=True, help="B0's final GDS")
    parser.add_argument("--b1-gds", required=True, help="B1's final GDS")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--b0-signoff", required=True, help="report.json of B0's sign-off run")
    parser.add_argument("--b1-signoff", required=True, help="report.json of B1's sign-off run")
    parser.add_argument("--spares", required=True, help="spares that the ECO took (b1_spares.tsv)")
    parser.add_argument("--pins-moved", required=True, help="existing pins that the ECO moved (b1_pins_moved.tsv)")
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in "R L SL".split()]
    lefs.append(os.path.join(args.platform, "lef", check_floorplan.MACRO + ".lef"))
    try:
        masters = check_floorplan.read_lef(lefs)
        b0_components = check_b0.read_components(args.b0)
        b1_components = check_b0.read_components(args.b1)
        _, _, b0_nets = check_b0.read_rows_and_nets(args.b0)
        _, _, b1_nets = check_b0.read_rows_and_nets(args.b1)
        b0_pins, b0_ports = pin_nets(b0_nets)
        b1_pins, b1_ports = pin_nets(b1_nets)
        for name, component in b0_components.items():
            if component["master"] not in masters:
                raise ValueError("%s: no LEF for %s" % (name, component["master"]))
    except (OSError, ValueError, KeyError, IndexError) as error:
        sys.exit("check_b1: could not read the layouts: %s" % error)

    misses = []

    def judge(name, value, limit, meaning, examples=()):
        passed = value <= limit
        print("%s %s: %g, at most %g (%s)" % ("pass" if passed else "MISS", name, value, limit, meaning))
        if not passed:
            misses.append(name)
            for example in examples:
                print("    %s" % example)

    # Worst setup slack against B0's, from the sign-off runs
    try:
        b0_signoff = check_b0.read_signoff(args.b0_signoff, "B0")
        b1_signoff = check_b0.read_signoff(args.b1_signoff, "B1")
        for role, figures in (("B0", b0_signoff), ("B1", b1_signoff)):
            if "setup_slack_func_SS_ns" not in figures:
                raise ValueError("%s's report has no setup_slack_func_SS_ns" % role)
        b0_setup = 1000.0 * float(b0_signoff["setup_slack_func_SS_ns"])
        b1_setup = 1000.0 * float(b1_signoff["setup_slack_func_SS_ns"])
    except (OSError, ValueError, AttributeError, TypeError) as error:
        print("MISS setup_vs_b0_ps: could not read sign-off's figures: %s" % error)
        misses.append("setup_vs_b0_ps")
    else:
        print("FIGURE b0_setup_slack_func_ss_ps %.1f" % b0_setup)
        print("FIGURE b1_setup_slack_func_ss_ps %.1f" % b1_setup)
        judge("setup_vs_b0_ps", round(b0_setup - b1_setup, 1), SETUP_LOSS_PS,
              "B1's worst setup slack in func mode at SS below B0's, %.1f ps against %.1f ps" % (b1_setup, b0_setup))

    # Cells as B0 placed them, fill included
    kinds = check_b0.touched_cells(b0_components, b1_components)
    touched = ["%s %s" % (kind, name) for kind, names in kinds.items() for name in names]
    judge("cells_changed", len(touched), 0, "components added, removed, resized or moved against B0", touched)

    # Spares taken into use
    try:
        listed = read_table(args.spares, ["instance", "cluster", "kind", "cell", "function", "pins"])
    except (OSError, ValueError) as error:
        print("MISS spares: could not read the ECO's list of spares: %s" % error)
        misses.append("spares")
    else:
        spares, taken, faults = check_spares(b0_components, b1_components, masters, b1_pins, listed)
        for cluster, cells in sorted(taken.items()):
            print("spares c%02d: %d taken" % (cluster, len(cells)))
            for name, row, actual in cells:
                print("    %s %s (%s): %s" % (name, row["cell"], row["function"],
                                              " ".join("%s=%s" % (pin, net or OPEN) for pin, net in sorted(actual.items()))))
        print("FIGURE spares_taken %d" % sum(len(cells) for cells in taken.values()))
        print("FIGURE spare_clusters_used %d" % len(taken))
        print("FIGURE spares_left %d" % (spares - sum(len(cells) for cells in taken.values())))
        judge("spare_faults", len(faults), 0,
              "listed spares not B0's, still tied or listed wrongly, unlisted spares changed", faults)

    # Existing pins on other nets
    moved = moved_pins(b0_pins, b1_pins)
    for instance, pin, old, new in moved:
        print("moved %s/%s: %s -> %s" % (instance, pin, old, new))
    print("FIGURE pins_moved %d" % len(moved))
    try:
        rows = read_table(args.pins_moved, ["instance", "pin", "old_net", "new_net"])
    except (OSError, ValueError) as error:
        print("MISS pins_moved: could not read the ECO's list of moved pins: %s" % error)
        misses.append("pins_moved")
    else:
        reported = [tuple(check_floorplan.unescape(row[column]) for column in ("instance", "pin", "old_net", "new_net"))
                    for row in rows]
        faults = ["not listed: %s/%s %s -> %s" % pin for pin in sorted(set(moved) - set(reported))]
        faults += ["listed, not in the layouts: %s/%s %s -> %s" % pin for pin in sorted(set(reported) - set(moved))]
        faults += ["listed twice: %s/%s" % pin[:2] for pin in sorted(set(pin for pin in reported if reported.count(pin) > 1))]
        judge("pins_moved_unlisted", len(faults), 0, "moved pins of existing cells against the ECO's list", faults)
    ports = ["%s: %s -> %s" % (port, b0_ports.get(port, OPEN), b1_ports.get(port, OPEN))
             for port in sorted(set(b0_ports) | set(b1_ports)) if b0_ports.get(port) != b1_ports.get(port)]
    judge("ports_moved", len(ports), 0, "ports on another net than in B0", ports)

    # Nets whose connections changed
    nets = changed_nets(b0_nets, b1_nets)
    for change in nets:
        print("net %s" % change)
    print("FIGURE nets_changed %d" % len(nets))

    # Layers whose shapes differ
    try:
        names = read_layer_names(os.path.join(args.platform, "KLayout", "asap7.lyt"))
        differences, cells, unmatched = compare_gds(args.b0_gds, args.b1_gds)
    except ImportError as error:
        print("MISS base_layers: KLayout's Python module is missing: %s" % error)
        misses.append("base_layers")
    except (OSError, RuntimeError, ValueError) as error:
        print("MISS base_layers: could not compare the GDS files: %s" % error)
        misses.append("base_layers")
    else:
        print("FIGURE gds_cells_changed %d" % len(cells))
        print("FIGURE gds_instances_unmatched %d" % unmatched)
        base = []
        masks = set()
        for (layer, datatype), (count, area) in sorted(differences.items()):
            name = names.get(layer)
            print("layer %s %d/%d differs: %d polygons, %.4f um2" % (name or "base", layer, datatype, count, area))
            if name:
                masks.add(name)
            else:
                base.append("%d/%d: %d polygons, %.4f um2" % (layer, datatype, count, area))
        order = sorted(masks, key=lambda name: (int(name[1:]) + (0.5 if name[0] == "V" else 0)))
        print("FIGURE metal_masks_changed %d" % len(masks))
        print("masks: %s" % (" ".join(order) or "none"))
        if cells:
            print("cells drawn differently: %s" % " ".join(cells))
        judge("base_layers_changed", len(base), 0, "layers other than M1 to M9 and V0 to V9 whose shapes differ from B0's", base)

    if misses:
        print("b1: %d misses: %s" % (len(misses), ", ".join(misses)))
        sys.exit(1)
    print("b1: all met")


if __name__ == "__main__":
    main()
