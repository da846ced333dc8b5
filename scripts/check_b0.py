#!/usr/bin/env python3
"""Compares B0's final layout with A0's and holds B0 to the ECO's limits."""

import argparse
import json
import os
import re
import sys

import check_floorplan
import check_targets

# Limits of the specification
TOUCHED_PCT = 3.0
SLVT_PCT = 25.0
HOLD_BUFFER_AREA_PCT = 10.0
SKEW_WINDOW_PS = check_targets.SKEW_WINDOW_PS

# Cells outside the count, as in the targets measurement
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")

# Hold repair names each buffer or delay cell that it inserts hold<N>.
HOLD_BUFFER = re.compile(r"^hold[0-9]+$")

EXAMPLES = 5

# Limits of the ECO
SETUP_LOSS_PS = 10.0
SPARE_MARGIN_NORTH_SOUTH_UM = 16.0
SPARE_MARGIN_WEST_EAST_UM = 20.0

SPARE = re.compile(r"^spare_c([0-9]+)_(.+)_([0-9]+)$")
TIE_NET = re.compile(r"^spare_c([0-9]+)_tie$")


def read_components(path):
    """Master, place and orientation of every component of a DEF, by name."""
    components = {}
    declared = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)(.*);\s*$", statement, re.S)
            if not match:
                raise ValueError("unread component: %s" % statement.strip())
            name = check_floorplan.unescape(match.group(1))
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            if name in components:
                raise ValueError("component given twice: %s" % name)
            components[name] = {
                "master": match.group(2),
                "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
                "orient": placed.group(4) if placed else None,
            }
            statement = ""
        else:
            raise ValueError("no COMPONENTS section" if declared is None else "no END COMPONENTS")
    if len(components) != declared:
        raise ValueError("%d components read, %d declared" % (len(components), declared))
    return components


def split(components, masters):
    """Standard cells and macros; taps, fillers and decaps belong to neither."""
    cells = {}
    macros = {}
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise ValueError("%s: no LEF for %s" % (name, component["master"]))
        if master["class"].startswith("BLOCK"):
            macros[name] = component
        elif not PHYSICAL_ONLY.match(component["master"]):
            cells[name] = component
    return cells, macros


def touched_cells(a0, b0):
    """Cells added, removed, resized or moved, each once, by kind."""
    # Cells are matched by instance name. Any change of master, a threshold-voltage swap included,
    # counts as resized, and a change of place or orientation as moved.
    kinds = {"added": [], "removed": [], "resized": [], "moved": [], "resized and moved": []}
    for name in sorted(set(a0) | set(b0)):
        if name not in a0:
            kinds["added"].append(name)
        elif name not in b0:
            kinds["removed"].append(name)
        else:
            resized = a0[name]["master"] != b0[name]["master"]
            moved = (a0[name]["location"], a0[name]["orient"]) != (b0[name]["location"], b0[name]["orient"])
            if resized and moved:
                kinds["resized and moved"].append(name)
            elif resized:
                kinds["resized"].append(name)
            elif moved:
                kinds["moved"].append(name)
    return kinds


def macro_changes(a0, b0):
    changes = []
    for name in sorted(set(a0) | set(b0)):
        if name not in b0:
            changes.append("%s missing in B0" % name)
        elif name not in a0:
            changes.append("%s not in A0" % name)
        else:
            before, after = a0[name], b0[name]
            if before["master"] != after["master"]:
                changes.append("%s is %s, was %s" % (name, after["master"], before["master"]))
            if before["location"] != after["location"]:
                changes.append("%s moved from %s to %s" % (name, before["location"], after["location"]))
            if before["orient"] != after["orient"]:
                changes.append("%s turned from %s to %s" % (name, before["orient"], after["orient"]))
    return changes


def read_signoff(path, role):
    """Figures of one sign-off report, after making sure that its slack check ran."""
    with open(path) as handle:
        report = json.load(handle)
    for key in ("verdict", "not_run", "figures", "checks"):
        if key not in report:
            raise ValueError("%s's report has no %s" % (role, key))
    if "slack" in report["not_run"] or "slack" not in report["checks"]:
        raise ValueError("%s's sign-off run is %s and did not run the slack check" % (role, report["verdict"]))
    if report["checks"]["slack"].get("status") not in ("pass", "fail"):
        raise ValueError("%s's slack check ended as %s" % (role, report["checks"]["slack"].get("status")))
    return report["figures"]


