#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_manifest.py  List of one level's hand-off views
# ----------------------------------------------------------------------------
import argparse
import hashlib
import pathlib
import re
import sys

import klayout.db as kdb

VIEWS = [
    ("{0}.gds", "layout, merged with the kit's cells and any partition layouts"),
    ("{0}.lef", "abstract with pins, blockages and supply pins"),
    ("{0}_ss.lib", "timing model at SS (0.63 V, 100 C), functional mode"),
    ("{0}_tt.lib", "timing model at TT, functional mode"),
    ("{0}_ff.lib", "timing model at FF, functional mode"),
    ("{0}.v", "routed netlist without supply pins"),
    ("{0}_supply.v", "routed netlist with VDD and VSS"),
    ("{0}.spef", "extracted parasitics, the kit's one rule set"),
    ("{0}_func.sdc", "own constraints, func mode, without port drivers and loads"),
    ("{0}_shift.sdc", "own constraints, shift mode, without port drivers and loads"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def empty_cells(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return sorted(cell.name for cell in layout.each_cell() if cell.is_empty())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--stamp", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rows = []
    missing = []
    estimates = []
    macros = set()
    for pattern, content in VIEWS:
        name = pattern.format(args.level)
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(name)
            continue
        rows.append((name, path.stat().st_size, digest(path)[:16], content))
        if name.endswith(".lib"):
            with open(path) as handle:
                head = handle.readline()
            found = re.match(r"/\* Estimate: arcs through (.+?) rest on", head)
            if found:
                estimates.append(name)
                macros.update(found.group(1).split(", "))
    if missing:
        print(f"view_manifest: {args.level} lacks {', '.join(missing)}")
        return 1

    lines = [
        f"{args.level} hand-off views",
        "",
        f"Written from the final layout whose stage stamp is {args.stamp.read_text().strip()[:16]}.",
        "",
        f"{'File':<22} {'Bytes':>10}  {'SHA-256 (first 16)':<18}  View",
    ]
    for name, size, short, content in rows:
        lines.append(f"{name:<22} {size:>10}  {short:<18}  {content}")
    lines.append("")
    empty = empty_cells(args.folder / f"{args.level}.gds")
    if empty:
        lines.append(f"Cells without layout in the GDS (abstracts only): {', '.join(empty)}.")
    lines.append("The kit has one extraction rule set, so the one SPEF serves SS, TT and FF.")
    if estimates:
        lines.append(
            f"Estimate: {', '.join(estimates)} time the paths through {', '.join(sorted(macros))} "
            "with its typical-only model at every corner, so those figures are estimates."
        )
    else:
        lines.append("No view rests on a typical-only model.")
    (args.folder / "README.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
