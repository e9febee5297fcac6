# ============================================================================
# scan_shift.py
# Scan chain structure, shift bench and shift verdict
# ============================================================================
# usage: python3 scripts/scan_shift.py structure --top MODULE --label NAME
#                  --models FILE... --netlists FILE... --sdc SDC --chains JSON
#                  [--bench SV] [--cone V] [--level-balance]
#        python3 scripts/scan_shift.py judge --chains JSON --trace FILE
#        python3 scripts/scan_shift.py edit --case FILE --models FILE...
#                  --netlist IN [--context FILE...] --out OUT

import argparse
import glob
import json
import os
import re
import sys

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist  # noqa: E402

# Within a level the longest core_clk chain may be at most 1.25 times the
# shortest.  The pattern runs 64 cycles past the longest chain.
BALANCE_RATIO = 1.25
PATTERN_TAIL = 64

SCAN_FLOP = re.compile(r"^SDF")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


# ------------------------------------------------------------------ synchronizers
def synchronizer_first_stages(rtl_dir):
    """ndps_sync instances and its first register"""
    with open(os.path.join(rtl_dir, "ndps_sync.sv")) as handle:
        match = re.search(r"(\w+)\s*<=\s*async_in\s*;", handle.read())
    if not match:
        raise sim_netlist.NetlistError("no first-stage register found in ndps_sync")
    register = match.group(1)
    instances = set()
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"\bndps_sync\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", text):
            instances.add(found.group(1))
    return register, sorted(instances)


def held_ports(sdc):
    """ports held by case analysis in shift"""
    with open(sdc) as handle:
        text = handle.read()
    held = {port: value for value, port in
            re.findall(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text, re.M)}
    if held.get("scan_en") != "1":
        raise sim_netlist.NetlistError(f"{sdc} does not hold scan_en at 1")
    return held


def chain_owners(index):
    """instances whose flops a chain of the chip may hold"""
    # Integration notes, section 5: three chains a slice in antenna order,
    # each going on through part of the top, two for the search partition
    # alone, 14 and 15 for the top itself.
    if index < 12:
        return {f"u_slice{index // 3}", "top"}
    return {"u_search"} if index < 14 else {"top"}


