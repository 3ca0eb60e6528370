#!/usr/bin/env python3
"""Compares two builds of make signoff: do they hold the same design and the same sign-off?

Usage: scripts/compare_runs.py BUILD_A BUILD_B [NAME ...]
       scripts/compare_runs.py --logs LOG_A LOG_B

For each sign-off run NAME (default: smx_tile, smx_tile.recovered, spadefish_smx and
spadefish_smx.recovered) it reads BUILD/signoff/NAME/report.json of both builds and compares:
- the verdict and the list of checks that did not run;
- every figure, except those that are times (names ending in _s);
- every check's status, and each of its items' name, status and text, and its notes;
- the inputs that sign-off read, by their SHA-256 (netlists, databases, GDS, SPEF, views).
Check times ('seconds') are left out, since a loaded machine takes longer, and a path into a build
folder reads from build/ on in an item's text.

Two files that always differ between two checkouts or two days are compared again where their
hashes differ, from the build folders, with only that part left out, and count as the same when
all else is equal: a GDS file's dates (the BGNLIB and BGNSTR records' time stamps), and the
synthesised netlist's source attributes (Yosys's (* src = "..." *), which name the checkout's
folder). Each such file is printed with what was left out.

With --logs it compares the output of two runs of make signoff instead, line by line, in the
lines that carry results: the project's own checks (flat timing, scan shift, Vt mix, leakage, each
with its planted fault), the ECO's and the long-wire resize's summary lines, sign-off's verdict and
figures lines, and make signoff's last line. Sign-off's line for each check is left out, since
the checks end in an order that follows the machine's load. A path into a build folder reads
from build/ on, so that two checkouts in different folders compare.

Prints one line a run with what was compared, each difference, and a last line
'compare_runs: PASS' or 'compare_runs: FAIL ...'. Exits 1 on any difference, on a missing or
unreadable report, or on a report without the sections above.
"""
import hashlib
import json
import os
import re
import struct
import sys

DEFAULT_NAMES = ["smx_tile", "smx_tile.recovered", "spadefish_smx", "spadefish_smx.recovered"]
SECTIONS = ["verdict", "not_run", "figures", "checks", "inputs"]


def load(build, name, problems):
    path = os.path.join(build, "signoff", name, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        problems.append(f"{name}: cannot read {path}: {error}")
        return None
    missing = [section for section in SECTIONS if section not in report]
    if missing:
        problems.append(f"{name}: {path} has no {', '.join(missing)}")
        return None
    if not report["figures"] or not report["checks"] or not report["inputs"]:
        problems.append(f"{name}: {path} has an empty figures, checks or inputs section")
        return None
    return report


def check_entries(report):
    """Each check's status, items and notes, keyed so that two reports can be compared."""
    entries = {}
    for check, body in report["checks"].items():
        entries[f"{check} status"] = body.get("status")
        for index, item in enumerate(body.get("items", [])):
            entries[f"{check} item {index} {item.get('name')}"] = (item.get("status"), item.get("text"))
        for index, note in enumerate(body.get("notes", [])):
            entries[f"{check} note {index}"] = note
    return entries


YOSYS_SRC = re.compile(rb"\(\* src = \"[^\"]*\" \*\)")
GDS_DATED = (0x0102, 0x0502)  # BGNLIB and BGNSTR: two dates of six 16-bit numbers each


def gds_without_dates(data):
    """The GDS stream with its dates zeroed; None where the stream cannot be read."""
    out = bytearray()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            return None
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            return None
        record = data[at:at + length]
        if kind in GDS_DATED and length == 28:
            record = record[:4] + bytes(24)
        out += record
        at += length
        if kind == 0x0400:  # ENDLIB
            break
    return bytes(out)


def normalised(path):
    """(digest, what was left out) of a file whose raw bytes may differ between runs, or None."""
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError:
        return None
    if path.endswith((".gds", ".gds2", ".gdsii")):
        stripped = gds_without_dates(data)
        if stripped is None:
            return None
        return hashlib.sha256(stripped).hexdigest(), "the GDS dates"
    if path.endswith(".v"):
        return hashlib.sha256(YOSYS_SRC.sub(b"", data)).hexdigest(), "the Verilog source attributes"
    return None


def input_path(build, key):
    """Where a sign-off input lies: keys under build/ are read from the build folder given."""
    if key.startswith("build/"):
        return os.path.join(build, key[len("build/"):])
    return None


def compare_inputs(name, build_a, build_b, left, right, differences, notes):
    for key in sorted(set(left) | set(right)):
        if key not in left or key not in right:
            side = "A" if key in left else "B"
            differences.append(f"{name}: input {key} only in build {side}")
            continue
        if left[key] == right[key]:
            continue
        path_a, path_b = input_path(build_a, key), input_path(build_b, key)
        a = normalised(path_a) if path_a else None
        b = normalised(path_b) if path_b else None
        if a is not None and b is not None and a == b:
            notes.append(f"{name}: input {key} differs only in {a[1]}")
            continue
        differences.append(f"{name}: input {key}: A {left[key]}, B {right[key]}")


def text_entries(entries):
    """Entries with any path into a build folder read from build/ on."""
    def clean(value):
        if isinstance(value, str):
            return BUILD_PATH.sub("build/", value)
        if isinstance(value, (tuple, list)):
            return tuple(clean(v) for v in value)
        return value
    return {key: clean(value) for key, value in entries.items()}


def compare_maps(name, what, left, right, differences):
    for key in sorted(set(left) | set(right)):
        if key not in left or key not in right:
            side = "A" if key in left else "B"
            differences.append(f"{name}: {what} {key} only in build {side}")
        elif left[key] != right[key]:
            differences.append(f"{name}: {what} {key}: A {left[key]!r}, B {right[key]!r}")


RESULT_LINES = re.compile(
    r"^(flat (func|shift) |(smx_tile|spadefish_smx)\S*: |\d+ +\S+ +\d+ +(pass|FAIL)|\d+ passed, \d+ failed$"
    r"|(PASS|FAIL|OPEN|NOTE|N/A) +|SIGNOFF |figures: |make signoff: |ECO |grt_slew: "
    r"|(with|without|on|judged) .*(passes|failures)$"
    r"| +(LVT|SLVT|RVT|fakeram\S*|fakeregfile\S*|smx_tile|filler, decap, tap) +\d)")
CHECK_TIME = re.compile(r", [0-9.]+ s$")
BUILD_PATH = re.compile(r"/\S*/build/")
# Sign-off prints its checks as they end, in an order that follows the machine's load; the
# reports' comparison covers them, so their lines are left out here
SIGNOFF_CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A) +[a-z]+ {2,}")


