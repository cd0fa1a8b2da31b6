import argparse
import functools
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A layer's hash is the sum over its flattened shapes of g * X^x * Y^y modulo a prime, where
# (x, y) is the lower left corner of the shape's box and g hashes the shape's text form taken
# relative to that corner. Moving a whole cell by (dx, dy) multiplies its sum by X^dx * Y^dy, so
# each cell is hashed once for each orientation it is placed in, and its instances only scale it.
MODULUS = 2**127 - 1
SCHEME = "blake2b-128 outline times X^x Y^y, summed modulo 2^127-1"
X = int.from_bytes(hashlib.blake2b(b"gds digest x", digest_size=16).digest(), "little") % MODULUS
Y = int.from_bytes(hashlib.blake2b(b"gds digest y", digest_size=16).digest(), "little") % MODULUS

ORIENTATIONS = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]
COMPOSED = [[(outer * inner).rot for inner in ORIENTATIONS] for outer in ORIENTATIONS]

HEADER = "# layer datatype name purpose shapes hash"


class DigestError(Exception):
    pass


def kit_layers():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise DigestError("PDK_ROOT is not set, so the kit's layer names cannot be read")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DigestError(f"cannot read the kit's layer properties: {error}")

    names = {}
    for properties in root.iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name is None and source is None:
            continue
        name_match = re.fullmatch(r"(\w+)\.(\w+)", (name or "").strip())
        source_match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
        if not name_match or not source_match:
            raise DigestError(f"cannot parse the kit's layer entry {name!r} at {source!r}")
        key = (int(source_match.group(1)), int(source_match.group(2)))
        names[key] = (name_match.group(1), name_match.group(2))
    if not names:
        raise DigestError(f"no layer names in {path}")
    return names


# the same coordinates recur on every track and row, and a power costs several microseconds
@functools.cache
def x_power(x):
    return pow(X, x, MODULUS)


@functools.cache
def y_power(y):
    return pow(Y, y, MODULUS)


def shift(x, y):
    return x_power(x) * y_power(y) % MODULUS


def term(form, x, y):
    value = int.from_bytes(hashlib.blake2b(form.encode(), digest_size=16).digest(), "little")
    return value * shift(x, y) % MODULUS


def outline_term(outline, trans):
    placed = outline.transformed(trans)
    if isinstance(placed, db.Text):
        position = placed.trans.disp
        return term(f"text {placed.string}", position.x, position.y)
    corner = placed.bbox().p1
    return term(f"polygon {placed.moved(-corner.x, -corner.y)}", corner.x, corner.y)


def shape_outline(shape, cell):
    if shape.is_text():
        return shape.text
    polygon = shape.polygon
    if polygon is None:
        raise DigestError(f"cell {cell.name} holds a shape that is neither area nor text: {shape}")
    return polygon


def read_top(gds):
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise DigestError(f"cannot read {gds}: {error}")
    tops = list(layout.each_top_cell())
    if len(tops) != 1:
        names = ", ".join(layout.cell(index).name for index in tops)
        raise DigestError(f"{gds} has {len(tops)} top cells ({names}), expected one")
    return layout, layout.cell(tops[0])


def flat_sums(layout, top):
    result = {}
    for layer in layout.layer_indexes():
        count = 0
        total = 0
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            outline = shape_outline(iterator.shape(), layout.cell(iterator.cell_index()))
            total += outline_term(outline, iterator.trans())
            count += 1
            iterator.next()
        if count:
            result[layer] = (count, total % MODULUS)
    return result


def has_complex_instances(layout):
    for cell in layout.each_cell():
        for instance in cell.each_inst():
            if instance.is_complex():
                return True
    return False


