import odb


class EcoError(Exception):
    pass


# Wires of a routed database as lists of operations, which can be edited and written back, and
# the shapes that they and everything else draw near a box
class WireEditor:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.wires_of = {}
        self.delta = {"removed": [], "added": []}

    # the patches' offsets, which the decoder does not give out
    def raw_rects(self, wire):
        rects = []
        index = 0
        while index < wire.length():
            if wire.getOpcode(index) & 0x1F == 14:
                rects.append(tuple(wire.getData(index + offset) for offset in range(4)))
                index += 4
            else:
                index += 1
        return rects

    def decode(self, net):
        wire = net.getWire()
        if wire is None:
            return []
        rects = iter(self.raw_rects(wire))
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        operations = []
        while True:
            code = decoder.next()
            if code == decoder.END_DECODE:
                break
            if code == decoder.PATH:
                operations.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
            elif code == decoder.JUNCTION:
                operations.append(["junction", decoder.getJunctionValue(), decoder.getWireType()])
            elif code == decoder.POINT:
                x, y = decoder.getPoint()
                operations.append(["point", x, y, decoder.getJunctionId()])
            elif code == decoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                operations.append(["point_ext", x, y, ext, decoder.getJunctionId()])
            elif code == decoder.TECH_VIA:
                operations.append(["tech_via", decoder.getTechVia().getName()])
            elif code == decoder.RECT:
                operations.append(["rect", *next(rects)])
            elif code == decoder.ITERM:
                operations.append(["iterm", decoder.getITerm()])
            elif code == decoder.BTERM:
                operations.append(["bterm", decoder.getBTerm()])
            elif code == decoder.RULE:
                operations.append(["rule"])
            else:
                raise EcoError(f"net {net.getName()}: wire operation {code} is not handled")
        return operations

    def encode(self, net, operations):
        if any(operation[0] == "rule" for operation in operations):
            raise EcoError(f"net {net.getName()} has a non-default rule, which the re-encoder does not keep")
        wire = net.getWire()
        if wire is None:
            wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        junctions = {}
        for operation in operations:
            kind = operation[0]
            if kind == "path":
                encoder.newPath(self.tech.findLayer(operation[1]), operation[2])
            elif kind == "junction":
                encoder.newPath(junctions[operation[1]], operation[2])
            elif kind == "point":
                junctions[operation[3]] = encoder.addPoint(operation[1], operation[2])
            elif kind == "point_ext":
                junctions[operation[4]] = encoder.addPoint(operation[1], operation[2], operation[3])
            elif kind == "tech_via":
                encoder.addTechVia(self.tech.findVia(operation[1]))
            elif kind == "rect":
                encoder.addRect(*operation[1:5])
            elif kind == "iterm":
                encoder.addITerm(operation[1])
            elif kind == "bterm":
                encoder.addBTerm(operation[1])
        encoder.end()


    # Shapes of a decoded wire: segments as the router draws them (default width, half-width
    # extensions), via pads and cuts, and patches. Each is (layer, x0, y0, x1, y1, what).
    def geometry(self, operations):
        shapes = []
        layer = None
        last = None
        for operation in operations:
            kind = operation[0]
            if kind == "path":
                layer = operation[1]
                last = None
            elif kind == "junction":
                last = None
            elif kind in ("point", "point_ext"):
                x, y = operation[1], operation[2]
                if last is not None and (x, y) != (last[0], last[1]):
                    width = self.tech.findLayer(layer).getWidth()
                    half = width // 2
                    ext0 = half if last[2] is None else last[2]
                    ext1 = half if kind == "point" else operation[3]
                    if y == last[1]:
                        x0, x1 = sorted((last[0], x))
                        low, high = (ext0, ext1) if last[0] <= x else (ext1, ext0)
                        shapes.append((layer, x0 - low, y - half, x1 + high, y + half, "segment"))
                    else:
                        y0, y1 = sorted((last[1], y))
                        low, high = (ext0, ext1) if last[1] <= y else (ext1, ext0)
                        shapes.append((layer, x - half, y0 - low, x + half, y1 + high, "segment"))
                last = (x, y, operation[3] if kind == "point_ext" else None)
            elif kind == "tech_via":
                via = self.tech.findVia(operation[1])
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                                   last[0] + box.xMax(), last[1] + box.yMax(), "via " + operation[1]))
                bottom = via.getBottomLayer().getName()
                layer = via.getTopLayer().getName() if layer == bottom else bottom
            elif kind == "rect":
                shapes.append((layer, last[0] + operation[1], last[1] + operation[2],
                               last[0] + operation[3], last[1] + operation[4], "patch"))
        return shapes

    def overlaps(self, a, b, gap=0):
        return a[1] - gap < b[3] and b[1] - gap < a[3] and a[2] - gap < b[4] and b[2] - gap < a[4]


    # Everything else on a layer near a box: other nets' wires, supply wires, and the pins and
    # obstructions of the cells there. Wires are decoded once for all nets.

    def all_wires(self):
        if not self.wires_of:
            for net in self.block.getNets():
                if net.getSigType() in ("POWER", "GROUND"):
                    continue
                self.wires_of[net.getName()] = self.geometry(self.decode(net))
        return self.wires_of

    def neighbours(self, layer, box, own):
        found = []
        for name, shapes in self.all_wires().items():
            if name == own:
                continue
            for shape in shapes:
                if shape[0] == layer and self.overlaps(shape, box):
                    found.append((name,) + shape)
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia():
                        via = sbox.getTechVia() or sbox.getBlockVia()
                        names = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    else:
                        names = (sbox.getTechLayer().getName(),)
                    if layer in names:
                        shape = (layer, sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), "supply")
                        if self.overlaps(shape, box):
                            found.append((net.getName(),) + shape)
        for inst in self.block.getInsts():
            outline = inst.getBBox()
            if outline.xMax() < box[1] or outline.xMin() > box[3] or outline.yMax() < box[2] or outline.yMin() > box[4]:
                continue
            origin_x, origin_y = inst.getOrigin()
            orient = inst.getOrient()
            if orient not in ("R0", "MX", "MY", "R180"):
                raise EcoError(f"{inst.getName()}: orientation {orient} is not handled")
            sign_x = -1 if orient in ("MY", "R180") else 1
            sign_y = -1 if orient in ("MX", "R180") else 1
            master = inst.getMaster()
            pieces = [(f"{inst.getName()}/obs", obstruction) for obstruction in master.getObstructions()]
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    pieces += [(f"{inst.getName()}/{mterm.getName()}", geometry_box) for geometry_box in mpin.getGeometry()]
            for owner, piece in pieces:
                if piece.getTechLayer() is None or piece.getTechLayer().getName() != layer:
                    continue
                xs = sorted(origin_x + sign_x * value for value in (piece.xMin(), piece.xMax()))
                ys = sorted(origin_y + sign_y * value for value in (piece.yMin(), piece.yMax()))
                shape = (layer, xs[0], ys[0], xs[1], ys[1], "cell")
                if self.overlaps(shape, box):
                    found.append((owner,) + shape)
        return found

    def clear(self, net_name, shapes, space):
        blocked = []
        for shape in shapes:
            wide = (shape[0], shape[1] - space, shape[2] - space, shape[3] + space, shape[4] + space, shape[5])
            for other in self.neighbours(shape[0], wide, net_name):
                if self.overlaps(other[1:], wide):
                    blocked.append(other)
        return blocked



    def record_change(self, net, before, after):
        old = [shape for shape in self.geometry(before)]
        new = [shape for shape in self.geometry(after)]
        self.delta["removed"] += [{"net": net.getName(), "layer": s[0], "box": s[1:5], "what": s[5]} for s in old if s not in new]
        self.delta["added"] += [{"net": net.getName(), "layer": s[0], "box": s[1:5], "what": s[5]} for s in new if s not in old]
