#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan chains traced and shifted in simulation
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

PARTITION_MASTER = "reader"
PARTITION_CHAINS = 4
TOP_CHAINS = "16:4"
PARTITIONS = 4
MARGIN_CYCLES = 32
SHIFT_PERIOD_NS = 10.0
QN_DELAY_NS = 0.05
MODEL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MODEL_FLAVOURS = ["R", "L", "SL"]

REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def split_top_level(text):
    items, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        items.append("".join(current).strip())
    return items


def expand_bits(expression, ports):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for item in split_top_level(expression[1:-1]):
            bits.extend(expand_bits(item, ports))
        return bits
    match = re.match(r"^(\\?\S+?)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    if expression in ports and ports[expression][1] > 1:
        width = ports[expression][1]
        return [f"{expression}[{index}]" for index in range(width - 1, -1, -1)]
    return [expression.replace(" ", "")]


def read_netlist(path):
    modules = {}
    module = None
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        header = re.match(r"^module\s+(\S+)\s*\(", statement)
        if header:
            module = Module(header.group(1))
            modules[module.name] = module
            continue
        if module is None:
            raise ValueError(f"statement outside a module: {statement[:60]}")
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 1
            for name in declaration.group(4).split(","):
                module.ports[name.strip()] = (declaration.group(1), width)
            continue
        if re.match(r"^(wire|reg|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            raise ValueError(f"assign statements are not traced: {statement[:60]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"statement not understood: {statement[:60]}")
        master, name, body = instance.group(1), instance.group(2).lstrip("\\"), instance.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            pins[connection.group(1)] = connection.group(2)
        module.instances[name] = (master, pins)
    return modules


def index_nets(module, output_pins):
    for name, (master, pins) in module.instances.items():
        outputs = output_pins(master)
        for pin, expression in pins.items():
            bits = expand_bits(expression, module.ports)
            for position, bit in enumerate(bits):
                key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if pin in outputs:
                    module.drivers[bit] = (name, key)
                else:
                    module.loads.setdefault(bit, []).append((name, key))


def cell_outputs(master):
    if SCAN_FLOP.match(master) or re.match(r"^DFF", master):
        return {"QN", "Q"}
    if master == PARTITION_MASTER:
        return {"scan_out"}
    return {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class ChainError(Exception):
    pass


def next_link(module, net, end_port, depth_limit=40):
    """The next chain stage from a net, through buffers and inverters.

    A flop's output also feeds its function, so only a path that ends on a
    scan input, a partition's scan input or the scan output counts. A reset
    register's output runs through a deep buffer tree before its next scan
    input.
    """
    frontier = [(net, 0)]
    found = []
    visited = {net}
    for _ in range(depth_limit):
        further = []
        for current, inversions in frontier:
            if current == end_port:
                found.append(("port", current, None, inversions))
                continue
            if current.startswith("scan_out["):
                found.append(("other port", current, None, inversions))
                continue
            for name, pin in module.loads.get(current, []):
                master = module.instances[name][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, pin, inversions))
                elif master == PARTITION_MASTER and pin.startswith("scan_in["):
                    found.append(("partition", name, pin, inversions))
                elif REPEATER.match(master):
                    output = expand_bits(module.instances[name][1].get("Y", ""), module.ports)[0]
                    if output and output not in visited:
                        visited.add(output)
                        further.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        frontier = further
        if not frontier:
            break
    if len(found) != 1:
        places = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:3])
        raise ChainError(f"net {net} leads to {len(found)} chain stages {places}")
    return found[0]


def follow(module, net, end_port, partition_chains, depth_limit=200000):
    """Flops and inverting stages from a net to the scan output port."""
    flops = 0
    inversions = 0
    seen = set()
    for _ in range(depth_limit):
        kind, name, pin, inverted = next_link(module, net, end_port)
        inversions += inverted
        if kind == "port":
            return flops, inversions
        if kind == "other port":
            raise ChainError(f"reaches {name}")
        if name in seen:
            raise ChainError(f"loops at {name}")
        seen.add(name)
        pins = module.instances[name][1]
        if kind == "flop":
            flops += 1
            if "QN" in pins:
                inversions += 1
                net = expand_bits(pins["QN"], module.ports)[0]
            else:
                net = expand_bits(pins.get("Q", ""), module.ports)[0]
        else:
            chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            if chain not in partition_chains:
                raise ChainError(f"partition chain {chain} was not traced")
            length, chain_inversions = partition_chains[chain]
            flops += length
            inversions += chain_inversions
            outputs = expand_bits(pins["scan_out"], module.ports)
            net = outputs[len(outputs) - 1 - chain]
        if not net:
            raise ChainError(f"{name} has no output net")
    raise ChainError("chain longer than the trace limit")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def write_models(flow_home, folder):
    """Every flavour of the kit's models, with a small delay on flop outputs.

    The kit ships the RVT models only, so the LVT and SLVT names are run-time
    copies. With zero-delay models a flop behind a deeper branch of the clock
    tree could take its neighbour's new value, so QN gets QN_DELAY_NS.
    """
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    out = folder / "cells.v"
    with open(out, "w") as models:
        for flavour in MODEL_FLAVOURS:
            for group in MODEL_FILES:
                matches = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
                if not matches:
                    raise FileNotFoundError(f"no {group} model in {source}")
                text = matches[0].read_text()
                if flavour != "R":
                    text = re.sub(r"primitive\b.*?endprimitive", "", text, flags=re.S)
                    text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
                if group == "SEQ":
                    text = re.sub(r"buf \(QN, ", f"buf #({QN_DELAY_NS}) (QN, ", text)
                models.write(text)
                models.write("\n")
    return out