def hierarchical_sums(layout, top):
    # orientations each cell is seen in from the top
    needed = {top.cell_index(): {0}}
    for index in layout.each_cell_top_down():
        if index not in needed:
            continue
        for instance in layout.cell(index).each_inst():
            rotation = instance.trans.rot
            child = needed.setdefault(instance.cell_index, set())
            child.update(COMPOSED[outer][rotation] for outer in needed[index])

    layers = layout.layer_indexes()
    counts = {}
    sums = {}
    for index in layout.each_cell_bottom_up():
        if index not in needed:
            continue
        cell = layout.cell(index)
        orientations = sorted(needed[index])
        count = {}
        total = {orientation: {} for orientation in orientations}

        # own shapes
        for layer in layers:
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            count[layer] = shapes.size()
            outlines = [shape_outline(shape, cell) for shape in shapes.each()]
            for orientation in orientations:
                trans = ORIENTATIONS[orientation]
                total[orientation][layer] = sum(outline_term(outline, trans) for outline in outlines)

        # placed cells, each array member on its own
        factors = {}
        members = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            for trans in instance.cell_inst.each_trans():
                members[child] = members.get(child, 0) + 1
                for orientation in orientations:
                    placed = ORIENTATIONS[orientation] * trans
                    key = (orientation, child, placed.rot)
                    factors[key] = factors.get(key, 0) + shift(placed.disp.x, placed.disp.y)

        for child, number in members.items():
            for layer, child_count in counts[child].items():
                count[layer] = count.get(layer, 0) + number * child_count
        for (orientation, child, rotation), factor in factors.items():
            into = total[orientation]
            factor %= MODULUS
            for layer, value in sums[(child, rotation)].items():
                into[layer] = into.get(layer, 0) + factor * value

        counts[index] = count
        for orientation in orientations:
            sums[(index, orientation)] = {layer: value % MODULUS for layer, value in total[orientation].items()}

    top_count = counts[top.cell_index()]
    top_sum = sums[(top.cell_index(), 0)]
    return {layer: (top_count[layer], top_sum.get(layer, 0)) for layer in top_count if top_count[layer]}


def digest_gds(gds, flat=False):
    started = time.time()
    layout, top = read_top(gds)
    if not flat and has_complex_instances(layout):
        print(f"{gds} places cells with magnification or odd angles, digested flat")
        flat = True
    sums = flat_sums(layout, top) if flat else hierarchical_sums(layout, top)

    layers = {}
    for layer, (count, value) in sums.items():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        if key in layers:
            raise DigestError(f"{gds} holds layer {info.layer}/{info.datatype} twice")
        layers[key] = (count, f"{value:032x}")
    elapsed = time.time() - started
    shapes = sum(count for count, _ in layers.values())
    print(f"digest of {gds}: top {top.name}, {len(layers)} layers, {shapes} shapes, {elapsed:.1f} s")
    return {"top": top.name, "dbu": f"{layout.dbu:g}", "hash": SCHEME, "layers": layers}


def layer_label(key, names):
    name, purpose = names.get(key, ("-", "-"))
    return f"{name} {purpose} {key[0]}/{key[1]}"


