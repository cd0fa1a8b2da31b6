#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
ECO = "build/eco"
SOURCE = ECO + "/src"
CASES = SOURCE + "/tests/cases"
COPIED = ["rtl", "tb", "tests", "model", "doc/interface.rst", "design.json"]


def fail(message):
    print("ECO COPY FAIL: " + message)
    sys.exit(1)


def copy_tree(source):
    if os.path.exists(source):
        shutil.rmtree(source)
    os.makedirs(source)
    for name in COPIED:
        if not os.path.exists(name):
            fail("no %s in the repository" % name)
        target = os.path.join(source, name)
        if os.path.isdir(name):
            shutil.copytree(name, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(name, target)


# fuzz is refused outright, since patch applies a fuzzy hunk with exit status 0
def apply_patches(source, patches):
    if not patches:
        fail("no patch in eco/")
    for name in patches:
        result = subprocess.run(
            ["patch", "-p1", "--no-backup-if-mismatch", "--forward", "--batch", "--fuzz=0",
             "--reject-file=-", "-i", os.path.join(ROOT, name)],
            cwd=source, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
            stderr=subprocess.STDOUT, text=True)
        output = result.stdout
        sys.stdout.write(output)
        if result.returncode != 0 or "FAILED" in output or "fuzz" in output:
            fail("%s does not apply cleanly to the copy in %s (patch exit status %d)"
                 % (name, source, result.returncode))
        print("applied %s" % name)


def in_copy(path):
    return SOURCE + "/" + path


def rewrite_design(design):
    design["files"] = [in_copy(path) for path in design["files"]]
    design["inc"] = [in_copy(path) for path in design["inc"]]
    if design.get("verilog"):
        design["verilog"] = [in_copy(path) for path in design["verilog"]]

    bench = design["bench"]
    bench["files"] = [in_copy(path) for path in bench["files"]]
    # the bench includes its headers by their path from the project root, so the
    # copy's root leads the include path to keep the repository's headers out
    bench["inc"] = [SOURCE] + [in_copy(path) for path in bench["inc"]]
    bench["data"] = [in_copy(path) for path in bench["data"]]
    bench["plusargs"] = [entry + " +cases=" + CASES for entry in bench["plusargs"]]

    for key in ("spec", "model"):
        if design.get(key):
            design[key] = in_copy(design[key])
    return design


def main():
    global ECO, SOURCE, CASES
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", action="append", help="a patch to apply after eco/*.patch, in the order given")
    parser.add_argument("--out", default=ECO, help="folder for the copy (src) and its design.json")
    args = parser.parse_args()
    os.chdir(ROOT)
    ECO = args.out
    SOURCE = ECO + "/src"
    CASES = SOURCE + "/tests/cases"
    patches = sorted(glob.glob("eco/*.patch")) + (args.patch or [])
    for name in patches:
        if not os.path.isfile(name):
            fail("no patch %s" % name)

    # a copy that fails must leave no design file behind for sign-off to read
    design_file = os.path.join(ECO, "design.json")
    if os.path.exists(design_file):
        os.remove(design_file)
    copy_tree(SOURCE)
    apply_patches(SOURCE, patches)

    with open("design.json") as base:
        design = rewrite_design(json.load(base))
    named = design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["spec"], design["model"]]
    for path in named:
        if not os.path.exists(path):
            fail("%s, named in the rewritten design.json, is not in the copy" % path)
    if not os.path.isdir(CASES):
        fail("no case folder %s in the copy" % CASES)

    with open(design_file, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("wrote %s and %s/design.json" % (SOURCE, ECO))


if __name__ == "__main__":
    main()
