#!/usr/bin/env python3
# ============================================================================
# mutate_netlist.py
# Faulty scan netlists for the negative test
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--tie", metavar="CHAIN:POSITION",
                        help="tie the scan input of this flop to 0")
    parser.add_argument("--swap", nargs=2, metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flops")
    parser.add_argument("--no-shift", metavar="CHAIN:POSITION",
                        help="tie the scan enable of this flop to 0")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# Instance at a position of a chain, counted from its scan input
def flop_at(scan, place):
    chain_bit, position = place.split(":")
    chain = scan.chains[f"{scan.scan_out_port}[{chain_bit}]"]
    order = list(reversed(chain.order))
    return scan.module.instances[order[int(position)]]


# A pin's connection in an instance statement, as written
def connection_span(text, instance, pin_name):
    header = re.compile(re.escape(instance.cell) + r"\s+" + re.escape(instance.name) + r"\s*\(")
    match = header.search(text)
    if match is None:
        raise SystemExit(f"instance {instance.name} not found")
    pin = re.compile(r"\." + pin_name + r"\(\s*(\\\S+\s*|[^)\s]+\s*)\)")
    found = pin.search(text, match.end())
    end = text.find(";", match.end())
    if found is None or found.start() > end:
        raise SystemExit(f"{instance.name} has no {pin_name} connection")
    return found.start(1), found.end(1)


def main():
    arguments = read_arguments()
    design = scan_netlist.Design([arguments.netlist], arguments.liberty,
                                 arguments.scan_in, arguments.scan_out)
    scan = design.block_scan(arguments.top)
    with open(arguments.netlist) as handle:
        text = handle.read()

    edits = []
    if arguments.tie:
        flop = flop_at(scan, arguments.tie)
        edits.append((connection_span(text, flop, "SI"), "1'b0"))
        print(f"tied scan input of {flop.name} to 0")
    if arguments.swap:
        first, second = (flop_at(scan, place) for place in arguments.swap)
        first_span = connection_span(text, first, "SI")
        second_span = connection_span(text, second, "SI")
        first_net = text[first_span[0]:first_span[1]]
        second_net = text[second_span[0]:second_span[1]]
        edits.append((first_span, second_net))
        edits.append((second_span, first_net))
        print(f"swapped scan inputs of {first.name} and {second.name}")
    if arguments.no_shift:
        flop = flop_at(scan, arguments.no_shift)
        edits.append((connection_span(text, flop, "SE"), "1'b0"))
        print(f"tied scan enable of {flop.name} to 0")
    if not edits:
        raise SystemExit("nothing to change: give --tie, --swap or --no-shift")

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
