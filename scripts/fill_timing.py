import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as kdb

HERE = os.path.dirname(os.path.abspath(__file__))

# fill datatype and the layers that carry it, by GDS number and LEF name
FILL_DATATYPE = 22
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

# Sign-off extracts once and scales every capacitance in the SPEF's unit line; setup is read at
# slow and hold at fast
CORNERS = {"slow": ("slow_1p08V_125C", 1.12, "max"), "fast": ("fast_1p32V_m40C", 0.88, "min")}
CHECKS = {"max": (("setup", "0", "setup"), ("output setup", "1", "output setup")),
          "min": (("hold", "0", "hold"), ("output hold", "1", "output hold"))}

# database units per micron, which the extraction checks against the database
UNITS = 1000

SPEF_NAME = re.compile(r"^\*(\d+) (\S+)$")
SPEF_NET = re.compile(r"^\*D_NET (\S+) ([0-9.eE+-]+)$")


class CannotRun(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"no {what} at {path}")
    return path


def fill_shapes(gds, odb_units, path):
    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {gds}: {error}")
    top = layout.top_cell()
    scale = layout.dbu * odb_units
    counts = {}
    with open(path, "w") as stream:
        for number, name in FILL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                continue
            region = kdb.Region(top.begin_shapes_rec(index))
            odd = region.non_rectangles().count()
            if odd:
                raise CannotRun(f"{gds}: {odd} fill shapes on {name} are not rectangles")
            area = 0
            for polygon in region.each():
                box = polygon.bbox()
                corners = [box.left * scale, box.bottom * scale, box.right * scale, box.top * scale]
                if any(abs(value - round(value)) > 1e-6 for value in corners):
                    raise CannotRun(f"{gds}: a fill shape on {name} is off the database grid")
                stream.write(f"{name} {' '.join(str(round(value)) for value in corners)}\n")
                area += box.area()
            counts[name] = (region.count(), area * layout.dbu ** 2)
    if not any(count for count, _ in counts.values()):
        raise CannotRun(f"{gds} holds no fill ({FILL_DATATYPE}) on any metal layer")
    return counts


def cut_resistances(lef):
    found = {}
    layer = kind = None
    with open(need(lef, "technology LEF")) as stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, kind = words[1], None
            elif words[:1] == ["TYPE"] and layer:
                kind = words[1]
            elif words[:1] == ["RESISTANCE"] and kind == "CUT" and len(words) == 2:
                found[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = kind = None
    if not found:
        raise CannotRun(f"{lef} gives no cut layer a RESISTANCE")
    return found


def run(command, log, marker, env):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=os.path.dirname(log))
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or marker not in text:
        raise CannotRun(f"{os.path.basename(command[-1])} ended with {result.returncode} and without '{marker}': see {log}")


def extract(odb, shapes, spef, rules, cuts):
    env = dict(os.environ, FILL_ODB=odb, FILL_SHAPES=shapes or "", FILL_UNITS=str(UNITS), FILL_SPEF=spef, FILL_RULES=rules,
               FILL_CUTS=" ".join(f"{name} {ohms}" for name, ohms in cuts.items()))
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "fill_extract.tcl")],
        os.path.splitext(spef)[0] + ".log", "fill extraction: done", env)


