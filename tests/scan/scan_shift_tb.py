#!/usr/bin/env python3
# ============================================================================
# scan_shift_tb.py
# Writes the scan shift flush testbench of a netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist


def read_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist; the first holds the top, others its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--models", action="append", default=[],
                        help="Verilog models that the simulator reads")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--margin", type=int, default=256,
                        help="bits checked behind the longest chain")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock in ns")
    parser.add_argument("--flip-inversion", type=int, action="append", default=[],
                        metavar="BIT", help="expect the wrong polarity at this scan output")
    parser.add_argument("--out", required=True, help="folder for the testbench")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Shift mode constants
# ----------------------------------------------------------------------------
def case_constants(path):
    constants = {}
    pattern = re.compile(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\s*\]")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                value = {"0": 0, "1": 1, "zero": 0, "one": 1}[match.group(1).lower()]
                for port in match.group(2).split():
                    constants[port] = value
    return constants


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models cover the RVT flavour only. Cells of the other flavours
# get a wrapper around their RVT twin, and cells without pins (fill, decap,
# tap) an empty module.
def model_modules(paths):
    names = set()
    pattern = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
    for path in paths:
        with open(path) as handle:
            names.update(pattern.findall(handle.read()))
    return names


def cell_wrappers(design, models):
    text = []
    missing = []
    for name, (count, connected) in sorted(design.cell_types().items()):
        if name in models:
            continue
        twin = scan_netlist.base_cell(name)
        cell = design.cell(name)
        if twin != name and twin in models and cell is not None:
            # Liberty's internal pins (a clock gate's latch, IQ) are no ports
            pins = sorted(pin for pin, direction in cell.directions.items()
                          if direction in ("input", "output", "inout"))
            text.append(f"module {name} ({', '.join(pins)});")
            for pin in pins:
                text.append(f"  {cell.directions[pin]} {pin};")
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            text.append(f"  {twin} twin ({connections});")
            text.append("endmodule\n")
        elif not connected:
            text.append(f"module {name};\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise SystemExit(f"no simulation model for: {', '.join(missing)}")
    return "\n".join(text)


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def bit_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def write_testbench(arguments, design, scan, constants):
    top = design.modules[arguments.top]
    problems = list(scan.problems)
    for scan_name, block in design.scans.items():
        if block is not scan:
            problems.extend(f"{scan_name}: {problem}" for problem in block.problems)

    chains = []
    for bit, chain in sorted(scan.chains.items(), key=lambda item: bit_index(item[0])):
        problem = chain.problem
        clocks = set(chain.clocks)
        if problem is None and chain.flops == 0:
            problem = "no scan flop"
        if problem is None and (None in clocks or len(clocks) != 1):
            problem = "clock not traced to one port"
        inversion = chain.inversion ^ (bit_index(bit) in arguments.flip_inversion)
        chains.append({
            "out": bit_index(bit), "in": bit_index(chain.scan_in) if chain.scan_in else bit_index(bit),
            "flops": max(chain.flops, 1), "inversion": inversion,
            "clock": sorted(clock or "?" for clock in clocks)[0] if clocks else "?",
            "first": chain.first, "last": chain.last, "problem": problem,
        })

    clock_ports = sorted({chain["clock"] for chain in chains if chain["problem"] is None})
    held = dict(constants)
    for port, level in scan.reset_levels.items():
        if held.get(port, level) != level:
            problems.append(f"port {port}: shift constraint {held[port]} would assert a reset")
        held[port] = level
    for port in held:
        if port not in top.ports:
            problems.append(f"shift constraint on {port}, which {top.name} lacks")

    longest = max(chain["flops"] for chain in chains)
    cycles = longest + arguments.margin
    in_width = len(top.port_bits(arguments.scan_in))
    out_width = len(top.port_bits(arguments.scan_out))
    half = arguments.period / 2
    clock_width = max(len(chain["clock"]) for chain in chains)

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    connections = []
    for port in top.port_order:
        direction = top.ports[port][0]
        if port == arguments.scan_in:
            connections.append((port, "scan_in"))
        elif port == arguments.scan_out:
            connections.append((port, "scan_out"))
        elif port in clock_ports:
            connections.append((port, "shift_clock"))
        elif direction == "input" and port in held:
            connections.append((port, "'1" if held[port] else "'0"))
        elif direction == "input":
            connections.append((port, "'0"))
        else:
            connections.append((port, ""))
    width = max(len(port) for port, _ in connections)
    port_lines = ",\n".join(f"    .{port:<{width}} ({value})" for port, value in connections)

    notes = "\n".join(f'    $display("structure: %s", "{escape(problem)}");' for problem in problems)
    chain_problems = array(f'"{escape(chain["problem"] or "")}"' for chain in chains)

    text = f"""// ============================================================================
// scan_shift_tb.sv
// Scan shift flush of {top.name}
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // --------------------------------------------------------------------------
  // Chains as traced in the netlist
  // --------------------------------------------------------------------------
  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int SCAN_IN  [CHAINS] = {array(chain["in"] for chain in chains)};
  localparam int SCAN_OUT [CHAINS] = {array(chain["out"] for chain in chains)};
  localparam int FLOPS    [CHAINS] = {array(chain["flops"] for chain in chains)};
  localparam bit INVERTS  [CHAINS] = {array(int(chain["inversion"]) for chain in chains)};
  localparam string CLOCK   [CHAINS] = {array(f'"{chain["clock"]:<{clock_width}}"' for chain in chains)};
  localparam string PROBLEM [CHAINS] = {chain_problems};
  localparam int STRUCTURE_PROBLEMS = {len(problems)};

  // --------------------------------------------------------------------------
  // Tester clock and held inputs
  // --------------------------------------------------------------------------
  logic shift_clock = 1'b0;
  logic [{in_width - 1}:0] scan_in = '0;
  wire  [{out_width - 1}:0] scan_out;

  always #{half:g} shift_clock = ~shift_clock;

  {top.name} dut (
{port_lines}
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Runs of eight 0s and eight 1s, alternation, then a pseudo-random stream,
  // shifted by chain so that no two chains carry the same bits
  bit          sent [CHAINS][CYCLES];
  int unsigned lfsr [CHAINS];

  function automatic bit stimulus(int chain, int cycle);
    int phase;
    phase = (cycle + 11 * chain) % 64;
    lfsr[chain] = (lfsr[chain] >> 1) ^ ((lfsr[chain] & 1) ? 32'hD000_0001 : 32'h0);
    if (phase < 8) return 1'b0;
    if (phase < 16) return 1'b1;
    if (phase < 24) return phase[0];
    return lfsr[chain][0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // Each bit is driven and each output sampled at the falling edge, half a
  // period from the capturing edge. A bit driven before edge n leaves a chain
  // of L flops before edge n + L.
  int wrong   [CHAINS];
  int checked [CHAINS];
  int total_wrong;
  int total_checked;
  bit failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      wrong[chain] = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= FLOPS[chain]) begin
          logic expected;
          logic observed;
          expected = sent[chain][cycle - FLOPS[chain]] ^ INVERTS[chain];
          observed = scan_out[SCAN_OUT[chain]];
          checked[chain]++;
          if (observed !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("chain %0d: cycle %0d scan_out[%0d] = %b, expected %b",
                       chain, cycle, SCAN_OUT[chain], observed, expected);
          end
        end
        sent[chain][cycle] = stimulus(chain, cycle);
        scan_in[SCAN_IN[chain]] = sent[chain][cycle];
      end
    end

    // Summary
    failed = STRUCTURE_PROBLEMS > 0;
    total_wrong = 0;
    total_checked = 0;
{notes}
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit bad;
      bad = wrong[chain] > 0 || checked[chain] == 0 || PROBLEM[chain] != "";
      failed |= bad;
      total_wrong += wrong[chain];
      total_checked += checked[chain];
      $display("chain %2d  scan_in[%0d] to scan_out[%0d]  clock %s  flops %5d  %s  checked %5d  wrong %5d  %s%s",
               chain, SCAN_IN[chain], SCAN_OUT[chain], CLOCK[chain], FLOPS[chain],
               INVERTS[chain] ? "inverting    " : "non-inverting", checked[chain], wrong[chain],
               bad ? "FAIL" : "PASS", PROBLEM[chain] != "" ? {{"  (", PROBLEM[chain], ")"}} : "");
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL {top.name}: %0d chains, %0d of %0d bits wrong, %0d structure problems",
               CHAINS, total_wrong, total_checked, STRUCTURE_PROBLEMS);
      $error("scan shift check failed");
    end
    else begin
      $display("SCAN SHIFT PASS {top.name}: %0d chains, %0d bits checked", CHAINS, total_checked);
    end
    $finish;
  end

endmodule
"""
    return text, chains, problems


def escape(text):
    return text.replace("\\", "\\\\").replace('"', '\\"')


def main():
    arguments = read_arguments()
    design = scan_netlist.Design(arguments.netlist, arguments.liberty,
                                 arguments.scan_in, arguments.scan_out)
    if arguments.top not in design.modules:
        raise SystemExit(f"module {arguments.top} is in none of the netlists")
    scan = design.block_scan(arguments.top)
    constants = case_constants(arguments.sdc)
    testbench, chains, problems = write_testbench(arguments, design, scan, constants)
    wrappers = cell_wrappers(design, model_modules(arguments.models))

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench)
    with open(os.path.join(arguments.out, "cell_flavours.v"), "w") as handle:
        handle.write(wrappers)

    report = [f"{'chain':>5}  {'in':>3}  {'out':>3}  {'clock':<9} {'flops':>5}  {'inverts':<7}  first / last"]
    for chain in chains:
        report.append(f"{chain['out']:>5}  {chain['in']:>3}  {chain['out']:>3}  {chain['clock']:<9} "
                      f"{chain['flops']:>5}  {'yes' if chain['inversion'] else 'no':<7}  "
                      f"{chain['first']} / {chain['last']}"
                      + (f"  PROBLEM: {chain['problem']}" if chain["problem"] else ""))
    held = {**constants, **scan.reset_levels}
    report.append("held: " + ", ".join(f"{port}={level}" for port, level in sorted(held.items())))
    report.extend(f"structure: {problem}" for problem in problems)
    report.extend(f"note: {note}" for note in design.notes)
    with open(os.path.join(arguments.out, "chains.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
