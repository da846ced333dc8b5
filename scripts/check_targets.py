#!/usr/bin/env python3
"""Holds the figures of the final layout to the targets that sign-off does not measure."""

import argparse
import os
import re
import sys

import check_floorplan

SKEW_WINDOW_PS = 30.0
TREE_MATCH_PS = 30.0

# name, limit, test, what the limit is
LIMITS = [
    ("slvt_pct", 25.0, "max", "SLVT share of standard cells, requirement"),
    ("slvt_pct", 20.0, "max", "SLVT share of standard cells, plan for A0"),
    ("hold_buffer_area_pct", 10.0, "max", "hold buffers' share of standard-cell area"),
    ("b0_exposure_pct", 1.5, "below", "next stepping's exposure, half of its 3% budget"),
]
for corner in ("ss", "ff"):
    for edge in ("west", "east", "north"):
        LIMITS.append(("port_skew_%s_%s_ps" % (edge, corner), SKEW_WINDOW_PS, "max",
                       "spread of clock insertion at the %s port registers" % edge))
    LIMITS.append(("insertion_difference_%s_ps" % corner, TREE_MATCH_PS, "abs",
                   "reg_clk tree's mean insertion against clk's"))

# Figures printed for the record, without a limit of their own
RECORDED = ["standard_cells", "standard_cell_area_um2", "slvt_cells", "hold_buffers", "hold_buffer_area_um2", "b0_slew_nets",
            "b0_hold_endpoints", "b0_slew_pct", "b0_hold_pct", "a0_slew_nets_over_120ps",
            "a0_hold_endpoints_failing", "registers_clk", "registers_reg_clk", "north_port_slew_ps"]
for corner in ("ss", "ff"):
    RECORDED += ["insertion_clk_%s_ps" % corner, "insertion_reg_clk_%s_ps" % corner]
    RECORDED += ["port_insertion_%s_%s_ps" % (edge, corner) for edge in ("west", "east", "north")]


def read_figures(path):
    figures = {}
    finished = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\S+) (-?[0-9]+(?:\.[0-9]+)?)\s*$", line)
            if match:
                if match.group(1) in figures:
                    raise ValueError("figure given twice: %s" % line.strip())
                figures[match.group(1)] = float(match.group(2))
            elif "FIGURE" in line:
                raise ValueError("unreadable line: %s" % line.strip())
            elif line.startswith("measure_targets: done"):
                finished = True
    if not finished:
        raise ValueError("the measurement did not finish")
    return figures


def floorplan_utilization(platform, results):
    lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "lef", check_floorplan.MACRO + ".lef"))
    masters = check_floorplan.read_lef(lefs)
    design = check_floorplan.read_def(os.path.join(results, "2_floorplan.def"))
    return check_floorplan.utilization(design, masters)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="log of the measurement script")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--results", required=True, help="folder of the layout stages")
    args = parser.parse_args()

    misses = []
    try:
        figures = read_figures(args.figures)
    except (OSError, ValueError) as error:
        sys.exit("check_targets: %s: %s" % (args.figures, error))
    try:
        figures["utilization_floorplan_pct"] = round(floorplan_utilization(args.platform, args.results), 2)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        sys.exit("check_targets: utilization at the floorplan: %s" % error)

    for name in RECORDED:
        if name not in figures:
            misses.append("%s was not measured" % name)
            continue
        print("FIGURE %s %g" % (name, figures[name]))

    printed = set()
    target = check_floorplan.UTILIZATION_TARGET
    tolerance = check_floorplan.UTILIZATION_TOLERANCE
    limits = LIMITS + [("utilization_floorplan_pct", (target, tolerance), "near",
                        "utilization at the floorplan by the specification's definition")]
    for name, limit, test, meaning in limits:
        if name not in figures:
            misses.append("%s was not measured" % name)
            continue
        value = figures[name]
        if name.endswith("_pct") and value < 0:
            misses.append("%s is negative" % name)
            continue
        if test == "max":
            passed, bound = value <= limit, "at most %g" % limit
        elif test == "below":
            passed, bound = value < limit, "under %g" % limit
        elif test == "abs":
            passed, bound = abs(value) <= limit, "within +/-%g" % limit
        else:
            passed, bound = abs(value - limit[0]) <= limit[1], "%g +/- %g" % limit
        if name not in printed:
            print("FIGURE %s %g" % (name, value))
            printed.add(name)
        print("%s %s: %g, %s (%s)" % ("pass" if passed else "MISS", name, value, bound, meaning))
        if not passed:
            misses.append(name)

    if misses:
        print("targets: %d misses: %s" % (len(misses), ", ".join(misses)))
        sys.exit(1)
    print("targets: all met")


if __name__ == "__main__":
    main()
