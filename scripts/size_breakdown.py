#!/usr/bin/env python3
# ==============================================================================
# size_breakdown.py         Cells and area per unit of a netlist
# ==============================================================================

import argparse
import json
import os
import re
from collections import Counter, defaultdict

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

UNITS = [
    ("input", "Input stage"),
    ("taps", "Tap lines"),
    ("lanes", "Lanes"),
    ("clock_gates", "Lane clock gates"),
    ("dump", "Dump selects"),
    ("sequence", "Update sequence"),
    ("update", "Update adders and muxes"),
    ("ports", "Bank port select"),
    ("capture", "Port 1 capture registers"),
    ("drain", "Drain word select"),
    ("butterflies", "Butterflies"),
    ("fifos", "Result FIFOs"),
    ("stream", "Stream pass registers"),
    ("merge", "Merge"),
    ("control", "Control"),
    ("seq", "SEQ registers"),
    ("registers", "Registers"),
    ("apb", "APB completer"),
    ("resets", "Reset synchronizers"),
    ("top", "Top level"),
    ("shared", "Shared between units"),
    ("flat", "Whole design, flat"),
]

# Units that grow with the gate count
PER_GATE = ("lanes", "taps", "clock_gates", "dump")

# Registers, clock gates and macros of the flat netlist, by instance name
OWNERS = [
    (r"\.u_lane\.", "lanes"),
    (r"\.(valid|chip|start|end|enable)_tap\[", "taps"),
    (r"\.u_clock_gate\.", "clock_gates"),
    (r"u_slice\.dump_(i|q)\[|u_slice\.dump_valid\b", "dump"),
    (r"u_slice\.(chip_count|sweep_|end_|dump_)", "sequence"),
    (r"u_slice\.write_", "update"),
    (r"\.u_sram[01]\.u_macro$", "ports"),
    (r"\.u_sram[01]\.", "capture"),
    (r"u_slice\.drain_", "drain"),
    (r"\.u_butterfly\.", "butterflies"),
    (r"\.u_result_fifo\.", "fifos"),
    (r"u_slice\.slot_out\[", "stream"),
    (r"u_slice\.(gen_delay\.)?(stage_|delayed_)|^sample_", "input"),
    (r"^u_\w*reset\w*_sync\.|u_reset_stage\.", "resets"),
    (r"^u_merge\.", "merge"),
    (r"^(u_ctrl\.|seq_frame)", "control"),
    (r"^u_regs\.seq_words\[", "seq"),
    (r"^u_regs\.", "registers"),
    (r"^u_apb\.", "apb"),
]

# Ports, by name
PORT_OWNERS = [
    (r"^res_", "merge"),
    (r"^(prdata|pready|pslverr)", "apb"),
    (r"^scan_out", "top"),
]
INPUT_OWNERS = [
    (r"^adc_", "input"),
    (r"^(psel|penable|pwrite|paddr|pwdata)", "apb"),
    (r"^seq_frame", "control"),
    (r"^res_ready", "merge"),
    (r"^(rst_n|presetn|test_mode)$", "resets"),
]


def owner(name, table):
    for pattern, unit in table:
        if re.search(pattern, name):
            return unit
    return None


# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

def read_liberty(path):
    """Area, output pins and sequential flag of every cell."""
    cells = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = {"area": 0.0, "outputs": set(), "sequential": False}
                cells[match.group(1)] = cell
                continue
            if cell is None:
                continue
            match = re.match(r'\s*area\s*:\s*([\d.]+)', line)
            if match:
                cell["area"] = float(match.group(1))
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            if re.match(r'\s*direction\s*:\s*"?output', line) and pin:
                cell["outputs"].add(pin)
                continue
            if re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                cell["sequential"] = True
    return cells


def count(figures, cell_type, library, number=1):
    figures["cells"] += number
    figures["area"] += number * library[cell_type]["area"]
    if library[cell_type]["sequential"] and "clkp" not in cell_type:
        figures["flops"] += number
        figures["flop_area"] += number * library[cell_type]["area"]
    if re.search(r"__(clk)?buf_", cell_type):
        figures["buffers"] += number
    if "__conb_" in cell_type:
        figures["ties"] += number


# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------

NET = re.compile(r"\\(\S+)(?:\s*(\[\d+\]))?|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxXzZ]+)")


def nets_of(expression):
    found = []
    for escaped, index, plain, constant in NET.findall(expression):
        if constant:
            continue
        found.append(escaped + index if escaped else plain)
    return found


def read_netlist(path):
    """Instances as (type, name, {pin: [nets]}) and the port bits."""
    instances = []
    ports = {"input": set(), "output": set()}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        name = name.lstrip("\\")
        if high is None:
            ports[direction].add(name)
        else:
            ports[direction].update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell_type, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            pins[pin.group(1)] = nets_of(pin.group(2))
        instances.append((cell_type, name.lstrip("\\"), pins))
    return instances, ports["input"], ports["output"]


def cone_units(fixed, neighbours, ports):
    """Units reached from every gate through gates, up to the next register,
    macro or port. Registers and macros keep their own unit."""
    units = list(fixed)
    visiting = set()
    for start in range(len(units)):
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if units[index] is not None or (not expanded and index in visiting):
                continue
            visiting.add(index)
            if not expanded:
                stack.append((index, True))
                stack.extend((other, False) for other in neighbours[index]
                             if units[other] is None and other not in visiting)
                continue
            found = set(ports[index])
            for other in neighbours[index]:
                found |= units[other] or set()
            units[index] = frozenset(found)
    return units


