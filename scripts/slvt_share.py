#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of placed cells by level and block
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

LIMIT = 0.28
STAGES = ("6_final.def", "5_eco.def", "5_route.def", "5_1_grt.def", "4_cts.def", "3_place.def")

# Instances of each level in the block
LEVELS = {"filter_lane": 4, "rebin": 1, "row_filter": 1}

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram_256x64|fakeram_256x128|filter_lane|rebin)$")


class CheckError(Exception):
    pass


def latest_def(build, level):
    for stage in STAGES:
        path = build / level / stage
        if path.exists():
            return path
    raise CheckError(f"no DEF in {build / level} ({', '.join(STAGES)})")


def count_cells(path):
    """SLVT and all standard cells of a DEF, taps and fill left out."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != declared:
        raise CheckError(f"{path}: {len(statements)} components read, {declared} declared")

    slvt = cells = physical = macros = 0
    for words in statements:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: unparsed component {' '.join(words)[:60]!r}")
        master = words[2]
        if "PLACED" not in words and "FIXED" not in words:
            raise CheckError(f"{path}: {words[1]} is not placed")
        match = STANDARD_CELL.match(master)
        if match and PHYSICAL_ONLY.match(master):
            physical += 1
        elif match:
            cells += 1
            slvt += match.group(2) == "SL"
        elif MACROS.match(master):
            macros += 1
        else:
            raise CheckError(f"{path}: {words[1]} has the unknown master {master}")
    if cells == 0:
        raise CheckError(f"{path}: no standard cells")
    return {"slvt": slvt, "cells": cells, "physical": physical, "macros": macros}


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the placed standard cells against the limit.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="DEF of a level in place of its latest")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    chosen = {}
    for item in args.defs:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--def {item}: expected LEVEL=PATH with LEVEL one of {', '.join(LEVELS)}")
        chosen[level] = Path(path)

    build = Path(args.build)
    rows = []
    failures = []
    total_slvt = total_cells = 0
    for level, copies in LEVELS.items():
        try:
            path = chosen.get(level) or latest_def(build, level)
            if not path.exists():
                raise CheckError(f"no DEF {path}")
            counts = count_cells(path)
        except CheckError as error:
            failures.append(f"{level}: {error}")
            rows.append((level, copies, None, None, None, "FAIL", str(error)))
            continue
        share = counts["slvt"] / counts["cells"]
        status = "PASS" if share <= args.limit else "FAIL"
        if status == "FAIL":
            failures.append(f"{level}: {100 * share:.1f}%")
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
        rows.append((level, copies, counts["slvt"], counts["cells"], share, status, f"{path} ({stamp})"))
        total_slvt += copies * counts["slvt"]
        total_cells += copies * counts["cells"]

    print(f"{'level':<12} {'copies':>6} {'SLVT':>8} {'cells':>8} {'share':>7}  result  source")
    for level, copies, slvt, cells, share, status, source in rows:
        if share is None:
            print(f"{level:<12} {copies:>6} {'-':>8} {'-':>8} {'-':>7}  {status}    {source}")
        else:
            print(f"{level:<12} {copies:>6} {slvt:>8} {cells:>8} {100 * share:>6.1f}%  {status}    {source}")

    complete = all(row[4] is not None for row in rows)
    if complete:
        block_share = total_slvt / total_cells
        block_status = "PASS" if block_share <= args.limit else "FAIL"
        if block_status == "FAIL":
            failures.append(f"block: {100 * block_share:.1f}%")
        print(f"{'block':<12} {'':>6} {total_slvt:>8} {total_cells:>8} {100 * block_share:>6.1f}%  {block_status}")
        block = f"block {100 * block_share:.1f}% ({total_slvt} of {total_cells})"
    else:
        block = "block not counted"
        failures.append("block: a level could not be counted")

    levels = ", ".join(f"{row[0]} {100 * row[4]:.1f}%" for row in rows if row[4] is not None)
    verdict = "FAIL" if failures else "PASS"
    print(f"SLVT {verdict} {block}, {levels}; limit {100 * args.limit:.0f}%"
          + (f"; failing: {'; '.join(failures)}" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
