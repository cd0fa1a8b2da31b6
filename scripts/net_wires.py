import argparse
import re
import sys

import odb


class CannotExport(Exception):
    pass


def rectangles(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not shape.isVia():
                yield shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
                continue
            via = shape.getTechVia() or shape.getVia()
            x, y = shape.getViaXY()
            for box in via.getBoxes():
                yield box.getTechLayer(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()


def main():
    parser = argparse.ArgumentParser(description="routed wire rectangles of listed nets, or of every signal net, in um")
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--nets", help="file with one net name a line; without it every signal and clock net")
    args = parser.parse_args()

    try:
        db = odb.dbDatabase.create()
        try:
            odb.read_db(db, args.database)
        except Exception as error:
            raise CannotExport(f"cannot read {args.database}: {error}")
        block = db.getChip().getBlock() if db.getChip() else None
        if block is None:
            raise CannotExport(f"{args.database} holds no block")
        units = block.getDbUnitsPerMicron()

        if args.nets:
            try:
                with open(args.nets) as stream:
                    names = [line.strip() for line in stream if line.strip()]
            except OSError as error:
                raise CannotExport(f"cannot read {args.nets}: {error}")
            if not names:
                raise CannotExport(f"{args.nets} lists no net")
            nets = []
            for name in names:
                # the timer's names leave the database's escapes on bus brackets out
                net = block.findNet(name) or block.findNet(re.sub(r"([\[\]])", r"\\\1", name))
                if net is None:
                    raise CannotExport(f"no net {name} in {args.database}")
                if net.getWire() is None:
                    raise CannotExport(f"net {name} has no routed wire")
                nets.append(net)
        else:
            nets = [net for net in block.getNets()
                    if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None]
            if not nets:
                raise CannotExport(f"{args.database} has no routed signal net")

        count = 0
        with open(args.output, "w") as stream:
            for net in nets:
                for layer, x0, y0, x1, y1 in rectangles(net):
                    if layer.getType() != "ROUTING":
                        continue
                    stream.write(f"{layer.getName()} {x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}\n")
                    count += 1
        print(f"net wires: {count} rectangles of {len(nets)} nets in {args.output}")
        return 0
    except CannotExport as error:
        print(f"cannot export: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
