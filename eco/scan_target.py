#!/usr/bin/env python3
# ============================================================================
# scan_target.py
# Target netlist of the ECO: the patched synthesis with the released scan
# ============================================================================
"""Usage: scan_target.py SCAN_DUMP NETLIST OUT

The synthesized netlist of the patched RTL has plain flops and scan outputs
tied low, while the released bank has scan flops stitched into chains. Each
flop of the netlist takes the master of its released twin, with SE and SI on
the roots that scan_dump.tcl found, and each scan output is driven from the
last flop of its chain. The layout tool then sees only the patch as a change.
"""
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def read_dump(path):
    flops = {}
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "flop":
            name, master = fields[1], fields[2]
            scan_in = (fields[4], unescape(fields[5]), fields[6], int(fields[7]))
            enable = (fields[9], unescape(fields[10]), fields[11], int(fields[12]))
            flops[unescape(name)] = (master, scan_in, enable)
        elif fields[0] == "port":
            ports[unescape(fields[1])] = (fields[2], unescape(fields[3]), fields[4], int(fields[5]))
        else:
            raise SystemExit(f"{path}: unread line {line!r}")
    return flops, ports


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    dump, netlist, out = sys.argv[1:]
    flops, ports = read_dump(dump)
    text = open(netlist).read()

    # Instances as the synthesis writes them: MASTER NAME ( .PIN(NET), ... );
    instance = re.compile(r"^  (\S+) (\\\S+ |\S+) \((.*?)\n  \);\n", re.S | re.M)
    cells = {}
    for match in instance.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)", match.group(3)))
        cells[name] = (match.group(1), pins, match.span())

    def root_net(root):
        kind, name, pin, parity = root
        if parity:
            raise SystemExit(f"inverted scan connection from {name}")
        if kind == "port":
            return name
        if kind == "inst" and name in cells and pin in cells[name][1]:
            return cells[name][1][pin]
        raise SystemExit(f"scan root {root} not in {netlist}")

    edits = []
    for name, (master, scan_in, enable) in flops.items():
        if name not in cells:
            raise SystemExit(f"released flop {name} not in {netlist}")
        old_master, pins, span = cells[name]
        if not old_master.startswith("DFFHQN"):
            raise SystemExit(f"{name} is a {old_master}")
        body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
        body += f",\n    .SE({root_net(enable)}),\n    .SI({root_net(scan_in)})"
        written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
        edits.append((span, f"  {master} {written} (\n{body}\n  );\n"))

    scan_outputs = [port for port in ports if port.startswith("scan_out")]
    joined = 0
    for name, (master, pins, span) in cells.items():
        port = pins.get("Y")
        if port in scan_outputs:
            edits.append((span, f"  BUFx2_ASAP7_75t_R {name}_scan (\n"
                                f"    .A({root_net(ports[port])}),\n    .Y({port})\n  );\n"))
            joined += 1
    if joined != len(scan_outputs):
        raise SystemExit(f"{joined} of {len(scan_outputs)} scan output drivers found")

    pieces = []
    last = 0
    for (start, end), new in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(new)
        last = end
    pieces.append(text[last:])
    with open(out, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan target: {len(flops)} flops given scan pins, {joined} scan outputs joined")


if __name__ == "__main__":
    main()
