#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_split.py  Static drop of each level against its share
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

# The 3% rail limit is shared out because a lane's drop adds to the top's
SHARES = {"lane": 1.0, "retimer": 2.0}
RAIL_LIMIT = 3.0

# The lane is fed at its own pins by the top's grid, whose drop the top counts,
# so only the top must be fed from real supply sources.
REAL_SOURCES = {"retimer"}

# Bump array over the top straps
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
BUMP_LAYER = "M7"
POINTS_PER_STRAP = 3


class ReadError(Exception):
    pass


def number(value):
    if isinstance(value, dict):
        value = value.get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


def drop_figures(report_path, level):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise ReadError(f"{report_path}: {error}")

    ir = report.get("checks", {}).get("ir")
    if ir is None:
        listed = "not run" if "ir" in report.get("not_run", []) else "absent"
        raise ReadError(f"{report_path}: the ir check is {listed}")
    if ir.get("status") not in ("pass", "fail"):
        raise ReadError(f"{report_path}: the ir check ended as {ir.get('status')}")

    # Sign-off calls every fixed-voltage feed ideal; only one over power.sources is a bump array
    ideal = [note for note in ir.get("notes", []) if "ideal supplies" in note and "power.sources" not in note]
    if level in REAL_SOURCES and ideal:
        raise ReadError(f"{report_path}: the drop rests on ideal supplies ({ideal[0]})")

    # Drop of each rail, from the items where they are given
    rails = {}
    for item in ir.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    if rails:
        return rails

    value = number(ir.get("figures", {}).get("ir_drop_pct"))
    if value is None:
        raise ReadError(f"{report_path}: the ir check gives no usable ir_drop_pct figure")
    return {"worst": value}


# ============================================================================
# Supply sources
# ============================================================================
def def_straps(def_path, layer):
    """Centre lines of the vertical stripes of each supply net on one layer, in um."""
    unit = 1000.0
    die = None
    straps = {}
    net = None
    in_special = False
    stripe = re.compile(rf"\b{re.escape(layer)}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [v / unit for v in values[:4]]
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                shape = stripe.search(line)
                if shape and net:
                    x0, y0, x1, y1 = (int(v) for v in shape.groups()[1:])
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0 / unit, min(y0, y1) / unit, max(y0, y1) / unit))
    if die is None:
        raise ReadError(f"{def_path}: no DIEAREA")
    return die, straps


def bump_sources(def_path, nets):
    """Feed points on the straps under each pad of a checkerboard bump array."""
    die, straps = def_straps(def_path, BUMP_LAYER)
    for net in nets:
        if not straps.get(net):
            raise ReadError(f"{def_path}: {net} has no vertical {BUMP_LAYER} stripe")

    # Sites on half the rail pitch, centred on the die, alternating between rails
    step = BUMP_PITCH_UM / 2.0
    width = die[2] - die[0]
    height = die[3] - die[1]
    columns = int((width - BUMP_PAD_UM) // step) + 1
    rows = int((height - BUMP_PAD_UM) // step) + 1
    x_first = die[0] + (width - (columns - 1) * step) / 2.0
    y_first = die[1] + (height - (rows - 1) * step) / 2.0

    sources = {net: [] for net in nets}
    bumps = {net: 0 for net in nets}
    half = BUMP_PAD_UM / 2.0
    for column in range(columns):
        for row in range(rows):
            net = nets[(column + row) % len(nets)]
            x = x_first + column * step
            y = y_first + row * step
            bumps[net] += 1
            for strap_x, bottom, top in straps[net]:
                if abs(strap_x - x) > half:
                    continue
                for point in range(POINTS_PER_STRAP):
                    offset = -half + BUMP_PAD_UM * (point + 0.5) / POINTS_PER_STRAP
                    point_y = min(max(y + offset, bottom), top)
                    sources[net].append((round(strap_x, 3), round(point_y, 3)))
    for net in nets:
        if not sources[net]:
            raise ReadError(f"{def_path}: no {net} strap lies under a pad")
    return die, columns, rows, bumps, sources


def print_sources(def_path, nets):
    die, columns, rows, bumps, sources = bump_sources(def_path, nets)
    print(f"# Supply bumps over the {BUMP_LAYER} straps, from scripts/ir_split.py --sources")
    print(f"# {columns} x {rows} sites on {BUMP_PITCH_UM / 2:g} um, alternating rails, so each rail "
          f"repeats every {BUMP_PITCH_UM:g} um; {BUMP_PAD_UM:g} um pads, die {die[2]:g} x {die[3]:g} um")
    print("[power]")
    for net in nets:
        print(f"# {net}: {bumps[net]} bumps, {len(sources[net])} feed points")
        points = ", ".join(f'["{BUMP_LAYER}", {x:g}, {y:g}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")


# ============================================================================
# Shares
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="static drop of each level against its share of the rail limit")
    parser.add_argument("--build", default="build", help="folder that holds signoff/<level>/report.json")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="read a level's report from PATH instead")
    parser.add_argument("--sources", metavar="DEF",
                        help="print the bump feed points of the top's layout as sign-off's power sources, and stop")
    parser.add_argument("--nets", default="VDD,VSS", help="supply nets of the bump array, in checkerboard order")
    args = parser.parse_args()

    if args.sources:
        try:
            print_sources(args.sources, args.nets.split(","))
        except (OSError, ReadError) as error:
            print(f"ir_split: {error}")
            return 1
        return 0

    paths = {level: Path(args.build) / "signoff" / level / "report.json" for level in SHARES}
    for item in args.report:
        level, _, path = item.partition("=")
        if level not in SHARES or not path:
            parser.error(f"--report wants lane=PATH or retimer=PATH, not {item}")
        paths[level] = Path(path)

    failed = False
    drops = {}
    print(f"{'level':<9} {'rail':<8} {'drop %':>7} {'share %':>8}  result")
    for level, limit in SHARES.items():
        try:
            rails = drop_figures(paths[level], level)
        except ReadError as error:
            print(f"{level:<9} {'-':<8} {'-':>7} {limit:>8.2f}  FAIL  cannot read: {error}")
            failed = True
            continue
        for rail, value in sorted(rails.items()):
            result = "pass" if value <= limit else "FAIL"
            failed |= result != "pass"
            print(f"{level:<9} {rail:<8} {value:>7.3f} {limit:>8.2f}  {result}")
        drops[level] = rails

    # A rail's drops add across the levels; a level without rail figures gives its worst to each
    if len(drops) == len(SHARES):
        rails = sorted({rail for figures in drops.values() for rail in figures if rail != "worst"}) or ["worst"]
        for rail in rails:
            total = 0.0
            for figures in drops.values():
                total += figures.get(rail, max(figures.values()))
            result = "pass" if total <= RAIL_LIMIT else "FAIL"
            failed |= result != "pass"
            print(f"{'sum':<9} {rail:<8} {total:>7.3f} {RAIL_LIMIT:>8.2f}  {result}")

    print("IR SPLIT: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
