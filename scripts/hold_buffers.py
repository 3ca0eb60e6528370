#!/usr/bin/env python3
"""Hold buffers of the top by cause, from the two modes' output of scripts/hold_buffers.tcl.

Usage: scripts/hold_buffers.py FUNC_LOG SHIFT_LOG

Each buffer's slack is the worse of the two modes, at FF, in sign-off's constraints. A buffer
counts as 'beyond sign-off's need' where that slack is at least the buffer's own delay: taking it
out alone, with its wire and load unchanged, would leave hold met at sign-off. This is an estimate
for the later work on the hold buffers, not a timing result.
Exits 1 with a FAIL line on a missing file, an unparsed line or a missing buffer.
"""
import statistics
import sys

CAUSES = ["input_port", "tile_output", "tile_input", "scan_in", "register"]
# The flow's own hold margins above sign-off's 8 ps of hold uncertainty (flow/spadefish_smx/flow.sdc
# and config.mk)
MARGINS = {
    "input_port": "10 ps repair margin; 20 ps more uncertainty at the registers that inputs reach",
    "tile_output": "10 ps repair margin; tile cells' early derate 0.89 (about 10 ps on an output arc)",
    "tile_input": "10 ps repair margin; 15 ps more uncertainty at the tiles' clock pins",
    "scan_in": "10 ps repair margin; shift paths repaired with scan_en free",
    "register": "10 ps repair margin",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    buffers = {}
    done = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("buffer "):
            parts = line.split()
            if len(parts) != 5 or parts[2] not in CAUSES:
                fail(f"unparsed line in {path}: {line}")
            name, cause, delay, slack = parts[1:]
            try:
                buffers[name] = (cause, None if delay == "none" else float(delay),
                                 None if slack == "none" else float(slack))
            except ValueError:
                fail(f"unparsed line in {path}: {line}")
        elif line.startswith("hold buffers read:"):
            done = True
        elif line.startswith("FAIL"):
            fail(f"{path}: {line}")
    if not done or not buffers:
        fail(f"{path} has no complete list of hold buffers")
    return buffers


def main():
    if len(sys.argv) != 3:
        fail("usage: hold_buffers.py FUNC_LOG SHIFT_LOG")
    func, shift = read(sys.argv[1]), read(sys.argv[2])
    if set(func) != set(shift):
        fail(f"the modes list different buffers ({len(func)} in func, {len(shift)} in shift)")
    total = len(func)
    print(f"hold buffers: {total}")
    print(f"{'cause':12} {'buffers':>8} {'share':>6} {'beyond need':>12} "
          f"{'median slack':>13} {'untimed':>8}  flow's margins")
    for cause in CAUSES:
        names = [name for name in func if func[name][0] == cause]
        slacks, beyond, untimed = [], 0, 0
        for name in names:
            values = [mode[name][2] for mode in (func, shift) if mode[name][2] is not None]
            if not values:
                untimed += 1
                continue
            slack = min(values)
            slacks.append(slack)
            delays = [mode[name][1] for mode in (func, shift) if mode[name][1] is not None]
            if delays and slack >= max(delays):
                beyond += 1
        median = f"{statistics.median(slacks):.1f} ps" if slacks else "-"
        print(f"{cause:12} {len(names):8d} {100 * len(names) / total:5.1f}% {beyond:12d} "
              f"{median:>13} {untimed:8d}  {MARGINS[cause]}")


if __name__ == "__main__":
    main()