# ------------------------------------------------------------------ structure
class Chains:
    def __init__(self, design):
        self.design = design
        self.problems = []
        self.clock_cache = {}

    def cell(self, number):
        return self.design.instances[number][0]

    def name(self, number):
        return self.design.instances[number][1]

    def successors(self, net):
        """scan inputs and scan outputs behind buffers"""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.design.net_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for number, pin, _ in self.design.loads.get(current, []):
                cell = self.cell(number)
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", number, inversions))
                elif pin == "A" and BUFFER.match(cell):
                    stack.append((self.design.net(number, "Y"), inversions))
                elif pin == "A" and INVERTER.match(cell):
                    stack.append((self.design.net(number, "Y"), inversions + 1))
        return found

    def clock_of(self, net):
        """clock port and inversions through buffers, inverters and clock gates"""
        path = []
        result = "(clock tree too deep)"
        inversions = 0
        for _ in range(256):
            if net in self.clock_cache:
                result, beyond = self.clock_cache[net]
                inversions += beyond
                break
            path.append((net, inversions))
            ports = [port for port in self.design.net_ports.get(net, [])
                     if self.design.port_nets[port][1] == "input"]
            if ports:
                result = ports[0]
                break
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                result = f"({len(drivers)} drivers)"
                break
            number, pin, _ = drivers[0]
            cell = self.cell(number)
            if BUFFER.match(cell):
                net = self.design.net(number, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.design.net(number, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.design.net(number, "CLK")
            else:
                result = f"({cell} {self.name(number)})"
                break
        for visited, before in path:
            self.clock_cache[visited] = (result, inversions - before)
        return result, inversions % 2

    def data_source(self, number):
        """scan flop whose QN reaches a D pin through buffers and inverters"""
        net = self.design.net(number, "D")
        for _ in range(16):
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            source, pin, _ = drivers[0]
            cell = self.cell(source)
            if SCAN_FLOP.match(cell) and pin == "QN":
                return source
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                return None
            net = self.design.net(source, "A")
        return None

    def enable_of(self, net):
        """driving port and inversions of a scan enable"""
        inversions = 0
        for _ in range(64):
            ports = [port for port in self.design.net_ports.get(net, [])
                     if self.design.port_nets[port][1] == "input"]
            if ports:
                return ports[0], inversions
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1 or net is None:
                return None, inversions
            number, _, _ = drivers[0]
            cell = self.cell(number)
            if INVERTER.match(cell):
                inversions += 1
            elif not BUFFER.match(cell):
                return None, inversions
            net = self.design.net(number, "A")
        return None, inversions

    def trace(self):
        design = self.design
        ports = design.port_nets
        inputs = sorted(int(port[8:-1]) for port in ports if port.startswith("scan_in["))
        outputs = sorted(int(port[9:-1]) for port in ports if port.startswith("scan_out["))
        if not inputs or inputs != outputs or inputs != list(range(len(inputs))):
            self.problems.append(f"scan ports do not pair up: in {inputs}, out {outputs}")
        owner = {}
        chains = []
        for index in inputs:
            flops = []
            inversions = 0
            end = None
            net = design.port_nets[f"scan_in[{index}]"][0]
            while True:
                found = self.successors(net)
                if len(found) != 1:
                    where = self.name(flops[-1]) if flops else f"scan_in[{index}]"
                    branches = ", ".join(item if kind == "port" else self.name(item)
                                         for kind, item, _ in found)
                    what = f"forks to {branches}" if found else "ends"
                    self.problems.append(f"chain {index} {what} after {where}")
                    break
                kind, item, extra = found[0]
                inversions += extra
                if kind == "port":
                    end = item
                    break
                if item in owner:
                    self.problems.append(f"chain {index} reaches {self.name(item)}, "
                                         f"already on chain {owner[item]}")
                    break
                owner[item] = index
                flops.append(item)
                inversions += 1
                net = design.net(item, "QN")
            if end is not None and end != f"scan_out[{index}]":
                self.problems.append(f"chain {index} ends at {end}")
            chains.append({"index": index, "flops": flops, "inversions": inversions,
                           "complete": end == f"scan_out[{index}]"})

        orphans = [name for number, (cell, name, _) in enumerate(design.instances)
                   if SCAN_FLOP.match(cell) and number not in owner]
        if orphans:
            shown = ", ".join(orphans[:8]) + (", ..." if len(orphans) > 8 else "")
            self.problems.append(f"{len(orphans)} scan flops on no chain: {shown}")
        plain = [name for cell, name, _ in design.instances if OTHER_STATE.match(cell)]
        if plain:
            shown = ", ".join(plain[:8]) + (", ..." if len(plain) > 8 else "")
            self.problems.append(f"{len(plain)} flops without scan: {shown}")
        return chains

    def check(self, chains, register, synchronizers, top_level):
        design = self.design
        pattern = re.compile(r"(^|[./])(" + "|".join(map(re.escape, synchronizers)) + r")\."
                             + re.escape(register) + r"(\[\d+\])?($|\$|_)")
        found_synchronizers = set()
        for chain in chains:
            clocks = {}
            disabled = []
            falling = []
            for number in chain["flops"]:
                name = self.name(number)
                match = pattern.search(name)
                if match:
                    found_synchronizers.add(match.group(2))
                source, inverted = self.clock_of(design.net(number, "CLK"))
                clocks.setdefault(source, []).append(name)
                if inverted:
                    falling.append(number)
                enable, inversions = self.enable_of(design.net(number, "SE"))
                if enable != "scan_en" or inversions % 2:
                    disabled.append(name)
            if disabled:
                self.problems.append(f"chain {chain['index']}: SE of {len(disabled)} flops is not "
                                     f"scan_en, such as {disabled[0]}")
            chain["clocks"] = sorted(clocks)
            if len(clocks) > 1:
                detail = ", ".join(f"{source} ({len(names)})" for source, names in clocks.items())
                self.problems.append(f"chain {chain['index']} mixes clocks: {detail}")
            if top_level:
                owners = {}
                for number in chain["flops"]:
                    owner = self.name(number).split("/")[0] if "/" in self.name(number) else "top"
                    owners[owner] = owners.get(owner, 0) + 1
                wanted = chain_owners(chain["index"])
                if set(owners) - wanted:
                    detail = ", ".join(f"{owner} ({count})" for owner, count in sorted(owners.items()))
                    self.problems.append(f"chain {chain['index']} holds flops of {detail}, "
                                         f"expected {' and '.join(sorted(wanted))} only")
            expected = "ring_clk" if (top_level and chain["index"] == 15) else "core_clk"
            if clocks and set(clocks) != {expected}:
                self.problems.append(f"chain {chain['index']} is on {chain['clocks']}, "
                                     f"expected {expected}")
            if chain["flops"] and pattern.search(self.name(chain["flops"][-1])):
                self.problems.append(f"chain {chain['index']} ends on the synchronizer "
                                     f"first stage {self.name(chain['flops'][-1])}")
            self.edges(chain, set(falling))
        if top_level:
            missing = sorted(set(synchronizers) - found_synchronizers)
            if missing:
                self.problems.append(f"synchronizer first stages not found on any chain: {missing}")
        return sorted(found_synchronizers)

    def edges(self, chain, falling):
        """shift stages of a chain whose flops take both clock edges"""
        # A falling flop takes its predecessor's new value half a cycle
        # after the rising edge, so behind a rising flop it adds no stage,
        # and behind another falling flop it adds one.  A copy must follow
        # its own register and every falling flop a rising one, and the
        # chain must start and end on rising flops, where scan_in changes
        # and scan_out is sampled.
        index = chain["index"]
        flops = chain["flops"]
        chain["falling"] = len(falling)
        chain["stages"] = len(flops)
        if not falling:
            return
        stages = 0
        same_edge = 0
        previous = None
        for number in flops:
            if number not in falling:
                stages += 1
                if previous is not None and previous not in falling:
                    same_edge += 1
            elif previous is None:
                self.problems.append(f"chain {index} starts on the falling-edge flop "
                                     f"{self.name(number)}")
            elif previous in falling:
                stages += 1
                self.problems.append(f"chain {index}: falling-edge flop {self.name(number)} "
                                     f"follows falling-edge flop {self.name(previous)}")
            else:
                source = self.data_source(number)
                if source is not None and source != previous and source in flops \
                        and source not in falling:
                    self.problems.append(f"chain {index}: copy {self.name(number)} follows "
                                         f"{self.name(previous)}, not its register "
                                         f"{self.name(source)}")
            previous = number
        if flops[-1] in falling:
            self.problems.append(f"chain {index} ends on the falling-edge flop "
                                 f"{self.name(flops[-1])}")
        chain["stages"] = stages
        chain["same_edge"] = same_edge


def balance(chains, problems, label):
    core = [len(chain["flops"]) for chain in chains if chain.get("clocks") == ["core_clk"]]
    if not core:
        return None
    ratio = max(core) / max(1, min(core))
    if ratio > BALANCE_RATIO:
        problems.append(f"{label}: core_clk chains {min(core)} to {max(core)} flops, "
                        f"ratio {ratio:.2f} over {BALANCE_RATIO}")
    return ratio


# ------------------------------------------------------------------ bench
def write_bench(design, chains, held, path):
    ports = design.ports()
    count = len(chains)
    connections = []
    for name, direction, width, _ in ports:
        if direction == "output":
            value = "scan_out" if name == "scan_out" else ""
        elif name in ("core_clk", "ring_clk", "scan_in") or name in held:
            value = name
        elif name in ("core_rst_n", "ring_rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    clocks = [name for name in ("core_clk", "ring_clk") if name in [port[0] for port in ports]]
    declarations = "".join(f"  logic {name} = 1'b0;\n" for name in clocks)
    cycles = max(len(chain["flops"]) for chain in chains) + PATTERN_TAIL
    holds = "".join(f"  logic {name} = 1'b{value};\n" for name, value in sorted(held.items()))
    rise = " ".join(f"{name} = 1'b1;" for name in clocks)
    fall = " ".join(f"{name} = 1'b0;" for name in clocks)
    text = f"""// ============================================================================
// scan_shift_tb.sv
// Scan shift bench of {design.top.name}, written by scripts/scan_shift.py
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

{declarations}{holds}  logic [{count - 1}:0] scan_in = '0;
  wire  [{count - 1}:0] scan_out;
  logic [31:0] state [{count}];
  int          file;
  string       trace;

  {design.top.name} dut (
{(','+chr(10)).join(connections)}
  );

  // Shift at 100 MHz with the ports that the shift SDC holds. scan_in
  // changes after the falling edge, where scan_out is sampled.
  initial begin
    if (!$value$plusargs("trace=%s", trace))
      $fatal(1, "scan_shift_tb needs +trace=FILE");
    file = $fopen(trace, "w");
    for (int chain = 0; chain < {count}; chain++)
      state[chain] = 32'h9E3779B9 ^ (32'h01000193 * (chain + 1));
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < {count}; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      #5 {rise}
      #5 {fall}
      $fwrite(file, "%0d %b %b\\n", cycle, scan_in, scan_out);
    end
    $fclose(file);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# ------------------------------------------------------------------ commands
def structure(arguments):
    design = sim_netlist.load(arguments.netlists, arguments.models, arguments.top)
    tracer = Chains(design)
    chains = tracer.trace()
    register, synchronizers = synchronizer_first_stages(arguments.rtl)
    top_level = "ring_clk" in design.port_nets
    found = tracer.check(chains, register, synchronizers, top_level)
    problems = tracer.problems

    print(f"{arguments.label}: {len(design.instances)} cells, "
          f"{sum(1 for cell, _, _ in design.instances if SCAN_FLOP.match(cell))} scan flops, "
          f"{len(chains)} chains")
    print(f"{'chain':>5} {'flops':>6} {'falling':>7} {'stages':>6} {'clock':<10} {'polarity':<9} "
          f"last flop")
    for chain in chains:
        last = tracer.name(chain["flops"][-1]) if chain["flops"] else "-"
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        clock = ",".join(chain.get("clocks", [])) or "-"
        print(f"{chain['index']:>5} {len(chain['flops']):>6} {chain.get('falling', 0):>7} "
              f"{chain.get('stages', len(chain['flops'])):>6} {clock:<10} {polarity:<9} {last}")
    for chain in chains:
        if chain.get("falling"):
            print(f"chain {chain['index']}: {len(chain['flops']) - chain['falling']} rising and "
                  f"{chain['falling']} falling-edge flops, {chain['stages']} shift stages, "
                  f"{chain['same_edge']} same-edge hops between flops")
    if found:
        print(f"synchronizer first stages ({register}) on chains: {', '.join(found)}")

    if arguments.level_balance:
        ratio = balance(chains, problems, arguments.label)
        if ratio is not None:
            print(f"core_clk chain balance: longest / shortest = {ratio:.2f} "
                  f"(at most {BALANCE_RATIO})")
    else:
        core = [len(chain["flops"]) for chain in chains if chain.get("clocks") == ["core_clk"]]
        if core:
            print(f"core_clk chains across levels: {min(core)} to {max(core)} flops "
                  f"(ratio {max(core) / max(1, min(core)):.2f}, not judged)")

    table = [{"index": chain["index"], "length": len(chain["flops"]),
              "stages": chain.get("stages", len(chain["flops"])),
              "inverted": chain["inversions"] % 2, "complete": chain["complete"],
              "clocks": chain.get("clocks", [])} for chain in chains]
    with open(arguments.chains, "w") as handle:
        json.dump({"top": arguments.top, "label": arguments.label, "chains": table,
                   "problems": problems}, handle, indent=1)
    held = held_ports(arguments.sdc)
    if arguments.bench:
        write_bench(design, chains, held, arguments.bench)
    if arguments.cone:
        # In shift only SI matters on a scan flop and only CLK on a clock
        # gate whose SE is held high, so their other inputs are left out.
        values = sim_netlist.constants(design, held, BUFFER, INVERTER)

        def ignored(number, pin):
            cell = design.instances[number][0]
            if (SCAN_FLOP.match(cell) and pin == "D") or (CLOCK_GATE.match(cell) and pin == "ENA"):
                return values.get(design.net(number, "SE")) == "1"
            return False

        outputs = [port for port in design.port_nets if port.startswith("scan_out[")]
        kept = sim_netlist.write_cone(design, outputs, ignored, arguments.cone,
                                      f"scan-mode cone of {arguments.label}, written by "
                                      f"scripts/scan_shift.py")
        print(f"scan-mode cone: {kept} of {len(design.instances)} cells "
              f"({', '.join(f'{port}={value}' for port, value in sorted(held.items()))})")

    for problem in problems:
        print(f"SCAN FAIL {problem}")
    print(f"SCAN STRUCTURE {'FAIL' if problems else 'PASS'} {arguments.label}")
    return 1 if problems else 0


def judge(arguments):
    with open(arguments.chains) as handle:
        table = json.load(handle)
    chains = table["chains"]
    count = len(chains)
    rows = []
    with open(arguments.trace) as handle:
        for line in handle:
            cycle, inputs, outputs = line.split()
            if len(inputs) != count or len(outputs) != count:
                print(f"SCAN FAIL trace line {cycle} has {len(inputs)} bits for {count} chains")
                return 1
            rows.append((inputs[::-1], outputs[::-1]))
    problems = []
    longest = max((chain["length"] for chain in chains), default=0)
    if len(rows) < longest + PATTERN_TAIL:
        problems.append(f"trace has {len(rows)} cycles, {longest + PATTERN_TAIL} needed")

    # Row t - 1 holds the values after edge t.  Once a chain of n stages
    # has seen n edges, scan_out shows the scan_in of edge t - n + 1.  A
    # chain without falling-edge flops has one stage a flop.
    def matches(index, length, inverted):
        for cycle in range(length, len(rows) + 1):
            expected = rows[cycle - length][0][index]
            if inverted:
                expected = "1" if expected == "0" else "0"
            if rows[cycle - 1][1][index] != expected:
                return cycle
        return None

    print(f"{'chain':>5} {'stages':>6} {'polarity':<9} result")
    for chain in chains:
        index, length = chain["index"], chain.get("stages", chain["length"])
        polarity = "inverted" if chain["inverted"] else "true"
        if not chain["complete"] or length == 0:
            problems.append(f"chain {index} has no complete structure to shift through")
            print(f"{index:>5} {length:>6} {polarity:<9} no chain")
            continue
        first = matches(index, length, chain["inverted"])
        # In a four-state run the flops start unknown, so scan_out must stay
        # unknown for exactly the chain's length.
        outputs = [row[1][index] for row in rows]
        known = next((cycle for cycle, value in enumerate(outputs, 1) if value in "01"), None)
        if first is None and ("x" not in outputs or known == length):
            flush = f", unknown until cycle {known - 1}" if "x" in outputs else ""
            print(f"{index:>5} {length:>6} {polarity:<9} pattern after {length} cycles{flush}")
            continue
        if first is None:
            problems.append(f"chain {index}: scan_out known from cycle {known}, "
                            f"expected from cycle {length}")
            print(f"{index:>5} {length:>6} {polarity:<9} known from cycle {known}")
            continue
        seen = None
        for candidate in range(1, len(rows) - PATTERN_TAIL + 1):
            for inverted in (0, 1):
                if matches(index, candidate, inverted) is None:
                    seen = (candidate, "inverted" if inverted else "true")
                    break
            if seen:
                break
        shown = f"seen after {seen[0]} cycles, {seen[1]}" if seen else "pattern not seen"
        problems.append(f"chain {index}: scan_out differs at cycle {first} "
                        f"(expected {length} cycles, {polarity}; {shown})")
        print(f"{index:>5} {length:>6} {polarity:<9} differs at cycle {first}, {shown}")
    for problem in problems:
        print(f"SCAN FAIL {problem}")
    print(f"SCAN SHIFT {'FAIL' if problems else 'PASS'} {table['label']}, "
          f"{len(rows)} cycles, {count} chains")
    return 1 if problems else 0


def edit(arguments):
    """netlist copy with one chain broken"""
    with open(arguments.case) as handle:
        case = dict(line.split(None, 1) for line in handle.read().splitlines()
                    if line.strip() and not line.startswith("#"))
    chain = int(case["chain"].strip())
    position = int(case["position"].strip())
    change = case["change"].strip()
    design = sim_netlist.load([arguments.netlist] + arguments.context, arguments.models,
                              case["top"].strip())
    tracer = Chains(design)
    traced = tracer.trace()
    flops = traced[chain]["flops"]
    target = flops[position]
    following = flops[position + 1]
    with open(arguments.netlist) as handle:
        text = handle.read()

    def pin_text(number, pin):
        return sim_netlist.pin_span(text, tracer.cell(number), tracer.name(number), pin)

    if change == "bypass":
        # The following flop takes the left-out flop's scan input, and the
        # left-out flop's own is tied low. The later span is edited first.
        begin, end, source = pin_text(target, "SI")
        edits = [(begin, end, "1'b0"), pin_text(following, "SI")[:2] + (source,)]
        for begin, end, value in sorted(edits, reverse=True):
            text = text[:begin] + value + text[end:]
        print(f"{tracer.name(target)} left out of chain {chain}")
    elif change == "swap":
        # The flop and the following one change places on the chain.
        after = flops[position + 2]
        spans = [pin_text(number, "SI") for number in (target, following, after)]
        edits = [spans[1][:2] + (spans[0][2],), spans[0][:2] + (spans[2][2],),
                 spans[2][:2] + (spans[1][2],)]
        for begin, end, value in sorted(edits, reverse=True):
            text = text[:begin] + value + text[end:]
        print(f"{tracer.name(target)} and {tracer.name(following)} swapped on chain {chain}")
    elif change == "cut":
        begin, end, _ = pin_text(target, "SI")
        text = text[:begin] + "1'b0" + text[end:]
        print(f"chain {chain} cut at the scan input of {tracer.name(target)}")
    else:
        raise sim_netlist.NetlistError(f"unknown change {change}")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("structure")
    command.add_argument("--top", required=True)
    command.add_argument("--label", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--netlists", nargs="+", required=True)
    command.add_argument("--rtl", default="rtl")
    command.add_argument("--chains", required=True)
    command.add_argument("--sdc", required=True)
    command.add_argument("--bench")
    command.add_argument("--cone")
    command.add_argument("--level-balance", action="store_true")
    command = commands.add_parser("judge")
    command.add_argument("--chains", required=True)
    command.add_argument("--trace", required=True)
    command = commands.add_parser("edit")
    command.add_argument("--case", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--context", nargs="+", default=[])
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"structure": structure, "judge": judge, "edit": edit}[arguments.command](arguments)
    except (sim_netlist.NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"SCAN FAIL {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
