#!/usr/bin/env python3
"""Compares B0's final layout with A0's and holds B0 to the ECO's limits."""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a0", required=True, help="A0's final DEF")
    parser.add_argument("--b0", required=True, help="B0's final DEF")
    parser.add_argument("--figures", required=True, help="log of the measurement script on B0's database")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in "R L SL".split()]
    lefs.append(os.path.join(args.platform, "lef", check_floorplan.MACRO + ".lef"))
    try:
        masters = check_floorplan.read_lef(lefs)
        a0_cells, a0_macros = split(read_components(args.a0), masters)
        b0_cells, b0_macros = split(read_components(args.b0), masters)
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

    if misses:
        print("b0: %d misses: %s" % (len(misses), ", ".join(misses)))
        sys.exit(1)
    print("b0: all met")


if __name__ == "__main__":
    main()
