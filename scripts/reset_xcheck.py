# ============================================================================
# reset_xcheck.py
# Four-state reset bench and reset-cut netlist variant
# ============================================================================
# usage: python3 scripts/reset_xcheck.py bench --level NAME --netlist FILE --out SV
#        python3 scripts/reset_xcheck.py cut --case FILE --models FILE...
#                  --netlist IN --out OUT

import argparse
import os
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist  # noqa: E402
from scan_shift import BUFFER, INVERTER, CLOCK_GATE, SCAN_FLOP, OTHER_STATE  # noqa: E402

# Valid, ready, request and flag outputs of each level, from the port tables
# of the interface specification (sections 1 and 9). The clock of each is
# the one whose edges count towards its bound. result_nopath is a field of
# the search result, qualified by result_valid like the rest of the payload,
# so it is left out.
CONTROL_OUTPUTS = {
    "ndps_slice": {"core_clk": ["status_active", "status_finished", "status_order_error",
                                "status_tracking", "status_capture_start", "status_lost",
                                "status_pending"]},
    "ndps_search": {"core_clk": ["job_ready", "result_valid"]},
    "ndps_top": {"core_clk": ["report_valid"], "ring_clk": ["ring_out_valid"]},
}

# Inputs held high, so that an output handshake is taken
READY_INPUTS = ("report_ready", "result_ready")

# Minimum reset lengths and the edges after release within which the
# outputs settle, from the interface specification, section 7
CORE_RESET_EDGES = 48
RING_RESET_EDGES = 4
CORE_BOUND = 16
RING_BOUND = 4

# checked window and clock half periods
CORE_WINDOW = 2000
RING_WINDOW = 200
CORE_HALF_NS = 0.521
RING_HALF_NS = 5.0