def write_stubs(modules, folder, defined):
    """Empty modules with the widths of their connections, for the memories."""
    widths = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            if master in defined or master in modules:
                continue
            for pin, expression in pins.items():
                width = len(expand_bits(expression, module.ports))
                widths.setdefault(master, {})[pin] = max(width, widths.get(master, {}).get(pin, 0))
    out = folder / "stubs.v"
    with open(out, "w") as stubs:
        stubs.write("// Generated by scan_shift.py: memories as empty modules\n")
        for master, pins in sorted(widths.items()):
            ports = ", ".join(pins)
            stubs.write(f"module {master} ({ports});\n")
            for pin, width in sorted(pins.items()):
                stubs.write(f"  input [{width - 1}:0] {pin};\n")
            stubs.write("endmodule\n")
    return out, sorted(widths)


def defined_modules(models):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(models).read_text(), re.M))


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

class Verdicts:
    def __init__(self):
        self.failures = 0

    def report(self, passed, item, detail):
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL':4}  {item:30} {detail}", flush=True)


def trace_level(module, chains, partition_chains, verdicts, label):
    traced = {}
    for chain in chains:
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        try:
            flops, inversions = follow(module, start, end, partition_chains)
        except ChainError as error:
            verdicts.report(False, f"{label} chain {chain} traced", str(error))
            continue
        if flops == 0:
            verdicts.report(False, f"{label} chain {chain} traced", "no flop on the chain")
            continue
        traced[chain] = (flops, inversions)
        verdicts.report(True, f"{label} chain {chain} traced",
                        f"{flops} flops, {inversions} inverting stages, {'inverted' if inversions % 2 else 'true'}")
    return traced


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain")
    parser.add_argument("--level", choices=["reader", "bourgeon_eq", "bourgeon_eq_dual"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition-netlist", help="the partition's final netlist, for the top")
    parser.add_argument("--partitions", type=int, default=PARTITIONS, help="partition instances of the top")
    parser.add_argument("--top-chains", default=TOP_CHAINS, help="the top's own chains, FIRST:COUNT")
    parser.add_argument("--testbench", default="tb/scan/scan_shift_tb.sv")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--margin", type=int, default=MARGIN_CYCLES)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and run each")
    arguments = parser.parse_args()
    verdicts = Verdicts()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    netlists = [arguments.netlist]
    first_chain, _, chain_count = arguments.top_chains.partition(":")
    top_chains = range(int(first_chain), int(first_chain) + int(chain_count))
    partition_instances = [f"u_reader{index}" for index in range(arguments.partitions)]
    if arguments.level != PARTITION_MASTER:
        if not arguments.partition_netlist:
            verdicts.report(False, "inputs", "the top needs --partition-netlist")
            return finish(verdicts)
        netlists.insert(0, arguments.partition_netlist)
    modules = {}
    for path in netlists + [arguments.testbench]:
        if not Path(path).is_file():
            verdicts.report(False, "inputs", f"{path} cannot be read")
            return finish(verdicts)
    for path in netlists:
        try:
            modules.update(read_netlist(path))
        except (OSError, ValueError) as error:
            verdicts.report(False, "netlist read", f"{path}: {error}")
            return finish(verdicts)
    for name in ([PARTITION_MASTER] + ([arguments.level] if arguments.level != PARTITION_MASTER else [])):
        if name not in modules:
            verdicts.report(False, "netlist read", f"module {name} not found")
            return finish(verdicts)
        index_nets(modules[name], cell_outputs)
    verdicts.report(True, "netlist read", ", ".join(f"{name} {len(module.instances)} cells" for name, module in modules.items()))

    # Chains, the partition's first; the top's run through its instances
    partition_chains = trace_level(modules[PARTITION_MASTER], range(PARTITION_CHAINS), {}, verdicts, PARTITION_MASTER)
    if arguments.level == PARTITION_MASTER:
        chains = dict(partition_chains)
        width = PARTITION_CHAINS
    else:
        top = modules[arguments.level]
        instances = sorted(name for name, (master, _) in top.instances.items() if master == PARTITION_MASTER)
        verdicts.report(instances == partition_instances, "partition instances", " ".join(instances) or "none")
        through = [chain for chain in range(PARTITION_CHAINS * len(partition_instances))]
        chains = trace_level(top, list(through) + list(top_chains), partition_chains, verdicts, arguments.level)
        width = max(top_chains) + 1

    # Every scan flop of the level, partitions included, sits on a chain
    def scan_flops(module):
        return sum(1 for master, _ in module.instances.values() if SCAN_FLOP.match(master))
    flop_count = scan_flops(modules[PARTITION_MASTER])
    if arguments.level != PARTITION_MASTER:
        flop_count = scan_flops(modules[arguments.level]) + len(instances) * flop_count
    chained = sum(length for length, _ in chains.values())
    verdicts.report(chained == flop_count, "every scan flop on a chain", f"{chained} chained of {flop_count}")

    # Stimulus: each chain's pattern, then zeros while the pattern leaves
    longest = max((length for length, _ in chains.values()), default=0)
    pattern_cycles = longest + arguments.margin
    cycles = pattern_cycles + longest + 1
    generator = random.Random(20)
    stimulus = [[0] * width for _ in range(cycles)]
    expected = [[0] * width for _ in range(cycles)]
    mask = [[0] * width for _ in range(cycles)]
    for chain, (length, inversions) in chains.items():
        inverted = inversions % 2
        pattern = [generator.randint(0, 1) for _ in range(length + arguments.margin)]
        for cycle, bit in enumerate(pattern):
            stimulus[cycle][chain] = bit
            expected[cycle + length][chain] = bit ^ inverted
            mask[cycle + length][chain] = 1

    def write_words(name, rows):
        with open(work / name, "w") as words:
            for row in rows:
                value = sum(bit << chain for chain, bit in enumerate(row))
                words.write(f"{value:0{(width + 3) // 4}x}\n")
    write_words("stimulus.hex", stimulus)
    write_words("expected.hex", expected)
    write_words("mask.hex", mask)

    # Models and simulation
    try:
        models = write_models(arguments.flow_home, work)
    except OSError as error:
        verdicts.report(False, "cell models", str(error))
        return finish(verdicts)
    stubs, stubbed = write_stubs(modules, work, defined_modules(models))
    verdicts.report(True, "cell models", f"{models.name}, stubs for {' '.join(stubbed) or 'nothing'}")

    binary = work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.WIDTH={width}", f"-Pscan_shift_tb.CYCLES={cycles}",
                       f"-Pscan_shift_tb.PERIOD={SHIFT_PERIOD_NS}",
                       f'-Pscan_shift_tb.STIMULUS="{work / "stimulus.hex"}"',
                       f'-Pscan_shift_tb.EXPECTED="{work / "expected.hex"}"',
                       f'-Pscan_shift_tb.MASK="{work / "mask.hex"}"']
    if arguments.level != PARTITION_MASTER:
        compile_command.append("-DTOP_LEVEL")
    compile_command += [str(models), str(stubs)] + netlists + [arguments.testbench]
    if not run_step(compile_command, work / "compile.log", arguments.timeout, verdicts, "compile"):
        return finish(verdicts)
    if not run_step(["vvp", "-n", str(binary)], work / "simulate.log", arguments.timeout, verdicts, "simulate"):
        return finish(verdicts)

    # Results of each chain
    log = (work / "simulate.log").read_text()
    if f"shift done after {cycles} cycles" not in log:
        verdicts.report(False, "shift ran to the end", "no completion line")
    results = {int(match.group(1)): tuple(int(value) for value in match.groups()[1:])
               for match in re.finditer(r"chain (\d+) compared (\d+) wrong (\d+) unknown (\d+)", log)}
    label = arguments.level
    for chain, (length, _) in sorted(chains.items()):
        if chain not in results:
            verdicts.report(False, f"{label} chain {chain} shift", "no result line")
            continue
        compared, wrong, unknown = results[chain]
        wanted = length + arguments.margin
        verdicts.report(compared == wanted and wrong == 0 and unknown == 0, f"{label} chain {chain} shift",
                        f"{compared} of {wanted} bits compared, {wrong} wrong, {unknown} unknown")
    return finish(verdicts)


def run_step(command, log_path, timeout, verdicts, item):
    try:
        with open(log_path, "w") as log:
            done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        verdicts.report(False, item, f"{type(error).__name__}: {error}")
        return False
    if done.returncode != 0:
        tail = log_path.read_text().strip().splitlines()[-3:]
        verdicts.report(False, item, f"exit {done.returncode}: {' | '.join(tail)}")
        return False
    verdicts.report(True, item, log_path.name)
    return True


def finish(verdicts):
    if verdicts.failures:
        print(f"Scan shift check failed: {verdicts.failures} items")
        return 1
    print("Scan shift check passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  scan shift check               {type(error).__name__}: {error}")
        sys.exit(1)