def net_caps(spef):
    names = {}
    caps = {}
    in_map = False
    with open(need(spef, "SPEF")) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line == "*NAME_MAP":
                in_map = True
                continue
            if in_map:
                match = SPEF_NAME.match(line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    continue
                if line.strip() and not line.startswith("*PORTS") and not line.startswith("*D_NET"):
                    raise CannotRun(f"{spef} line {number}: cannot read '{line}' in the name map")
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                match = SPEF_NET.match(line)
                if not match:
                    raise CannotRun(f"{spef} line {number}: cannot read '{line}'")
                key = match.group(1).lstrip("*")
                caps[names.get(key, plain(match.group(1)))] = float(match.group(2))
    if not caps:
        raise CannotRun(f"{spef} holds no net")
    return caps


def corner_copy(spef, scale, copy):
    with open(spef) as source, open(copy, "w") as target:
        found = False
        for line in source:
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    raise CannotRun(f"{spef} has '{line.strip()}', not a 1 PF unit")
                line = f"*C_UNIT {scale} PF\n"
                found = True
            target.write(line)
    if not found:
        raise CannotRun(f"{spef} has no capacitance unit line")


def corner_libraries(config, corner):
    with open(need(config, "sign-off configuration"), "rb") as stream:
        settings = tomllib.load(stream)
    for entry in settings.get("corner", []):
        if entry.get("name") == corner:
            extra = [os.path.expandvars(path) for path in entry.get("extra_lib", [])]
            break
    else:
        raise CannotRun(f"{config} has no corner {corner}")
    cells = os.path.join(os.environ["FLOW_HOME"], f"platforms/ihp-sg13g2/lib/sg13g2_stdcell_{corner}.lib")
    return [need(path, "Liberty file") for path in [cells] + extra]


def read_timing(path):
    slacks = {"max": {}, "min": {}}
    nets = {"max": {}, "min": {}}
    worst = {}
    lags = {}
    ended = False
    with open(need(path, "timing table")) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise CannotRun(f"{path} line {number}: text after the end")
            if fields[0] == "slack" and len(fields) == 7 and fields[1] in slacks:
                _, side, role, port, value, endpoint, start = fields
                if endpoint not in slacks[side] or float(value) < slacks[side][endpoint][2]:
                    slacks[side][endpoint] = (role, port, float(value), start)
            elif fields[0] == "net" and len(fields) == 4 and fields[1] in nets:
                nets[fields[1]].setdefault(fields[2], set()).add(fields[3])
            elif fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "lag" and len(fields) == 3:
                lags[fields[1]] = float(fields[2])
            elif fields == ["end"]:
                ended = True
            else:
                raise CannotRun(f"{path} line {number}: cannot read '{line.rstrip()}'")
    if not ended or set(worst) != {"max", "min"} or not slacks["max"] or not slacks["min"]:
        raise CannotRun(f"{path} is incomplete")
    return {"slacks": slacks, "nets": nets, "worst": worst, "lags": lags}


def worst_of(slacks, role, port):
    found = [(value, endpoint) for endpoint, (kind, is_port, value, _) in slacks.items() if kind == role and is_port == port]
    if not found:
        raise CannotRun(f"no {role} check in the timing")
    return min(found)


def main():
    parser = argparse.ArgumentParser(description="slow-corner setup and fast-corner hold with the GDS metal fill extracted")
    parser.add_argument("--odb", required=True, help="routed database, as sign-off extracts it")
    parser.add_argument("--gds", action="append", default=[], metavar="LABEL=GDS", help="filled GDS, once for each fill")
    parser.add_argument("--out", required=True, help="folder for every output")
    parser.add_argument("--reference", help="sign-off's nominal SPEF, which the extraction without fill must reproduce")
    parser.add_argument("--root", default=os.path.dirname(HERE), help="project root that the constraints are read from")
    parser.add_argument("--config", default=None, help="sign-off configuration with the corners' libraries")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    parser.add_argument("--paths", type=int, default=200, help="worst endpoints of each check whose nets are listed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--critical", help="file for the nets of the worst paths without fill, one a line")
    parser.add_argument("--critical-load", type=float, metavar="FF",
                        help="list only the critical nets that the first fill loads by at least this much")
    args = parser.parse_args()

    try:
        for name in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(name):
                raise CannotRun(f"{name} is not set")
        odb = need(os.path.abspath(args.odb), "database")
        root = os.path.abspath(args.root)
        config = os.path.abspath(args.config or os.path.join(root, "signoff/fdbaq_chip.toml"))
        rules = need(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"),
                     "extraction rules")
        cuts = cut_resistances(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"))
        fills = {}
        for item in args.gds:
            label, _, path = item.partition("=")
            if not re.fullmatch(r"\w+", label) or label == "none" or not path:
                raise CannotRun(f"'{item}' is not LABEL=GDS with a word as the label")
            fills[label] = need(os.path.abspath(path), "GDS")
        reference = need(os.path.abspath(args.reference), "reference SPEF") if args.reference else None
        if args.critical_load is not None and not fills:
            raise CannotRun("--critical-load needs a fill")
        for mode in args.modes:
            need(os.path.join(root, "constraints", f"{mode}.sdc"), f"constraints of mode {mode}")
        libraries = {corner: corner_libraries(config, name) for corner, (name, _, _) in CORNERS.items()}
        out = os.path.abspath(args.out)
        os.makedirs(os.path.join(out, "timing"), exist_ok=True)

        # fill shapes, in database units
        shapes = {}
        for label, gds in fills.items():
            shapes[label] = os.path.join(out, f"fill_{label}.txt")
            counts = fill_shapes(gds, UNITS, shapes[label])
            for name, (count, area) in counts.items():
                print(f"fill {label}: {name} {count} shapes, {area / 1e6:.3f} mm2")

        # extraction without and with each fill, in parallel
        spefs = {"none": os.path.join(out, "extract_none.spef")}
        spefs.update({label: os.path.join(out, f"extract_{label}.spef") for label in fills})
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = [pool.submit(extract, odb, shapes.get(label), spef, rules, cuts) for label, spef in spefs.items()]
            for job in jobs:
                job.result()
        caps = {label: net_caps(spef) for label, spef in spefs.items()}
        if reference:
            signed = net_caps(reference)
            differ = [net for net in signed if abs(signed[net] - caps["none"].get(net, -1.0)) > 1e-9]
            if differ or len(signed) != len(caps["none"]):
                raise CannotRun(f"the extraction without fill differs from {reference} on {len(differ)} nets")
            print(f"extraction without fill: {len(signed)} nets as in {reference}")

        # one timing session for each fill, mode and corner
        tasks = []
        for label, spef in spefs.items():
            for corner, (name, scale, _) in CORNERS.items():
                copy = os.path.join(out, f"extract_{label}_{corner}.spef")
                corner_copy(spef, scale, copy)
                for mode in args.modes:
                    tasks.append((label, mode, corner, copy))

        def session(task):
            label, mode, corner, spef = task
            table = os.path.join(out, "timing", f"{label}_{mode}_{corner}.tsv")
            env = dict(os.environ, FILL_LIBS=" ".join(libraries[corner]), FILL_ODB=odb, FILL_ROOT=root,
                       FILL_SDC=f"constraints/{mode}.sdc", FILL_SPEF=spef, FILL_OUT=table, FILL_PATHS=str(args.paths),
                       FILL_MODE=mode)
            run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "fill_timing.tcl")],
                os.path.splitext(table)[0] + ".log", "fill timing: done", env)
            return task, read_timing(table)

        timing = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            for (label, mode, corner, _), result in pool.map(session, tasks):
                timing[label, mode, corner] = result

        if args.critical:
            critical = set()
            for (label, mode, corner), result in timing.items():
                if label == "none":
                    for nets in result["nets"][CORNERS[corner][2]].values():
                        critical |= nets
            unknown = critical - set(caps["none"])
            if unknown:
                raise CannotRun(f"{len(unknown)} nets of the worst paths are not in the SPEF: {sorted(unknown)[:5]}")
            if args.critical_load is not None:
                first = caps[next(iter(fills))]
                critical = {net for net in critical if 1000 * (first[net] - caps["none"][net]) >= args.critical_load}
            with open(args.critical, "w") as stream:
                stream.write("".join(f"{net}\n" for net in sorted(critical)))
            print(f"critical nets: {len(critical)} in {args.critical}")

        summary = report(args, fills, caps, timing, out)
        with open(os.path.join(out, "summary.json"), "w") as stream:
            json.dump(summary, stream, indent=1)
        print(f"fill timing: done, {os.path.join(out, 'report.txt')}")
        return 0
    except CannotRun as error:
        print(f"cannot run: {error}")
        print("FAIL")
        return 1


