"""Global-route overflow from the flow's global-route log.

usage: python3 scripts/check_overflow.py LOG

Reads the router's final congestion report (GRT-0096) and fails unless its Total row shows no
overflow. A log without that report, or a Total row that does not parse, fails too.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        with open(sys.argv[1]) as stream:
            text = stream.read()
    except OSError as error:
        print(f"FAIL overflow: cannot read the global-route log: {error}")
        return 1
    start = text.rfind("Final congestion report")
    if start < 0:
        print("FAIL overflow: the log has no final congestion report")
        return 1
    report = text[start:]
    layers = re.findall(r"^(Metal\d|TopMetal\d)\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", report, re.M)
    total = re.search(r"^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", report, re.M)
    if not total or not layers:
        print("FAIL overflow: the final congestion report does not parse")
        return 1
    overflow = int(total.group(4))
    usage = ", ".join(f"{name} {used}%" for name, used, *_ in layers if float(used) > 0)
    print(f"{'PASS' if overflow == 0 else 'FAIL'} overflow: {overflow} in the final global route ({usage})")
    return 0 if overflow == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
