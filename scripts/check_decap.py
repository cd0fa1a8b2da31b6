import collections
import os
import sys

import klayout.db
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import BANK, failures, report  # noqa: E402

# capacitance between the rails at 1.2 V, from an AC analysis of each cell's transistors with the
# kit's typical models (1.08 V and 1.32 V within 0.3%)
DECAP_FF = {"sg13g2_decap_8": 35.5, "sg13g2_decap_4": 17.9}


def describe(counts):
    capacitance = sum(DECAP_FF[master] * count for master, count in counts.items()) / 1e6
    cells = ", ".join(f"{counts[master]} {master}" for master in sorted(DECAP_FF))
    return f"{cells}, {capacitance:.3f} nF"


def database_counts(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    counts = collections.Counter()
    loose = []
    channel_sites = collections.Counter()
    banks = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == BANK),
                   key=lambda box: box.yMin())
    channels = [(lower.xMin(), lower.yMax(), lower.xMax(), upper.yMin()) for lower, upper in zip(banks[::2], banks[1::2])]
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master not in DECAP_FF:
            continue
        counts[master] += 1
        if inst.getPlacementStatus() != "LOCKED":
            loose.append(inst.getName())
        x, y = inst.getLocation()
        if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in channels):
            channel_sites[master] += 1
    return counts, loose, channel_sites, len(channels)


def gds_counts(path):
    layout = klayout.db.Layout()
    layout.read(path)
    counts = collections.Counter()
    for top in layout.top_cells():
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name in DECAP_FF:
                counts[name] += instance.size()
    return counts


def main():
    if len(sys.argv) < 3:
        print("usage: openroad -python scripts/check_decap.py DATABASE... GDS")
        return 2
    *databases, gds = sys.argv[1:]
    for path in sys.argv[1:]:
        if not os.path.isfile(path):
            raise RuntimeError(f"there is no {path}")
    if not gds.endswith(".gds"):
        raise RuntimeError(f"the last argument must be the GDS, not {gds}")

    found = {}
    for path in databases:
        counts, loose, channel, banks = database_counts(path)
        found[path] = counts
        print(f"INFO {os.path.basename(path)}: {describe(counts)}; in the {banks} bank channels {describe(channel)}")
        report(f"decap_locked {os.path.basename(path)}", sum(counts.values()) > 0 and not loose,
               f"{sum(counts.values()) - len(loose)} of {sum(counts.values())} decap cells LOCKED"
               + (f"; not: {', '.join(loose[:5])}" if loose else ""))
    found[gds] = gds_counts(gds)
    print(f"INFO {os.path.basename(gds)}: {describe(found[gds])}")

    first = found[databases[0]]
    differ = [os.path.basename(path) for path, counts in found.items() if counts != first]
    report("decap_count", sum(first.values()) > 0 and not differ,
           f"{describe(first)} in every database and the GDS" if not differ
           else f"{os.path.basename(databases[0])} has {describe(first)}, which {', '.join(differ)} differ from")

    print(f"decap check: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_decap: could not run: {error}")
        sys.exit(1)
