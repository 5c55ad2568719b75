#!/usr/bin/env python3
# ==============================================================================
# check_nets.py  Nets rerouted by the metal-only change
# ==============================================================================

import argparse
import sys


def fail(message):
    print(f"check-nets: FAIL, {message}")
    sys.exit(2)


def read_nets(path):
    nets = {}
    try:
        with open(path) as handle:
            inside = False
            name = None
            text = []
            for line in handle:
                if line.startswith("NETS "):
                    inside = True
                    continue
                if line.startswith("END NETS"):
                    if name is not None:
                        fail(f"{path} ends the NETS section inside net {name}")
                    return nets
                if not inside:
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    if name is not None:
                        fail(f"{path}: net {name} has no closing semicolon")
                    name = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";") and name is not None:
                    nets[name] = " ".join(text)
                    name = None
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"{path} has no complete NETS section")


# Connections, and the wire and via shapes as a sorted list
def shape(text):
    start = text.find("+ ROUTED")
    if start < 0:
        return text, []
    wires = text[start + len("+ ROUTED"):].rstrip(" ;")
    return text[:start], sorted(part.strip() for part in wires.split(" NEW "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            listed = {line.split()[1] for line in handle if line.startswith("  rerouted ")}
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error.strerror}")
    if not listed:
        fail(f"{arguments.log} lists no rerouted net")

    start = read_nets(arguments.start)
    changed = read_nets(arguments.changed)
    differ = sorted(name for name in start.keys() | changed.keys()
                    if shape(start.get(name, "")) != shape(changed.get(name, "")))
    outside = [name for name in differ if name not in listed]
    unchanged = sorted(listed - set(differ))

    print(f"check-nets: {len(start):,} nets in the start, {len(changed):,} in the change, "
          f"{len(differ)} changed, {len(listed)} rerouted by the change")
    for name in unchanged:
        print(f"    rerouted but unchanged: {name}")
    for name in outside:
        print(f"    changed but not rerouted by the change: {name}")
    if outside:
        print(f"check-nets: FAIL, {len(outside)} nets changed outside the change")
        return 1
    print("check-nets: PASS, every other net keeps its wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
