#!/usr/bin/env python3
# =============================================================================
# check_vt_share.py  SLVT share of the standard cells
# =============================================================================

import argparse
import os
import re
import sys

SLVT_LIMIT_PCT = 25.0
STAGES         = ("final", "route", "cts", "place")

VT_SUFFIX   = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
VT_NAMES    = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

try:
    import odb
except ImportError:
    print("FAIL vt: the odb module is missing; run under 'openroad -python'")
    sys.exit(1)


class CheckError(Exception):
    pass


def latest_database():
    for stage in STAGES:
        path = f"build/mxu/{stage}/mxu.odb"
        if os.path.isfile(path):
            return path
    raise CheckError("no database under build/mxu (final, route, cts or place)")


def physical_kind(master):
    """Tap, fill, decap or other physical-only cell, else None."""
    name = master.getName()
    kind = master.getType()
    if kind == "CORE_WELLTAP" or name.startswith("TAPCELL"):
        return "taps"
    if name.startswith("DECAP"):
        return "decap"
    if kind == "CORE_SPACER" or name.startswith("FILLER"):
        return "fill"
    if kind.startswith("ENDCAP") or kind == "CORE_ANTENNACELL":
        return "endcaps and antenna cells"
    return None


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("database", nargs="?", default=None,
                        help="default: the latest of build/mxu/{final,route,cts,place}/mxu.odb")
    parser.add_argument("--report", default="build/checks/vt.rpt")
    args = parser.parse_args(sys.argv[1:])

    database = args.database or latest_database()
    if not os.path.isfile(database):
        raise CheckError(f"database {database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CheckError(f"database {database} holds no block")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Count by Vt
    counts = {name: 0 for name in VT_NAMES.values()}
    areas = {name: 0.0 for name in VT_NAMES.values()}
    left_out = {"macros": 0, "taps": 0, "fill": 0, "decap": 0}
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            left_out["macros"] += 1
            continue
        kind = physical_kind(master)
        if kind is not None or inst.isPhysicalOnly():
            kind = kind or "other physical-only cells"
            left_out[kind] = left_out.get(kind, 0) + 1
            continue
        match = VT_SUFFIX.search(master.getName())
        if match is None:
            unknown[master.getName()] = unknown.get(master.getName(), 0) + 1
            continue
        vt = VT_NAMES[match.group(1)]
        counts[vt] += 1
        areas[vt] += master.getWidth() * master.getHeight() / dbu ** 2

    total = sum(counts.values()) + sum(unknown.values())
    if total == 0:
        raise CheckError(f"no standard cells in {database}")
    total_area = sum(areas.values())

    def share(count):
        return 100.0 * count / total

    lines = [f"database {database}",
             "counted: every standard cell instance of the netlist, with flops, clock gates, "
             "clock and repair buffers and ties",
             "left out: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left_out.items())),
             "",
             f"{'Vt':<6} {'cells':>8} {'share':>8} {'area um2':>10} {'area share':>10}"]
    for vt in ("SLVT", "LVT", "RVT", "SRAM"):
        area_share = 100.0 * areas[vt] / total_area if total_area else 0.0
        lines.append(f"{vt:<6} {counts[vt]:>8} {share(counts[vt]):>7.2f}% {areas[vt]:>10.1f} "
                     f"{area_share:>9.2f}%")
    lines.append(f"{'total':<6} {total:>8}")
    for name, count in sorted(unknown.items()):
        lines.append(f"no Vt in the name: {count} x {name}")
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    slvt = share(counts["SLVT"])
    figures = (f"SLVT {slvt:.2f}% of {total} standard cells (limit {SLVT_LIMIT_PCT:.0f}%), "
               f"LVT {share(counts['LVT']):.2f}%, RVT {share(counts['RVT']):.2f}%")
    if counts["SRAM"]:
        figures += f", SRAM Vt {share(counts['SRAM']):.2f}%"
    if unknown:
        print(f"FAIL vt: {sum(unknown.values())} cells of {len(unknown)} masters have no Vt suffix; "
              f"{figures}")
        return 1
    if slvt > SLVT_LIMIT_PCT:
        print(f"FAIL vt: {figures}")
        return 1
    print(f"PASS vt: {figures}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"FAIL vt: {error}")
        status = 1
    except Exception as error:
        print(f"FAIL vt: the check crashed ({type(error).__name__}: {error})")
        status = 1
    sys.exit(status)
