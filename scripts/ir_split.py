#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_split.py  Static drop of each level against its share
# ----------------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path

# The 3% rail limit is shared out because a lane's drop adds to the top's
SHARES = {"lane": 1.0, "retimer": 2.0}
RAIL_LIMIT = 3.0


class ReadError(Exception):
    pass


def drop_figures(report_path):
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

    figures = {name: value for name, value in ir.get("figures", {}).items()
               if name.startswith("ir_drop_pct")}
    if not figures:
        raise ReadError(f"{report_path}: the ir check gives no ir_drop_pct figure")
    for name, value in figures.items():
        if not isinstance(value, (int, float)):
            raise ReadError(f"{report_path}: {name} is not a number ({value!r})")
    return figures


def main():
    parser = argparse.ArgumentParser(description="static drop of each level against its share of the rail limit")
    parser.add_argument("--build", default="build", help="folder that holds signoff/<level>/report.json")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=PATH",
                        help="read a level's report from PATH instead")
    args = parser.parse_args()

    paths = {level: Path(args.build) / "signoff" / level / "report.json" for level in SHARES}
    for item in args.report:
        level, _, path = item.partition("=")
        if level not in SHARES or not path:
            parser.error(f"--report wants lane=PATH or retimer=PATH, not {item}")
        paths[level] = Path(path)

    failed = False
    worst = {}
    print(f"{'level':<9} {'figure':<22} {'drop %':>7} {'share %':>8}  result")
    for level, limit in SHARES.items():
        try:
            figures = drop_figures(paths[level])
        except ReadError as error:
            print(f"{level:<9} {'-':<22} {'-':>7} {limit:>8.2f}  FAIL  cannot read: {error}")
            failed = True
            continue
        for name, value in sorted(figures.items()):
            result = "pass" if value <= limit else "FAIL"
            failed |= result != "pass"
            print(f"{level:<9} {name:<22} {value:>7.3f} {limit:>8.2f}  {result}")
        worst[level] = max(figures.values())

    if len(worst) == len(SHARES):
        total = sum(worst.values())
        result = "pass" if total <= RAIL_LIMIT else "FAIL"
        failed |= result != "pass"
        print(f"{'sum':<9} {'worst of each level':<22} {total:>7.3f} {RAIL_LIMIT:>8.2f}  {result}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
