#!/usr/bin/env python3
"""Table of the five worst paths in a report of scripts/worst_paths.tcl"""
import itertools
import re
import sys

CLOCK_PIN = re.compile(r"^\s*\S+\s+(\S+)\s+[\^v]\s+(\S+/(CLK|clk))\s+\(")
EDGE = re.compile(r"^\s*\S+\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0]
        end = next(line for line in lines if line.startswith("Endpoint: "))[10:].split(" (")[0]
        slack = float(next(line for line in lines if "slack (" in line).split()[0])
        split = next(i for i, line in enumerate(lines) if "data arrival time" in line)
        sides = []
        for part in (lines[:split], lines[split:]):
            edges = [EDGE.match(line) for line in part if EDGE.match(line)]
            pins = [CLOCK_PIN.match(line) for line in part if CLOCK_PIN.match(line)]
            if not edges or not pins:
                raise SystemExit(f"worst_paths: no clock edge or clock pin on the path to {end}")
            pin = pins[-1] if part is not lines[split:] else pins[0]
            sides.append((float(pin.group(1)) - float(edges[0].group(1)), pin.group(2), edges[0].group(2)))
        yield start, end, slack, sides


def main():
    found = list(itertools.islice(paths(open(sys.argv[1]).read()), 5))
    if len(found) < 5:
        raise SystemExit(f"worst_paths: {len(found)} paths in {sys.argv[1]}")
    for start, end, slack, ((launch, launch_pin, launch_clock), (capture, capture_pin, capture_clock)) in found:
        print(f"{slack:+7.1f} ps  {start} -> {end}")
        print(f"          launch {launch_clock} {launch:6.1f} ps at {launch_pin}")
        print(f"          capture {capture_clock} {capture:6.1f} ps at {capture_pin}")


main()
