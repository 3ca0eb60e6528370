#!/usr/bin/env python3
"""Writes the builds for make compare-runs-fault's normalisation cases into OUT (argument 1).

norm_a: a report whose inputs are a netlist and a GDS file;
norm_b: the same netlist with other source attributes and the same GDS with other dates (must
        compare equal to norm_a);
norm_c: the same netlist and a GDS whose one box lies elsewhere (must differ from norm_a).
Each build's report.json holds the files' real SHA-256, as sign-off writes them.
"""
import hashlib
import json
import os
import struct
import sys


def record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds(date, x):
    stamp = struct.pack(">12h", *date)
    xy = struct.pack(">10i", x, 0, x + 100, 0, x + 100, 100, x, 100, x, 0)
    return b"".join([
        record(0x0002, struct.pack(">h", 600)),           # HEADER
        record(0x0102, stamp),                            # BGNLIB
        record(0x0206, b"LIB\0"),                         # LIBNAME
        record(0x0305, struct.pack(">2d", 1e-3, 1e-9)),   # UNITS (not IBM floats; not read here)
        record(0x0502, stamp),                            # BGNSTR
        record(0x0606, b"TOP\0"),                         # STRNAME
        record(0x0800),                                   # BOUNDARY
        record(0x0D02, struct.pack(">h", 1)),             # LAYER
        record(0x0E02, struct.pack(">h", 0)),             # DATATYPE
        record(0x1003, xy),                               # XY
        record(0x1100),                                   # ENDEL
        record(0x0700),                                   # ENDSTR
        record(0x0400),                                   # ENDLIB
    ])


def netlist(folder):
    return (f'module top (a, y);\n  (* src = "../../../{folder}/rtl/top.sv:3.8" *)\n'
            '  input a;\n  output y;\n  INVx1 u (.A(a), .Y(y));\nendmodule\n').encode()


def build(out, name, verilog, layout):
    folder = os.path.join(out, name)
    os.makedirs(os.path.join(folder, "n"), exist_ok=True)
    os.makedirs(os.path.join(folder, "signoff", "small"), exist_ok=True)
    files = {"n/x.v": verilog, "n/x.gds": layout}
    inputs = {}
    for path, data in files.items():
        with open(os.path.join(folder, path), "wb") as handle:
            handle.write(data)
        inputs["build/" + path] = hashlib.sha256(data).hexdigest()
    report = {"verdict": "PASS", "not_run": [], "figures": {"setup_slack_ns": 0.01},
              "checks": {"slack": {"status": "pass", "seconds": 1.0, "items": [], "notes": []}},
              "inputs": inputs}
    with open(os.path.join(folder, "signoff", "small", "report.json"), "w") as handle:
        json.dump(report, handle)


out = sys.argv[1]
build(out, "norm_a", netlist("work/rel-a"), gds((2026, 12, 23, 21, 0, 0) * 2, 0))
build(out, "norm_b", netlist("work/rel-b"), gds((2026, 12, 24, 1, 30, 0) * 2, 0))
build(out, "norm_c", netlist("work/rel-a"), gds((2026, 12, 23, 21, 0, 0) * 2, 48))