def read_mix(path):
    """Kind, master and count of each spare of one cluster."""
    mix = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields == ["kind", "master", "count"]:
                continue
            if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
                raise ValueError("unread line: %s" % line.strip())
            if fields[0] in mix:
                raise ValueError("kind given twice: %s" % fields[0])
            mix[fields[0]] = (fields[1], int(fields[2]))
    if mix.get("tie", (None, 0))[1] != 1:
        raise ValueError("the mix needs exactly one tie cell")
    return mix


def read_rows_and_nets(path):
    """Database units, rows and net connections of a DEF; nets keep only their (instance, pin) pairs."""
    dbu = None
    rows = []
    nets = {}
    declared = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("ROW "):
                    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", line)
                    if not match:
                        raise ValueError("unread row: %s" % line.strip())
                    site, x, y, count, step = match.groups()
                    rows.append((site, int(x), int(y), int(count), int(step)))
                else:
                    match = re.match(r"NETS (\d+) ;", line)
                    if match:
                        declared = int(match.group(1))
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue

            # Connections come before the first '+' of the statement; the wires after it are skipped.
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                raise ValueError("unread net: %s" % " ".join(words[:8]))
            name = check_floorplan.unescape(words[1])
            terminals = []
            position = 2
            while words[position] == "(":
                if words[position + 3] != ")":
                    raise ValueError("unread connection of net %s" % name)
                terminals.append((check_floorplan.unescape(words[position + 1]), words[position + 2]))
                position += 4
            if words[position] not in ("+", ";"):
                raise ValueError("unread net: %s" % " ".join(words[:8]))
            if name in nets:
                raise ValueError("net given twice: %s" % name)
            nets[name] = terminals
        else:
            raise ValueError("no NETS section" if declared is None else "no END NETS")
    if dbu is None or not rows:
        raise ValueError("no units or no rows")
    if len(nets) != declared:
        raise ValueError("%d nets read, %d declared" % (len(nets), declared))
    return dbu, rows, nets


def spare_area(rows, masters, dbu):
    """Box in which spares may be placed, in database units, from the rows that span the whole core."""
    left = min(x for _, x, _, _, _ in rows)
    right = max(x + count * step for _, x, _, count, step in rows)
    full = [(site, y) for site, x, y, count, step in rows if x == left and x + count * step == right]
    if not full:
        raise ValueError("no row spans the core")
    bottom = min(y for _, y in full)
    top = max(y + round(masters["SITE " + site]["height"] * dbu) for site, y in full)
    band = (left, bottom, right, top)
    north_south = round(SPARE_MARGIN_NORTH_SOUTH_UM * dbu)
    west_east = round(SPARE_MARGIN_WEST_EAST_UM * dbu)
    return band, (left + west_east, bottom + north_south, right - west_east, top - north_south)