def write_bench(level, ports, path):
    names = [name for name, _, _, _ in ports]
    outputs = CONTROL_OUTPUTS[level]
    for clock, watched in outputs.items():
        for name in watched + [clock]:
            if name not in names:
                raise sim_netlist.NetlistError(f"{level} has no port {name}")
    declarations = []
    connections = []
    for name, direction, width, _ in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            declarations.append(f"  wire  {vector}{name};")
            connections.append(f"    .{name}({name})")
        elif name in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"):
            connections.append(f"    .{name}({name})")
        elif name in READY_INPUTS:
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}({width}'d0)")

    has_ring = "ring_clk" in names
    lines = [f"""// ============================================================================
// reset_xcheck_tb.sv
// Four-state reset bench of {level}, written by scripts/reset_xcheck.py
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk   = 1'b0;
  logic ring_rst_n = 1'b0;
{chr(10).join(declarations)}

  {level} dut (
{(','+chr(10)).join(connections)}
  );

  always #{CORE_HALF_NS} core_clk = ~core_clk;
  always #{RING_HALF_NS} ring_clk = ~ring_clk;

  // ------------------------------------------------------------------ resets
  // Each reset is held for its minimum length and rises between edges.
  initial begin
    repeat ({CORE_RESET_EDGES}) @(posedge core_clk);
    #{CORE_HALF_NS / 2:.3f} core_rst_n = 1'b1;
  end

  initial begin
    repeat ({RING_RESET_EDGES}) @(posedge ring_clk);
    #{RING_HALF_NS / 2:.3f} ring_rst_n = 1'b1;
  end

  // ------------------------------------------------------------------ checks
  integer core_after = 0;
  integer ring_after = 0;
"""]
    watched = [(clock, name) for clock, group in outputs.items() for name in group]
    for clock, name in watched:
        lines.append(f"  integer last_unknown_{name} = -1;\n  integer unknown_{name} = 0;\n")

    for clock, bound, counter, reset in (("core_clk", CORE_BOUND, "core_after", "core_rst_n"),
                                         ("ring_clk", RING_BOUND, "ring_after", "ring_rst_n")):
        if clock not in outputs:
            continue
        lines.append(f"""
  always @(posedge {clock}) begin
    if ({reset}) begin
      {counter} = {counter} + 1;
""")
        for name in outputs[clock]:
            lines.append(f"""      if ((^{name}) === 1'bx) begin
        last_unknown_{name} = {counter};
        if ({counter} >= {bound}) begin
          unknown_{name} = unknown_{name} + 1;
          if (unknown_{name} == 1)
            $display("RESET FAIL {name} = %b at {clock} edge %0d after reset release", {name}, {counter});
        end
      end
""")
        lines.append("    end\n  end\n")

    report = "".join(
        f'    if (last_unknown_{name} < 0)\n'
        f'      $display("{name:<22} {clock:<9} known from reset release");\n'
        f'    else\n'
        f'      $display("{name:<22} {clock:<9} last unknown at edge %0d, unknown at %0d checked edges",\n'
        f'               last_unknown_{name}, unknown_{name});\n'
        for clock, name in watched)
    failures = " + ".join(f"unknown_{name}" for _, name in watched)
    ring_wait = (f"    wait (ring_after >= {RING_WINDOW});\n" if has_ring and "ring_clk" in outputs
                 else "")
    ring_text = f" and {RING_WINDOW} ring_clk" if ring_wait else ""
    lines.append(f"""
  // ------------------------------------------------------------------ verdict
  initial begin
    wait (core_after >= {CORE_WINDOW});
{ring_wait}    $display("{level}: reset held {CORE_RESET_EDGES} core_clk / {RING_RESET_EDGES} ring_clk edges, outputs checked from edge {CORE_BOUND} / {RING_BOUND} after release for {CORE_WINDOW} core_clk{ring_text} edges");
{report}    if ({failures})
      $display("RESET XCHECK FAIL {level}: %0d unknown samples", {failures});
    else
      $display("RESET XCHECK PASS {level}");
    $finish;
  end

endmodule
""")
    with open(path, "w") as handle:
        handle.write("".join(lines))


def bench(arguments):
    modules = sim_netlist.read_modules([arguments.netlist])
    if arguments.level not in modules:
        raise sim_netlist.NetlistError(f"{arguments.netlist} does not define {arguments.level}")
    module = modules[arguments.level]
    ports = [(name, module.directions[name], module.width(name), None)
             for name in module.port_order]
    write_bench(arguments.level, ports, arguments.out)
    return 0


def cut(arguments):
    """netlist copy with the reset of one output's flop cut"""
    with open(arguments.case) as handle:
        case = dict(line.split(None, 1) for line in handle.read().splitlines()
                    if line.strip() and not line.startswith("#"))
    level = case["level"].strip()
    output = case["output"].strip()
    design = sim_netlist.load([arguments.netlist], arguments.models, level)

    def cell(number):
        return design.instances[number][0]

    def driver(net):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise sim_netlist.NetlistError(f"net with {len(drivers)} drivers")
        return drivers[0][0]

    # flop behind the output, through buffers and inverters
    number = driver(design.port_nets[output][0])
    while BUFFER.match(cell(number)) or INVERTER.match(cell(number)):
        number = driver(design.net(number, "A"))
    if not (SCAN_FLOP.match(cell(number)) or OTHER_STATE.match(cell(number))):
        raise sim_netlist.NetlistError(f"{output} is driven by {cell(number)}, not a flop")
    flop = number

    # Reset nets with their value while the reset is inactive: from the
    # port through buffers, inverters and the flops of the reset pipeline.
    inactive = {}
    stack = [(design.port_nets["core_rst_n"][0], 1)]
    while stack:
        net, value = stack.pop()
        if net in inactive:
            continue
        inactive[net] = value
        for load, pin, _ in design.loads.get(net, []):
            name = cell(load)
            if pin == "A" and BUFFER.match(name):
                stack.append((design.net(load, "Y"), value))
            elif pin == "A" and INVERTER.match(name):
                stack.append((design.net(load, "Y"), 1 - value))
            elif pin == "D" and (SCAN_FLOP.match(name) or OTHER_STATE.match(name)):
                stack.append((design.net(load, "QN"), 1 - value))

    # Reset terms in the flop's next-state logic are tied inactive.
    ties = []
    seen = set()
    frontier = [design.net(flop, "D")]
    for _ in range(8):
        following = []
        for net in frontier:
            if net in seen or net in inactive:
                continue
            seen.add(net)
            source = driver(net)
            name = cell(source)
            if SCAN_FLOP.match(name) or OTHER_STATE.match(name) or CLOCK_GATE.match(name):
                continue
            for pin, keys in design.instances[source][2].items():
                if design.cells[name][pin][0] != "input" or not keys:
                    continue
                pin_net = design.find(keys[0])
                if pin_net in inactive:
                    ties.append((source, pin, inactive[pin_net]))
                else:
                    following.append(pin_net)
        frontier = following
    if not ties:
        raise sim_netlist.NetlistError(f"no reset term found before {design.instances[flop][1]}")

    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = []
    for source, pin, value in ties:
        begin, end, _ = sim_netlist.pin_span(text, cell(source), design.instances[source][1], pin)
        spans.append((begin, end, f"1'b{value}"))
        print(f"{design.instances[source][1]}.{pin} tied to {value}")
    for begin, end, value in sorted(spans, reverse=True):
        text = text[:begin] + value + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"reset of {design.instances[flop][1]} (behind {output}) cut at {len(ties)} pins")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bench")
    command.add_argument("--level", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("cut")
    command.add_argument("--case", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"bench": bench, "cut": cut}[arguments.command](arguments)
    except (sim_netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"RESET FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