def write_digest(digest, path, command, names):
    lines = [
        f"# generated by {command}",
        f"# top {digest['top']}",
        f"# dbu {digest['dbu']}",
        f"# hash {digest['hash']}",
        HEADER,
    ]
    for key in sorted(digest["layers"]):
        count, value = digest["layers"][key]
        name, purpose = names.get(key, ("-", "-"))
        lines.append(f"{key[0]:>3} {key[1]:>2} {name:<14} {purpose:<9} {count:>9} {value}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def read_digest(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DigestError(f"cannot read the digest {path}: {error}")
    if not lines or not lines[0].startswith("# generated by "):
        raise DigestError(f"{path} does not begin with the digest's generated line")

    digest = {"layers": {}}
    for number, line in enumerate(lines[1:], start=2):
        header = re.fullmatch(r"# (top|dbu|hash) (.+)", line)
        fields = line.split()
        if header:
            digest[header.group(1)] = header.group(2)
        elif line == HEADER:
            continue
        elif (len(fields) == 6 and fields[0].isdigit() and fields[1].isdigit() and fields[4].isdigit()
              and re.fullmatch(r"[0-9a-f]{32}", fields[5])):
            key = (int(fields[0]), int(fields[1]))
            if key in digest["layers"]:
                raise DigestError(f"{path} line {number}: layer {key[0]}/{key[1]} twice")
            digest["layers"][key] = (int(fields[4]), fields[5])
        else:
            raise DigestError(f"{path} line {number} not understood: {line!r}")

    for field in ("top", "dbu", "hash"):
        if field not in digest:
            raise DigestError(f"{path} has no {field} line")
    if not digest["layers"]:
        raise DigestError(f"{path} lists no layer")
    if digest["hash"] != SCHEME:
        raise DigestError(f"{path} was made with another hash ({digest['hash']})")
    return digest


def compare(gds_digest, reference, may_differ, names):
    layer_numbers = {}
    for (layer, _), (name, _) in names.items():
        layer_numbers.setdefault(name, set()).add(layer)
    unknown = [name for name in may_differ if name not in layer_numbers]
    if unknown:
        raise DigestError(f"--may-differ names no layer of the kit: {' '.join(unknown)}")
    allowed = set().union(*(layer_numbers[name] for name in may_differ))

    problems = []
    if gds_digest["top"] != reference["top"]:
        problems.append(f"top cell {gds_digest['top']}, {reference['top']} in the digest")
    if gds_digest["dbu"] != reference["dbu"]:
        problems.append(f"database unit {gds_digest['dbu']}, {reference['dbu']} in the digest")

    masks = []
    outside = []
    for key in sorted(set(gds_digest["layers"]) | set(reference["layers"])):
        here = gds_digest["layers"].get(key)
        there = reference["layers"].get(key)
        if here == there:
            continue
        shapes_here = f"{here[0]} shapes in the GDS" if here else "absent from the GDS"
        shapes_there = f"{there[0]} in the digest" if there else "absent from the digest"
        scope = "may differ" if key[0] in allowed else "outside --may-differ"
        line = f"{layer_label(key, names)}: {shapes_here}, {shapes_there}, {scope}"
        masks.append(line)
        if key[0] not in allowed:
            outside.append(layer_label(key, names))
    return problems, masks, outside


def write_report(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def run_compare(arguments):
    header = [
        f"gds: {arguments.gds}",
        f"digest: {arguments.digest}",
        f"may differ: {' '.join(arguments.may_differ) or 'none'}",
    ]
    try:
        names = kit_layers()
        reference = read_digest(arguments.digest)
        digest = digest_gds(arguments.gds, arguments.flat)
        problems, masks, outside = compare(digest, reference, arguments.may_differ, names)
    except DigestError as error:
        print(f"digest: FAIL {error}")
        if arguments.report:
            write_report(arguments.report, header + ["", f"error: {error}", "", "digest: FAIL"])
        return 1

    for line in problems + masks:
        print(line)
    failed = bool(problems or outside)
    compared = len(set(digest["layers"]) | set(reference["layers"]))
    if failed:
        verdict = f"digest: FAIL {len(outside)} of {compared} layers changed outside --may-differ"
        if problems:
            verdict += f", {'; '.join(problems)}"
    elif masks:
        verdict = f"digest: PASS {compared} layers, {len(masks)} changed, all named by --may-differ"
    else:
        verdict = f"digest: PASS {compared} layers, none changed"
    print(verdict)

    if arguments.report:
        lines = header + [f"layers: {compared}, {len(masks)} changed", ""]
        lines += [f"error: {problem}" for problem in problems]
        lines += ["masks"] + (masks or ["none"]) + ["", "digest: FAIL" if failed else "digest: PASS"]
        write_report(arguments.report, lines)
    return 1 if failed else 0


def run_write(arguments):
    command = f"scripts/gds_digest.py write {arguments.gds} {arguments.output}"
    try:
        names = kit_layers()
        digest = digest_gds(arguments.gds, arguments.flat)
    except DigestError as error:
        print(f"digest: FAIL {error}")
        return 1
    write_digest(digest, arguments.output, command, names)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write")
    write.add_argument("gds")
    write.add_argument("output")
    write.add_argument("--flat", action="store_true", help="hash every flattened shape on its own")

    check = commands.add_parser("compare")
    check.add_argument("gds")
    check.add_argument("digest")
    check.add_argument("--may-differ", nargs="*", action="extend", default=[], metavar="NAME")
    check.add_argument("--report")
    check.add_argument("--flat", action="store_true", help="hash every flattened shape on its own")

    arguments = parser.parse_args()
    if arguments.command == "write":
        return run_write(arguments)
    return run_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
