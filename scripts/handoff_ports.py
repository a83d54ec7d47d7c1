#!/usr/bin/env python3
"""Hand-off constraints against the block's port slack"""
import argparse
import re
import sys

GROUPS = [("uplink in", r"ul_"), ("reference in", r"ref_(valid|data)"), ("scan in", r"scan_in"),
          ("resets", r"(core|fe)_rst_n"), ("test controls", r"(test_mode|scan_en)$"), ("cleaned out", r"cl_"),
          ("reference ready out", r"ref_ready"), ("status out", r"st_"), ("scan out", r"scan_out")]


def fail(message):
    print(f"handoff: FAIL ports {message}")
    sys.exit(1)


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    fail(f"port {port} belongs to no interface group")


def number(text, path, line):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path} unparsed line: {line.strip()}")


def read_ports(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] != "port" or fields[3] not in ("setup", "hold"):
                fail(f"{path} unparsed line: {line.strip()}")
            slacks[(fields[1], fields[3])] = number(fields[4], path, line)
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()
    label = f"{arguments.mode} {arguments.corner}"
    misses = []

    # Set every port against the block's own constraints, read in the same way
    block = read_ports(arguments.block)
    handoff = read_ports(arguments.handoff)
    if set(block) != set(handoff):
        fail(f"{label} the two constraint sets time different ports")
    for key in sorted(block):
        if (block[key] is None) != (handoff[key] is None):
            misses.append(f"{key[0]} {key[1]} timed under only one of the constraint sets")
        elif block[key] is not None and abs(block[key] - handoff[key]) > arguments.tolerance:
            misses.append(f"{key[0]} {key[1]} {handoff[key]:.3f} ps against {block[key]:.3f} ps under constraints/{arguments.mode}.sdc")

    # Set the port paths of the sign-off run against the same paths under the hand-off constraints
    worst = {}
    compared = 0
    with open(arguments.signoff) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("setup", "hold"):
                fail(f"{arguments.signoff} unparsed line: {line.strip()}")
            check, port, _, end, signoff, timed = fields
            signoff = number(signoff, arguments.signoff, line)
            timed = number(timed, arguments.signoff, line)
            if timed is None:
                misses.append(f"{port} {check} to {end} is not timed under the hand-off constraints")
                continue
            if abs(signoff - timed) > arguments.tolerance:
                misses.append(f"{port} {check} to {end} {timed:.3f} ps against sign-off's {signoff:.3f} ps")
            entry = worst.setdefault((group_of(port), check), [signoff, timed])
            entry[0] = min(entry[0], signoff)
            entry[1] = min(entry[1], timed)
            compared += 1
    if not compared:
        fail(f"{label} no port path of the sign-off run to compare")

    # Tabulate the worst port slack of each group
    for (group, check) in sorted(worst, key=lambda key: ([name for name, _ in GROUPS].index(key[0]), key[1])):
        signoff, timed = worst[(group, check)]
        print(f"handoff: ports {label} {group:<20} {check:<5} sign-off {signoff:9.3f} ps, hand-off constraints {timed:9.3f} ps")
    for miss in misses[:10]:
        print(f"handoff: ports {label} {miss}")
    if misses:
        fail(f"{label} {len(misses)} port slacks differ by more than {arguments.tolerance} ps")
    timed_ports = sum(1 for value in handoff.values() if value is not None)
    print(f"handoff: ports {label} {compared} sign-off port paths and {timed_ports} port checks within {arguments.tolerance} ps")


if __name__ == "__main__":
    main()
