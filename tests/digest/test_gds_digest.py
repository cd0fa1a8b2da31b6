import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "gds_digest.py")

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_FILL = (10, 22)
METAL5 = (67, 0)
TOP_METAL1 = (126, 0)
TEXT = (63, 0)


def build(reverse=False, via_name="via1_cell", fill_name="fill_cell", change=None):
    layout = db.Layout()
    layout.dbu = 0.001
    order = (lambda items: list(reversed(items))) if reverse else list

    def layer(key):
        return layout.layer(*key)

    # cells, in either order
    cells = {}
    for name in order(["fdbaq_chip", "inv", via_name, fill_name]):
        cells[name] = layout.create_cell(name)
    top, inv, via, fill = cells["fdbaq_chip"], cells["inv"], cells[via_name], cells[fill_name]

    via_shapes = [
        (VIA1, db.Box(-95, -95, 95, 95)),
        (METAL1, db.Box(-150, -95, 150, 95)),
        (METAL2, db.Box(-95, -150, 95, 150)),
    ]
    inv_shapes = [
        (METAL1, db.Polygon([db.Point(0, 0), db.Point(0, 900), db.Point(300, 900), db.Point(300, 400),
                             db.Point(700, 400), db.Point(700, 0)])),
        (METAL1, db.Path([db.Point(100, 1200), db.Point(900, 1200), db.Point(900, 1700)], 160)),
        (METAL2, db.Box(200, 200, 400, 1500)),
        (TEXT, db.Text("A", db.Trans(db.Vector(150, 150)))),
    ]
    fill_shapes = [(METAL2_FILL, db.Box(0, 0, 1000, 1000))]
    top_shapes = [
        (METAL5, db.Box(0, 0, 2000, 400)),
        (METAL5, db.Box(3000, 5000, 3400, 9000)),
        (METAL5, db.Path([db.Point(-500, 10000), db.Point(8000, 10000)], 400)),
        (TEXT, db.Text("VDD", db.Trans(db.Vector(1000, 200)))),
    ]
    if change:
        change(inv_shapes, via_shapes, fill_shapes, top_shapes)
    for cell, shapes in ((via, via_shapes), (inv, inv_shapes), (fill, fill_shapes), (top, top_shapes)):
        for key, shape in order(shapes):
            cell.shapes(layer(key)).insert(shape)

    inv.insert(db.CellInstArray(via.cell_index(), db.Trans(1, False, 500, 1200)))

    # every orientation of the cell, one via each, a fill array and a via array
    instances = []
    for code in range(8):
        place = db.Trans(code % 4, code >= 4, 5000 * code, 20000)
        instances.append(db.CellInstArray(inv.cell_index(), place))
        instances.append(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(5000 * code + 150, 20150))))
    instances.append(db.CellInstArray(fill.cell_index(), db.Trans(db.Vector(-9000, -9000)),
                                      db.Vector(2000, 0), db.Vector(0, 2000), 3, 2))
    instances.append(db.CellInstArray(via.cell_index(), db.Trans(1, True, 40000, 0),
                                      db.Vector(480, 0), db.Vector(0, 480), 4, 3))
    for instance in order(instances):
        top.insert(instance)
    return layout


def write_gds(layout, path, timestamps=True):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = timestamps
    layout.write(path, options)
    return path


def move_metal5(inv_shapes, via_shapes, fill_shapes, top_shapes):
    key, box = top_shapes[1]
    top_shapes[1] = (key, box.moved(100, 0))


def widen_metal2(inv_shapes, via_shapes, fill_shapes, top_shapes):
    via_shapes[2] = (METAL2, db.Box(-95, -200, 95, 200))
    fill_shapes.append((METAL2_FILL, db.Box(1200, 0, 1800, 600)))


def add_top_metal1(inv_shapes, via_shapes, fill_shapes, top_shapes):
    top_shapes.append((TOP_METAL1, db.Box(0, 0, 5000, 5000)))


class GdsDigestTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.reference = write_gds(build(), self.path("reference.gds"))
        self.digest = self.path("reference.digest")
        self.run_script("write", self.reference, self.digest, expect=0)

    def path(self, name):
        return os.path.join(self.folder.name, name)

    def run_script(self, *arguments, expect):
        result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)
        self.assertEqual(result.returncode, expect, result.stdout + result.stderr)
        return result.stdout

    def digest_lines(self, gds, *options):
        out = self.path("lines.digest")
        self.run_script("write", gds, out, *options, expect=0)
        with open(out) as digest:
            return digest.read().splitlines()[1:]

    def compare(self, gds, *may_differ, expect, digest=None):
        report = self.path("report.txt")
        if os.path.exists(report):
            os.remove(report)
        output = self.run_script("compare", gds, digest or self.digest, "--report", report,
                                 "--may-differ", *may_differ, expect=expect)
        with open(report) as text:
            return output, text.read().splitlines()

    def test_record_order_cell_names_and_date_stamps(self):
        other = write_gds(build(reverse=True, via_name="VIA_M1M2_1", fill_name="Met2_S_FILL_CELL"),
                          self.path("other.gds"), timestamps=False)
        with open(self.reference, "rb") as first, open(other, "rb") as second:
            self.assertNotEqual(first.read(), second.read())
        self.assertEqual(self.digest_lines(self.reference), self.digest_lines(other))
        output, report = self.compare(other, expect=0)
        self.assertEqual(report[-1], "digest: PASS")
        self.assertIn("masks", report)
        self.assertEqual(report[report.index("masks") + 1], "none")

    def test_flattened_copy_and_flat_hash_agree(self):
        layout = build()
        layout.flatten(layout.top_cell().cell_index(), -1, True)
        flattened = write_gds(layout, self.path("flat.gds"))
        hierarchical = self.digest_lines(self.reference)
        self.assertEqual(hierarchical, self.digest_lines(flattened))
        self.assertEqual(hierarchical, self.digest_lines(self.reference, "--flat"))
        self.assertEqual(hierarchical, self.digest_lines(flattened, "--flat"))

    def test_digest_file_lines(self):
        lines = self.digest_lines(self.reference)
        self.assertIn("# top fdbaq_chip", lines)
        rows = [line.split() for line in lines if not line.startswith("#")]
        self.assertEqual([(int(row[0]), int(row[1])) for row in rows],
                         sorted([METAL1, METAL2, METAL2_FILL, VIA1, METAL5, TEXT]))
        counts = {(int(row[0]), int(row[1])): (row[2], row[3], int(row[4])) for row in rows}
        self.assertEqual(counts[METAL1], ("Metal1", "drawing", 8 * 3 + 8 + 12))
        self.assertEqual(counts[METAL2_FILL], ("Metal2", "filler", 6))
        self.assertEqual(counts[METAL5], ("Metal5", "drawing", 3))

    def test_moved_metal5_shape_fails(self):
        moved = write_gds(build(change=move_metal5), self.path("moved.gds"))
        output, report = self.compare(moved, "Metal1", "Metal2", "Via1", expect=1)
        self.assertIn("Metal5 drawing 67/0: 3 shapes in the GDS, 3 in the digest, outside --may-differ", output)
        self.assertIn("digest: FAIL 1 of 6 layers changed outside --may-differ", output)
        self.assertEqual(report[-1], "digest: FAIL")

    def test_change_on_may_differ_layer_passes_and_is_listed(self):
        widened = write_gds(build(change=widen_metal2), self.path("widened.gds"))
        output, report = self.compare(widened, "Metal2", expect=0)
        masks = report[report.index("masks") + 1:-2]
        self.assertEqual(masks, [
            "Metal2 drawing 10/0: 36 shapes in the GDS, 36 in the digest, may differ",
            "Metal2 filler 10/22: 12 shapes in the GDS, 6 in the digest, may differ",
        ])
        self.assertEqual(report[-1], "digest: PASS")
        self.compare(widened, "Metal1", "Via1", expect=1)

    def test_layer_in_one_only_fails(self):
        added = write_gds(build(change=add_top_metal1), self.path("added.gds"))
        output, report = self.compare(added, "Metal5", expect=1)
        self.assertIn("TopMetal1 drawing 126/0: 1 shapes in the GDS, absent from the digest, outside --may-differ", output)
        self.compare(added, "TopMetal1", expect=0)

    def test_unreadable_digest_fails(self):
        missing = self.path("missing.digest")
        output, report = self.compare(self.reference, digest=missing, expect=1)
        self.assertTrue(output.startswith("digest: FAIL cannot read the digest"), output)
        self.assertEqual(report[-1], "digest: FAIL")

        with open(self.digest) as source:
            lines = source.read().splitlines()
        damaged = {
            "empty.digest": [],
            "headless.digest": lines[1:],
            "short_hash.digest": lines[:-1] + [lines[-1][:-1]],
            "extra_word.digest": lines + ["67 0 Metal5 drawing 3"],
            "no_layers.digest": lines[:5],
        }
        for name, content in damaged.items():
            with self.subTest(name):
                with open(self.path(name), "w") as target:
                    target.write("\n".join(content) + "\n")
                output, report = self.compare(self.reference, digest=self.path(name), expect=1)
                self.assertIn("digest: FAIL", output)
                self.assertEqual(report[-1], "digest: FAIL")

    def test_unknown_layer_name_fails(self):
        output, report = self.compare(self.reference, "Metal9", expect=1)
        self.assertIn("--may-differ names no layer of the kit: Metal9", output)


if __name__ == "__main__":
    unittest.main()