def report(args, fills, caps, timing, out):
    lines = []
    summary = {"modes": {}, "caps": {}}
    before = caps["none"]
    total = sum(before.values())
    lines.append(f"nets extracted: {len(before)}, {total:.3f} pF without fill (nominal)")

    for label in fills:
        after = caps[label]
        missing = set(before) ^ set(after)
        if missing:
            raise CannotRun(f"the extraction with fill {label} has other nets than without: {sorted(missing)[:5]}")
        added = {net: after[net] - before[net] for net in before}
        largest = max(added, key=added.get)
        path_nets = set()
        for (name, mode, corner), result in timing.items():
            if name == "none":
                for nets in result["nets"][CORNERS[corner][2]].values():
                    path_nets |= nets
        on_paths = {net: added[net] for net in path_nets if net in added}
        if len(on_paths) != len(path_nets):
            raise CannotRun(f"{len(path_nets) - len(on_paths)} nets of the worst paths are not in the SPEF")
        largest_on_paths = max(on_paths, key=on_paths.get)
        summary["caps"][label] = {"total_pf": sum(added.values()), "largest_ff": 1000 * added[largest], "largest_net": largest,
                                  "largest_on_paths_ff": 1000 * on_paths[largest_on_paths],
                                  "largest_on_paths_net": largest_on_paths}
        lines.append(f"\nfill {label}: capacitance added at nominal (x1.12 at slow, x0.88 at fast)")
        lines.append(f"  total {sum(added.values()):.3f} pF, {100 * sum(added.values()) / total:.2f}% of the extracted total")
        lines.append(f"  largest {1000 * added[largest]:.2f} fF on {largest} ({1000 * before[largest]:.2f} fF without fill)")
        lines.append(f"  nets over 10 fF: {sum(1 for value in added.values() if value > 0.010)}, "
                     f"over 1 fF: {sum(1 for value in added.values() if value > 0.001)}")
        lines.append(f"  on the nets of the {args.paths} worst paths of each check ({len(on_paths)} nets): largest "
                     f"{1000 * on_paths[largest_on_paths]:.2f} fF on {largest_on_paths}, total "
                     f"{1000 * sum(on_paths.values()):.1f} fF")
        with open(os.path.join(out, f"nets_{label}.tsv"), "w") as stream:
            stream.write("net\twithout_ff\twith_ff\tadded_ff\ton_worst_paths\n")
            for net in sorted(added, key=added.get, reverse=True):
                stream.write(f"{net}\t{1000 * before[net]:.3f}\t{1000 * after[net]:.3f}\t{1000 * added[net]:.3f}\t"
                             f"{int(net in path_nets)}\n")

    # worst checks of each mode: setup at slow, hold at fast
    header = f"{'mode':<6} {'corner':<5} {'check':<13} {'without fill':>13}" + "".join(f" {label:>13} {'change':>8}" for label in fills)
    lines.append("\nworst slack (ns)")
    lines.append(header)
    for mode in args.modes:
        summary["modes"][mode] = {}
        for corner, (_, _, side) in CORNERS.items():
            for check, port, role in CHECKS[side]:
                slacks = timing["none", mode, corner]["slacks"][side]
                base, endpoint = worst_of(slacks, role, port)
                row = f"{mode:<6} {corner:<5} {check:<13} {base:13.3f}"
                entry = {"without": base, "endpoint": endpoint}
                for label in fills:
                    value, where = worst_of(timing[label, mode, corner]["slacks"][side], role, port)
                    row += f" {value:13.3f} {value - base:+8.3f}"
                    entry[label] = value
                    entry[f"{label}_endpoint"] = where
                summary["modes"][mode][f"{check} {corner}"] = entry
                lines.append(row)
            lags = timing["none", mode, corner]["lags"]
            if not lags and mode != "shift":
                raise CannotRun(f"no select lag of the output muxes in {mode} at {corner}")
            if lags:
                base = min(lags.values())
                row = f"{mode:<6} {corner:<5} {'select lag':<13} {base:13.3f}"
                entry = {"without": base}
                for label in fills:
                    value = min(timing[label, mode, corner]["lags"].values())
                    row += f" {value:13.3f} {value - base:+8.3f}"
                    entry[label] = value
                summary["modes"][mode][f"select lag {corner}"] = entry
                lines.append(row)

    # the worst endpoints of each mode and check, without and with each fill
    for label in fills:
        lines.append(f"\nfill {label}: the {args.paths} worst endpoints of each check, slack change (ns)")
        lines.append(f"{'mode':<6} {'corner':<5} {'check':<13} {'best':>8} {'mean':>8} {'worst':>8}  worst at")
        with open(os.path.join(out, f"endpoints_{label}.tsv"), "w") as stream:
            stream.write("mode\tcorner\tcheck\tendpoint\tstartpoint\twithout_ns\twith_ns\tchange_ns\tadded_ff\n")
            for mode in args.modes:
                for corner, (_, _, side) in CORNERS.items():
                    plain_slacks = timing["none", mode, corner]["slacks"][side]
                    filled = timing[label, mode, corner]["slacks"][side]
                    nets = timing["none", mode, corner]["nets"][side]
                    added = {net: caps[label][net] - caps["none"][net] for group in nets.values() for net in group}
                    for check, port, role in CHECKS[side]:
                        ends = sorted((value, endpoint) for endpoint, (kind, is_port, value, _) in plain_slacks.items()
                                      if kind == role and is_port == port)[:args.paths]
                        if not ends:
                            continue
                        changes = []
                        for value, endpoint in ends:
                            if endpoint not in filled:
                                raise CannotRun(f"{endpoint} is not timed with fill {label} in {mode} at {corner}")
                            change = filled[endpoint][2] - value
                            load = 1000 * sum(added[net] for net in nets.get(endpoint, ()))
                            changes.append((change, endpoint))
                            stream.write(f"{mode}\t{corner}\t{check}\t{endpoint}\t{plain_slacks[endpoint][3]}\t{value:.6f}\t"
                                         f"{filled[endpoint][2]:.6f}\t{change:.6f}\t{load:.3f}\n")
                        changes.sort()
                        mean = sum(change for change, _ in changes) / len(changes)
                        lines.append(f"{mode:<6} {corner:<5} {check:<13} {changes[-1][0]:+8.3f} {mean:+8.3f} "
                                     f"{changes[0][0]:+8.3f}  {changes[0][1]}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return summary


if __name__ == "__main__":
    sys.exit(main())