def attribute_flat(instances, inputs, outputs, library):
    """Unit of every cell. A register, clock gate or macro takes the unit of
    its name. A gate driven from the registers of one unit belongs to it, and
    any other gate to the unit of the registers that it feeds."""
    drivers = {}
    sinks = defaultdict(list)
    input_nets = defaultdict(list)
    output_nets = defaultdict(list)
    for index, (cell_type, name, pins) in enumerate(instances):
        for pin, nets in pins.items():
            is_output = pin.startswith("dout") if cell_type == SRAM else pin in library[cell_type]["outputs"]
            for net in nets:
                if is_output:
                    drivers[net] = index
                    output_nets[index].append(net)
                else:
                    sinks[net].append(index)
                    input_nets[index].append(net)

    fixed = [None] * len(instances)
    unnamed = []
    for index, (cell_type, name, _) in enumerate(instances):
        if cell_type == SRAM or library[cell_type]["sequential"]:
            unit = owner(name, OWNERS)
            if unit is None:
                unnamed.append(name)
                unit = "top"
            fixed[index] = frozenset([unit])

    def port_units(nets, table):
        return {owner(net, table) for net in nets if owner(net, table)}

    count = range(len(instances))
    loads = [[load for net in output_nets[index] for load in sinks.get(net, [])] for index in count]
    sources = [[drivers[net] for net in input_nets[index] if net in drivers] for index in count]
    output_ports = [port_units([net for net in output_nets[index] if net in outputs], PORT_OWNERS) for index in count]
    input_ports = [port_units([net for net in input_nets[index] if net in inputs], INPUT_OWNERS) for index in count]

    fanout = cone_units(fixed, loads, output_ports)
    fanin = cone_units(fixed, sources, input_ports)

    units = []
    for index in count:
        if fixed[index] is not None:
            units.append(fixed[index])
        elif len(fanin[index]) == 1:
            units.append(fanin[index])
        elif len(fanout[index]) == 1:
            units.append(fanout[index])
        elif len(fanin[index] & fanout[index]) == 1:
            units.append(fanin[index] & fanout[index])
        else:
            units.append(fanout[index] or fanin[index] or frozenset(["top"]))
    return units, unnamed


# ------------------------------------------------------------------------------
# Synthesis with one module per unit
# ------------------------------------------------------------------------------

def read_split(folder, library):
    with open(os.path.join(folder, "stat.json")) as handle:
        modules = json.load(handle)["modules"]
    module_units = {}
    with open(os.path.join(folder, "units.txt")) as handle:
        for line in handle:
            unit, module = line.rstrip("\n").split(" ", 1)
            module_units[module] = unit
    totals = defaultdict(Counter)
    for module, figures in modules.items():
        unit = module_units[module.lstrip("\\")]
        for cell_type, number in figures["num_cells_by_type"].items():
            if cell_type.startswith("sky130_fd_sc_hd__"):
                count(totals[unit], cell_type, library, number)
    return totals


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/results/sky130hd/rcb/base/1_2_yosys.v"))
    parser.add_argument("--liberty", default=os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
    parser.add_argument("--split", help="work folder of scripts/size_breakdown.tcl")
    parser.add_argument("--gates", type=int, default=48)
    parser.add_argument("--shared", action="store_true", help="list the unit sets of shared gates")
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    instances, inputs, outputs = read_netlist(arguments.netlist)
    units, unnamed = attribute_flat(instances, inputs, outputs, library)

    flat = defaultdict(Counter)
    shared_sets = Counter()
    for (cell_type, _, _), unit_set in zip(instances, units):
        if cell_type == SRAM:
            flat["macros"]["cells"] += 1
            continue
        unit = next(iter(unit_set)) if len(unit_set) == 1 else "shared"
        if unit == "shared":
            shared_sets[" ".join(sorted(unit_set))] += 1
        count(flat[unit], cell_type, library)

    split = read_split(arguments.split, library) if arguments.split else {}

    print(f"netlist  {arguments.netlist}")
    print(f"liberty  {arguments.liberty}")
    if arguments.split:
        print(f"split    {arguments.split}")
    print()
    heading = f"{'Unit':<26} {'Cells':>7} {'Flops':>6} {'Buffers':>7} {'Area':>9} {'Per gate':>8} {'Area/gate':>9}"
    if split:
        heading += f" {'Split cells':>11} {'Split area':>10}"
    print(heading)
    total = Counter()
    split_total = Counter()
    for unit, label in UNITS:
        if unit not in flat and unit not in split:
            continue
        figures = flat.get(unit, Counter())
        total.update(figures)
        per_gate = f"{figures['cells'] / arguments.gates:8.1f} {figures['area'] / arguments.gates:9.0f}" if unit in PER_GATE else f"{'':8} {'':9}"
        row = f"{label:<26} {figures['cells']:7d} {figures['flops']:6d} {figures['buffers']:7d} {figures['area']:9.0f} {per_gate}"
        if split:
            other = split.get(unit, Counter())
            split_total.update(other)
            row += f" {other['cells']:11d} {other['area']:10.0f}"
        print(row)
    row = f"{'Total':<26} {total['cells']:7d} {total['flops']:6d} {total['buffers']:7d} {total['area']:9.0f} {'':8} {'':9}"
    if split:
        row += f" {split_total['cells']:11d} {split_total['area']:10.0f}"
    print(row)
    print()
    print(f"SRAM macros, not in the total  {flat['macros']['cells']}")
    print(f"Tie cells in the total         {total['ties']}")
    print(f"Flip-flop area in the total    {total['flop_area']:.0f} um2")
    if unnamed:
        print(f"Registers of no unit           {len(unnamed)} ({', '.join(sorted(unnamed)[:5])})")
    if arguments.shared:
        print()
        for unit_set, number in shared_sets.most_common():
            print(f"{number:7d}  {unit_set}")


if __name__ == "__main__":
    main()
