#!/usr/bin/env python3
"""Nets whose connections or wires differ between two DEF files of one design, by cause.

The ECO's record (eco/patch_database.tcl) lists the nets it touched and those it routed again
because the router stopped on a pin without access point. New nets and the nets of removed gates
count as touched. Every other net that differs is a neighbour that the router moved. Prints one
line a net and a summary, counted as sign-off counts nets_rerouted, and fails on an unread NETS
section.
"""

import argparse
import re
import sys


def read_nets(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, flags=re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in match.group(2).split(";\n"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: unread NETS statement: {statement[:60]}")
        name = statement[2:].split(None, 1)[0]
        nets[name] = " ".join(statement.split())
    if len(nets) != int(match.group(1)):
        raise ValueError(f"{path}: {len(nets)} nets read where the section counts {match.group(1)}")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after it")
    parser.add_argument("record", help="the ECO's record")
    args = parser.parse_args()

    touched = set()
    access = set()
    with open(args.record) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "touched":
                touched.add(words[1])
            elif len(words) == 2 and words[0] == "access":
                access.add(words[1])
    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except ValueError as error:
        print(f"net_changes: FAIL {error}")
        return 1

    counts = {"touched": 0, "access": 0, "neighbour": 0}
    states = {"new": 0, "removed": 0, "changed": 0}
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before == after:
            continue
        if before is None:
            state = "new"
        elif after is None:
            state = "removed"
        else:
            state = "changed"
        if name in touched or state != "changed":
            cause = "touched"
        elif name in access:
            cause = "access"
        else:
            cause = "neighbour"
        states[state] += 1
        counts[cause] += 1
        print(f"net {name} {state} {cause}")
    print(f"net_changes: {sum(states.values())} nets differ ({states['new']} new, {states['removed']} removed, "
          f"{states['changed']} changed): {counts['touched']} touched by the ECO, {counts['access']} routed "
          f"again for a pin without access point, {counts['neighbour']} neighbours moved by the router")
    return 0


if __name__ == "__main__":
    sys.exit(main())
