#!/usr/bin/env python3
"""Writes release 1.1's scan chain record: 1.0.1's record with the ECO's new flops in their places.

Reads the flow's record of the chains (scan_chains.txt, as flow/common/scan_stitch.tcl writes it)
and the ECO's record, whose 'scan:' lines name each group of new flops and the old flop that they
now precede. Positions and polarities after an insertion move on, since every flop inverts.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) clock (\S+) from (\S+) to (\S+), (\d+) flops$")
MEMBER = re.compile(r"^  (\d+) (\S+) (true|inverted)$")
INSERT = re.compile(r"^scan: (\d+) registers join the chain in front of (\S+): (.*)$")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains", help="1.0.1's scan_chains.txt")
    parser.add_argument("record", help="the ECO's record")
    parser.add_argument("out", help="scan_chains.txt to write")
    args = parser.parse_args()

    inserts = {}
    with open(args.record) as file:
        for line in file:
            match = INSERT.match(line.rstrip("\n"))
            if match:
                names = re.findall(r"\{([^}]*)\}|(\S+)", match.group(3))
                names = [braced or bare for braced, bare in names]
                if len(names) != int(match.group(1)):
                    print(f"chain_record: FAIL {len(names)} names where the line counts {match.group(1)}")
                    return 1
                inserts[unescape(match.group(2))] = names
    if not inserts:
        print("chain_record: FAIL the ECO's record names no scan insertion")
        return 1

    chains = []
    with open(args.chains) as file:
        for line in file:
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                chains.append({"header": header.groups(), "legend": None, "flops": []})
            elif member and chains:
                chains[-1]["flops"].append(member.group(2))
            elif line.startswith("  position") and chains:
                chains[-1]["legend"] = line
            else:
                print(f"chain_record: FAIL unread line: {line}")
                return 1

    placed = set()
    with open(args.out, "w") as out:
        for chain in chains:
            flops = []
            for flop in chain["flops"]:
                if flop in inserts:
                    flops.extend(inserts[flop])
                    placed.add(flop)
                flops.append(flop)
            number, clock, head, tail, _ = chain["header"]
            out.write(f"chain {number} clock {clock} from {head} to {tail}, {len(flops)} flops\n")
            out.write(chain["legend"] + "\n")
            for position, flop in enumerate(flops):
                out.write(f"  {position} {flop} {'inverted' if position % 2 else 'true'}\n")
            if len(flops) != len(chain["flops"]):
                print(f"chain_record: chain {number} {len(chain['flops'])} to {len(flops)} flops")
    missing = sorted(set(inserts) - placed)
    if missing:
        print("chain_record: FAIL flops not found in any chain: " + " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