def check_spares(components, masters, mix, clusters, dbu, rows, nets):
    """Lists the spares by cluster and returns the faults of their mix, place and pins."""
    expected = {}
    for cluster in range(clusters):
        for kind, (master, count) in mix.items():
            for index in range(count):
                expected["spare_c%02d_%s_%d" % (cluster, kind, index)] = (cluster, kind, master)

    # Mix of every cluster
    mix_faults = []
    missing = {}
    for name, (cluster, kind, master) in sorted(expected.items()):
        if name not in components:
            missing.setdefault(cluster, []).append(name)
        elif components[name]["master"] != master:
            mix_faults.append("%s is %s, not %s" % (name, components[name]["master"], master))
    for cluster, names in sorted(missing.items()):
        mix_faults.append("c%02d lacks %d of its %d spares, such as %s"
                          % (cluster, len(names), sum(count for _, count in mix.values()), names[0]))
    for name in sorted(components):
        if not name.startswith("spare_") or name in expected:
            continue
        match = SPARE.match(name)
        if match and (len(match.group(1)) != 2 or int(match.group(1)) >= clusters):
            mix_faults.append("%s is outside clusters c00 to c%02d" % (name, clusters - 1))
        else:
            mix_faults.append("%s is not in the mix" % name)

    # Place of every spare
    band, allowed = spare_area(rows, masters, dbu)
    area_faults = []
    spares = sorted(name for name in components if name.startswith("spare_"))
    boxes = {}
    for name in spares:
        component = components[name]
        if component["location"] is None:
            area_faults.append("%s is not placed" % name)
            continue
        boxes[name] = check_floorplan.box(component, masters[component["master"]], dbu)
        left, bottom, right, top = boxes[name]
        if left < allowed[0] or bottom < allowed[1] or right > allowed[2] or top > allowed[3]:
            area_faults.append("%s at (%.3f %.3f) to (%.3f %.3f) um" % (name, left / dbu, bottom / dbu, right / dbu, top / dbu))

    # Inputs on their own tie net, outputs open
    pin_faults = []
    pin_net = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net
    for (instance, pin), net in sorted(pin_net.items()):
        if instance not in components:
            pin_faults.append("net %s names %s, which is not placed in the design" % (net, instance))
        elif pin not in masters[components[instance]["master"]]["pins"]:
            pin_faults.append("net %s reaches %s/%s, which %s does not have"
                              % (net, instance, pin, components[instance]["master"]))
    for name in spares:
        match = SPARE.match(name)
        if not match:
            continue
        tie = "spare_c%s_tie" % match.group(1)
        for pin, shape in sorted(masters[components[name]["master"]]["pins"].items()):
            net = pin_net.get((name, pin))
            if shape["direction"] == "INPUT" and net != tie:
                pin_faults.append("%s/%s is on %s, not on %s" % (name, pin, net or "no net", tie))
            elif shape["direction"] == "OUTPUT" and match.group(2) == "tie" and net != tie:
                pin_faults.append("%s/%s drives %s, not %s" % (name, pin, net or "no net", tie))
            elif shape["direction"] == "OUTPUT" and match.group(2) != "tie" and net is not None:
                pin_faults.append("%s/%s is on %s and must be open" % (name, pin, net))

    # Tie nets reach their own cluster only
    for net, terminals in sorted(nets.items()):
        match = TIE_NET.match(net)
        if not match:
            continue
        for instance, pin in terminals:
            owner = SPARE.match(instance)
            direction = None
            if owner and instance in components:
                direction = masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction")
            tie_output = owner and owner.group(2) == "tie" and direction == "OUTPUT"
            if not owner or owner.group(1) != match.group(1) or (direction != "INPUT" and not tie_output):
                pin_faults.append("%s reaches %s/%s" % (net, instance, pin))

    # Clusters, as placed
    total = 0
    for cluster in range(clusters):
        placed = [boxes[name] for name in spares if name in boxes and name.startswith("spare_c%02d_" % cluster)]
        total += len(placed)
        if not placed:
            print("spares c%02d: 0 cells" % cluster)
            continue
        x = (min(box[0] for box in placed) + max(box[2] for box in placed)) / 2.0 / dbu
        y = (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2.0 / dbu
        print("spares c%02d: %d cells at %.1f %.1f" % (cluster, len(placed), x, y))
    print("spares: %d cells placed in clusters c00 to c%02d, %d expected, %d named spare_ in all"
          % (total, clusters - 1, len(expected), len(spares)))
    print("spares may be placed from x %.2f to %.2f um and y %.2f to %.2f um, in the logic band from y %.2f to %.2f um"
          % (allowed[0] / dbu, allowed[2] / dbu, allowed[1] / dbu, allowed[3] / dbu, band[1] / dbu, band[3] / dbu))
    return len(spares), mix_faults, area_faults, pin_faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's final DEF")
    parser.add_argument("--b0", required=True, help="B0's final DEF")
    parser.add_argument("--figures", required=True, help="log of the measurement script on B0's database")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--a0-signoff", required=True, help="report.json of A0's sign-off run")
    parser.add_argument("--b0-signoff", required=True, help="report.json of B0's sign-off run")
    parser.add_argument("--spare-mix", required=True, help="spare cells of one cluster (kind, master, count)")
    parser.add_argument("--spare-clusters", required=True, type=int, help="number of spare clusters")
    args = parser.parse_args()
    if not 1 <= args.spare_clusters <= 100:
        sys.exit("check_b0: %d spare clusters cannot be named with two digits" % args.spare_clusters)

    lefs = [os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in "R L SL".split()]
    lefs.append(os.path.join(args.platform, "lef", check_floorplan.MACRO + ".lef"))
    try:
        masters = check_floorplan.read_lef(lefs)
        a0_cells, a0_macros = split(read_components(args.a0), masters)
        b0_components = read_components(args.b0)
        b0_cells, b0_macros = split(b0_components, masters)
    except (OSError, ValueError, KeyError) as error:
        sys.exit("check_b0: could not read the layouts: %s" % error)
    try:
        figures = check_targets.read_figures(args.figures)
    except (OSError, ValueError) as error:
        sys.exit("check_b0: %s: %s" % (args.figures, error))
    if not a0_cells or not b0_cells:
        sys.exit("check_b0: no standard cells in %s" % (args.a0 if not a0_cells else args.b0))

    misses = []

    def judge(name, value, limit, meaning, examples=()):
        passed = value <= limit
        print("%s %s: %g, at most %g (%s)" % ("pass" if passed else "MISS", name, value, limit, meaning))
        if not passed:
            misses.append(name)
            for example in list(examples)[:EXAMPLES]:
                print("    %s" % example)

    # Touched cells against A0
    kinds = touched_cells(a0_cells, b0_cells)
    touched = sum(len(names) for names in kinds.values())
    touched_pct = round(100.0 * touched / len(a0_cells), 2)
    print("FIGURE a0_standard_cells %d" % len(a0_cells))
    print("FIGURE b0_standard_cells %d" % len(b0_cells))
    for kind, names in kinds.items():
        print("FIGURE %s %d" % (kind.replace(" ", "_"), len(names)))
    print("FIGURE touched_cells %d" % touched)
    print("FIGURE touched_pct %.2f" % touched_pct)
    examples = ["%s: %d, such as %s" % (kind, len(names), names[0]) for kind, names in kinds.items() if names]
    judge("touched_pct", touched_pct, TOUCHED_PCT,
          "cells added, removed, resized or moved, over A0's %d standard cells" % len(a0_cells), examples)

    # SLVT share and hold buffers of B0
    slvt = sum(1 for cell in b0_cells.values() if SLVT.search(cell["master"]))
    area = {name: masters[cell["master"]]["width"] * masters[cell["master"]]["height"]
            for name, cell in b0_cells.items()}
    hold = [name for name in b0_cells if HOLD_BUFFER.match(name)]
    cell_area = sum(area.values())
    hold_area = sum(area[name] for name in hold)
    slvt_pct = round(100.0 * slvt / len(b0_cells), 2)
    hold_pct = round(100.0 * hold_area / cell_area, 2)
    print("FIGURE slvt_cells %d" % slvt)
    print("FIGURE slvt_pct %.2f" % slvt_pct)
    print("FIGURE hold_buffers %d" % len(hold))
    print("FIGURE standard_cell_area_um2 %.1f" % cell_area)
    print("FIGURE hold_buffer_area_um2 %.1f" % hold_area)
    print("FIGURE hold_buffer_area_pct %.2f" % hold_pct)
    print("FIGURE hold_buffers_added %d" % sum(1 for name in hold if name not in a0_cells))
    judge("slvt_pct", slvt_pct, SLVT_PCT, "SLVT share of B0's standard cells")
    judge("hold_buffer_area_pct", hold_pct, HOLD_BUFFER_AREA_PCT, "hold buffers' share of standard-cell area")

    # Macros as A0 placed them
    changes = macro_changes(a0_macros, b0_macros)
    print("FIGURE macros %d" % len(b0_macros))
    print("FIGURE macros_changed %d" % len(changes))
    judge("macros_changed", len(changes), 0, "macros moved, turned, swapped or missing against A0", changes)
    if len(a0_macros) != 16:
        print("MISS macros: A0 has %d macros, 16 expected" % len(a0_macros))
        misses.append("macros")

    # The measurement must have read B0's layout, not A0's.
    measured = figures.get("standard_cells")
    if measured != len(b0_cells):
        print("MISS measured_layout: the measurement counted %s standard cells, B0's DEF has %d"
              % ("none" if measured is None else "%g" % measured, len(b0_cells)))
        misses.append("measured_layout")

    # Port-register skew on B0's clock trees
    for corner in ("ss", "ff"):
        for edge in ("west", "east", "north"):
            name = "port_skew_%s_%s_ps" % (edge, corner)
            if name not in figures:
                print("MISS %s was not measured" % name)
                misses.append(name)
                continue
            if figures[name] < 0:
                print("MISS %s is negative" % name)
                misses.append(name)
                continue
            print("FIGURE %s %g" % (name, figures[name]))
            judge(name, figures[name], SKEW_WINDOW_PS, "spread of clock insertion at the %s port registers" % edge)

    # Worst setup slack against A0's, from the sign-off runs
    try:
        a0_signoff = read_signoff(args.a0_signoff, "A0")
        b0_signoff = read_signoff(args.b0_signoff, "B0")
        for role, figures_of_run in (("A0", a0_signoff), ("B0", b0_signoff)):
            if "setup_slack_func_SS_ns" not in figures_of_run:
                raise ValueError("%s's report has no setup_slack_func_SS_ns" % role)
        if "hold_slack_func_FF_ns" not in b0_signoff:
            raise ValueError("B0's report has no hold_slack_func_FF_ns")
        a0_setup = 1000.0 * float(a0_signoff["setup_slack_func_SS_ns"])
        b0_setup = 1000.0 * float(b0_signoff["setup_slack_func_SS_ns"])
        b0_hold = 1000.0 * float(b0_signoff["hold_slack_func_FF_ns"])
    except (OSError, ValueError, AttributeError, TypeError) as error:
        print("MISS setup_vs_a0_ps: could not read sign-off's figures: %s" % error)
        misses.append("setup_vs_a0_ps")
    else:
        print("FIGURE a0_setup_slack_func_ss_ps %.1f" % a0_setup)
        print("FIGURE b0_setup_slack_func_ss_ps %.1f" % b0_setup)
        print("FIGURE b0_hold_slack_func_ff_ps %.1f" % b0_hold)
        judge("setup_vs_a0_ps", round(a0_setup - b0_setup, 1), SETUP_LOSS_PS,
              "B0's worst setup slack in func mode at SS below A0's, %.1f ps against %.1f ps" % (b0_setup, a0_setup))

    # Spare cells of B0
    try:
        mix = read_mix(args.spare_mix)
        for kind, (master, count) in mix.items():
            if master not in masters:
                raise ValueError("no LEF for %s of kind %s" % (master, kind))
        dbu, rows, nets = read_rows_and_nets(args.b0)
        spares, mix_faults, area_faults, pin_faults = check_spares(
            b0_components, masters, mix, args.spare_clusters, dbu, rows, nets)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("MISS spares: could not check the spare cells: %s: %s" % (type(error).__name__, error))
        misses.append("spares")
    else:
        print("FIGURE spare_cells %d" % spares)
        judge("spare_mix_faults", len(mix_faults), 0,
              "clusters short of their mix, extra or mastered wrongly, or outside c00 to c%02d" % (args.spare_clusters - 1),
              mix_faults)
        judge("spares_outside_area", len(area_faults), 0,
              "spares not %g um inside the logic band's north and south edges and %g um inside the core's west and east"
              % (SPARE_MARGIN_NORTH_SOUTH_UM, SPARE_MARGIN_WEST_EAST_UM), area_faults)
        judge("spare_pin_faults", len(pin_faults), 0,
              "spare inputs off their cluster's tie net, spare outputs connected, tie nets reaching other pins",
              pin_faults)

    if misses:
        print("b0: %d misses: %s" % (len(misses), ", ".join(misses)))
        sys.exit(1)
    print("b0: all met")


if __name__ == "__main__":
    main()
