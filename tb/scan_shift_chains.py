#!/usr/bin/env python3
# ============================================================================
# scan_shift_chains.py  Chain lengths and polarity for the shift testbench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PIPE_CHAINS = 4
PIPES = 4
SLICE_OWN_CHAINS = (16, 17, 18, 19)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[.(){},;\[\]:]")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def bare(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.drivers = {}


def expand(tokens):
    if tokens and tokens[0] == "{":
        return [bare(t) for t in tokens[1:-1] if t != ","]
    return [bare(t) for t in tokens]


def parse_netlist(path):
    modules = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "module":
            module = Module(bare(tokens[1]))
            modules[module.name] = module
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
            if tokens[0] == "module":
                module = Module(bare(tokens[1]))
                modules[module.name] = module
                continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                width = int(names[1]) - int(names[3]) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    module.ports[bare(name)] = (tokens[0], width)
            continue
        if tokens[0] in ("wire", "assign", "supply0", "supply1"):
            if tokens[0] == "assign":
                raise TraceError(f"{path}: assign statements are not traced")
            continue
        cell, name = tokens[0], bare(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            depth, end = 0, position + 2
            while True:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expand(tokens[position + 3:end])
            position = end + 1
        module.instances[name] = (cell, pins)
    return modules


def index_drivers(module, submodules):
    for name, (cell, pins) in module.instances.items():
        child = submodules.get(cell)
        for pin, nets in pins.items():
            if child is not None:
                direction, width = child.ports[pin]
                if direction != "output":
                    continue
                # Concatenations list the most significant bit first
                for bit, net in enumerate(reversed(nets)):
                    module.drivers[net] = (name, f"{pin}[{bit}]" if width > 1 else pin)
            elif pin in OUTPUT_PINS:
                for net in nets:
                    module.drivers[net] = (name, pin)


# ----------------------------------------------------------------------------
# Backward trace
# ----------------------------------------------------------------------------
def trace(module, chain, pipe_traces=None):
    """Walks from scan_out[chain] back to a scan_in port, counting the flops
    and the inverting cells on the way."""
    net = f"scan_out[{chain}]"
    flops, inverters = 0, 0
    seen = set()
    while True:
        if net in seen:
            raise TraceError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net.startswith("scan_in[") and net in module.ports_bits:
            return {"source": net, "flops": flops, "inverters": inverters}
        if net not in module.drivers:
            raise TraceError(f"chain {chain}: net {net} has no cell driver")
        name, pin = module.drivers[net]
        cell, pins = module.instances[name]
        if cell == "zt_pipe" and pin.startswith("scan_out["):
            if pipe_traces is None:
                raise TraceError(f"chain {chain}: pipe {name} without its netlist")
            inner = int(pin[len("scan_out["):-1])
            piece = pipe_traces[inner]
            flops += piece["flops"]
            inverters += piece["inverters"]
            nets = list(reversed(pins["scan_in"]))
            net = nets[inner]
        elif re.match(r"SDFH", cell) and pin == "QN":
            flops += 1
            net = pins["SI"][0]
        elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
            inverters += 1
            net = pins["A"][0]
        elif re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = pins["A"][0]
        else:
            raise TraceError(f"chain {chain}: net {net} is driven by {cell} {name}/{pin}")


def port_bits(module):
    bits = set()
    for port, (_, width) in module.ports.items():
        if width == 1:
            bits.add(port)
        else:
            bits.update(f"{port}[{bit}]" for bit in range(width))
    return bits


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split() or lines[0].split()[0] != "chain":
        raise TraceError(f"{path}: no header line")
    header = lines[0].split()
    chains = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = dict(zip(header, line.split()))
        chains[int(fields["chain"])] = int(fields["flops"])
    return chains


def report_length(report, chain):
    if chain not in report:
        raise TraceError(f"chain {chain} is not in the chain report")
    return report[chain]


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("zt_pipe", "zt_slice"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--pipe-netlist")
    parser.add_argument("--pipe-report")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    try:
        modules = parse_netlist(options.netlist)
        if options.level == "zt_slice":
            if not (options.pipe_netlist and options.pipe_report):
                raise TraceError("the slice needs --pipe-netlist and --pipe-report")
            modules.update(parse_netlist(options.pipe_netlist))
        for module in modules.values():
            module.ports_bits = port_bits(module)
            index_drivers(module, modules)

        pipe = modules["zt_pipe"]
        pipe_traces = {chain: trace(pipe, chain) for chain in range(PIPE_CHAINS)}
        pipe_report = read_report(options.pipe_report or options.report)
        rows = []
        if options.level == "zt_pipe":
            for chain in range(PIPE_CHAINS):
                rows.append((chain, report_length(pipe_report, chain), pipe_traces[chain]))
        else:
            # Top chain 4p + k is chain k of pipe p
            report = read_report(options.report)
            top = modules["zt_slice"]
            for chain in range(PIPES * PIPE_CHAINS):
                rows.append((chain, report_length(pipe_report, chain % PIPE_CHAINS),
                             trace(top, chain, pipe_traces)))
            for chain in SLICE_OWN_CHAINS:
                rows.append((chain, report_length(report, chain), trace(top, chain)))

        table = ["# chain length inverted traced_flops traced_inverters"]
        for chain, length, found in rows:
            if found["source"] != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain}: scan_out[{chain}] traces back to {found['source']}")
            if length != found["flops"]:
                print(f"scan_shift_chains: chain {chain}: the chain report gives {length} flops, "
                      f"the netlist has {found['flops']} between the ports")
            # Every SDFH flop drives the chain from QN, so each flop inverts
            # once, as does every inverter between two flops.
            inverted = (length + found["inverters"]) % 2
            table.append(f"{chain} {length} {inverted} {found['flops']} {found['inverters']}")
    except (TraceError, KeyError, OSError, ValueError, IndexError) as error:
        sys.exit(f"scan_shift_chains: {error}")

    Path(options.out).write_text("\n".join(table) + "\n")


if __name__ == "__main__":
    main()