def result_lines(path, problems):
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return []
    picked = [BUILD_PATH.sub("build/", CHECK_TIME.sub("", line)) for line in lines
              if RESULT_LINES.match(line) and not SIGNOFF_CHECK_LINE.match(line)]
    if not any(line.startswith("make signoff: ") for line in picked):
        problems.append(f"{path} has no last line of make signoff")
    return picked


def compare_logs(log_a, log_b):
    problems, differences = [], []
    a = result_lines(log_a, problems)
    b = result_lines(log_b, problems)
    for index in range(max(len(a), len(b))):
        left = a[index] if index < len(a) else "(none)"
        right = b[index] if index < len(b) else "(none)"
        if left != right:
            differences.append(f"line {index + 1}: A {left!r}, B {right!r}")
    print(f"logs: {len(a)} result lines in A, {len(b)} in B; {len(differences)} differ")
    for line in problems + differences[:40]:
        print(line)
    if len(differences) > 40:
        print(f"... and {len(differences) - 40} more")
    if problems or differences or not a:
        print(f"compare_runs: FAIL {len(problems)} unreadable, {len(differences)} differences")
        return 1
    print("compare_runs: PASS the result lines of both runs are the same")
    return 0


def main(argv):
    if len(argv) == 4 and argv[1] == "--logs":
        return compare_logs(argv[2], argv[3])
    if len(argv) < 3:
        print("usage: compare_runs.py BUILD_A BUILD_B [NAME ...]")
        print("compare_runs: FAIL no builds given")
        return 1
    build_a, build_b = argv[1], argv[2]
    names = argv[3:] or DEFAULT_NAMES
    problems, differences, notes = [], [], []
    for name in names:
        a = load(build_a, name, problems)
        b = load(build_b, name, problems)
        if a is None or b is None:
            continue
        before = len(differences)
        if a["verdict"] != b["verdict"]:
            differences.append(f"{name}: verdict A {a['verdict']}, B {b['verdict']}")
        if sorted(a["not_run"]) != sorted(b["not_run"]):
            differences.append(f"{name}: checks not run A {a['not_run']}, B {b['not_run']}")
        figures_a = {k: v for k, v in a["figures"].items() if not k.endswith("_s")}
        figures_b = {k: v for k, v in b["figures"].items() if not k.endswith("_s")}
        compare_maps(name, "figure", figures_a, figures_b, differences)
        checks_a, checks_b = text_entries(check_entries(a)), text_entries(check_entries(b))
        compare_maps(name, "check", checks_a, checks_b, differences)
        compare_inputs(name, build_a, build_b, a["inputs"], b["inputs"], differences, notes)
        print(f"{name}: verdict A {a['verdict']}, B {b['verdict']}; {len(figures_a)} figures, "
              f"{len(checks_a)} check entries, {len(a['inputs'])} inputs compared; "
              f"{len(differences) - before} differ")
    for line in notes + problems + differences:
        print(line)
    if problems or differences:
        print(f"compare_runs: FAIL {len(problems)} unreadable, {len(differences)} differences")
        return 1
    print(f"compare_runs: PASS {len(names)} sign-off runs the same in both builds")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
