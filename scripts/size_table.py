#!/usr/bin/env python3
# ============================================================================
# size_table.py
# Size tables by unit and by layout addition
# ============================================================================

# Usage: size_table.py SYNTH.v FINAL.v|FINAL.def [--lef FILE]... [--stage NAME=FILE]...
import argparse
import glob
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO"}
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(df|sdf|edf|sedf|dlx|dlr)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_")
MACRO = re.compile(r"^sky130_sram_")


def fail(message):
    print(f"size_table: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF: cell sizes and pin directions
# ----------------------------------------------------------------------------

def read_lef(paths):
    areas = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].upper()
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return areas, directions


def default_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set and no --lef was given")
    kit = os.path.join(root, "sky130A", "libs.ref")
    paths = [os.path.join(kit, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")]
    paths += sorted(glob.glob(os.path.join(kit, "sky130_sram_macros", "lef", "sky130_sram_*.lef")))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail(f"LEF not found: {' '.join(missing)}")
    return paths


# ----------------------------------------------------------------------------
# Verilog netlists
# ----------------------------------------------------------------------------

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s*(?:#\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*?)\)\s*;",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?"
                         r"((?:\\\S+\s|[^;])*?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        body = match.group(3)
        widths = {}
        for declaration in DECLARATION.finditer(body):
            _, msb, lsb, names = declaration.groups()
            for item in re.findall(r"\\\S+\s|[^,\s]+", names):
                widths[plain(item)] = bit_range(int(msb), int(lsb)) if msb is not None else None
        instances = []
        for instance in INSTANCE.finditer(body):
            master = plain(instance.group(1))
            if master in KEYWORDS:
                continue
            pins = {pin: expression for pin, expression in CONNECTION.findall(instance.group(3))}
            instances.append((master, plain(instance.group(2)), pins))
        modules[plain(match.group(1))] = {"widths": widths, "instances": instances}
    if not modules:
        fail(f"no module in {path}")
    return modules


def top_module(modules):
    used = {master for module in modules.values() for master, _, _ in module["instances"]}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"expected one top module, found {' '.join(tops) or 'none'}")
    return tops[0]


def split_concatenation(expression):
    parts, depth, start = [], 0, 0
    index = 0
    while index < len(expression):
        character = expression[index]
        if character == "\\":
            while index < len(expression) and not expression[index].isspace():
                index += 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(expression[start:index])
            start = index + 1
        index += 1
    parts.append(expression[start:])
    return [part.strip() for part in parts if part.strip()]


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_concatenation(expression[1:-1]):
            bits += expand(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)?'[bBhHdDoO]\w+|\d+", expression)
    if constant:
        return [None] * int(constant.group(1) or 1)
    match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?", expression)
    if not match:
        fail(f"cannot read connection {expression!r}")
    name, msb, lsb = plain(match.group(1)), match.group(2), match.group(3)
    if msb is None:
        width = widths.get(name)
        return [name] if width is None else [f"{name}[{bit}]" for bit in width]
    if lsb is None:
        return [f"{name}[{msb}]"]
    return [f"{name}[{bit}]" for bit in bit_range(int(msb), int(lsb))]


# Cells of the top with their input and output nets, the hierarchy of kept
# modules joined by '/' as in the layout's own names
def flatten(modules, lef_directions):
    cells = []

    def walk(module_name, prefix, port_nets):
        module = modules[module_name]

        def net(bit):
            if bit is None:
                return None
            if bit in port_nets:
                return port_nets[bit]
            return prefix + bit

        for master, name, pins in module["instances"]:
            if master in modules:
                child = modules[master]
                child_nets = {}
                for port, expression in pins.items():
                    width = child["widths"].get(port)
                    port_bits = [port] if width is None else [f"{port}[{bit}]" for bit in width]
                    bits = expand(expression, module["widths"])
                    if len(bits) != len(port_bits):
                        fail(f"width of {prefix}{name}.{port} does not match")
                    for port_bit, bit in zip(port_bits, bits):
                        child_nets[port_bit] = net(bit)
                walk(master, f"{prefix}{name}/", child_nets)
                continue
            inputs, outputs = set(), set()
            directions = lef_directions.get(master, {})
            for pin, expression in pins.items():
                direction = directions.get(pin, "OUTPUT" if pin in OUTPUT_PINS else "INPUT")
                for bit in expand(expression, module["widths"]):
                    bit_net = net(bit)
                    if bit_net is not None:
                        (outputs if direction == "OUTPUT" else inputs).add(bit_net)
            cells.append({"name": prefix + name, "master": master, "inputs": inputs, "outputs": outputs})

    walk(top_module(modules), "", {})
    return cells


def read_def(path):
    cells = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                cells.append({"name": re.sub(r"\\(.)", r"\1", words[1]), "master": words[2]})
    if not inside:
        fail(f"no COMPONENTS in {path}")
    return cells


def read_layout(path, lef_directions):
    if path.endswith(".def"):
        return read_def(path), True
    return flatten(read_verilog(path), lef_directions), False


# ----------------------------------------------------------------------------
# DEF: nets and clock nets
# ----------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Net name, its USE and its pins as (component, pin), with "PIN" as the
# component of a port. The pins come before the first "+", and the wiring
# after it is skipped.
def read_def_nets(path, components):
    nets = {}
    declared = None
    net = pins = group = use = None
    attributes = want_name = want_use = False
    previous = None
    ended = False

    def bad(number, text):
        fail(f"{path}:{number}: {text}")

    for number, line in enumerate(open(path), 1):
        words = line.split()
        if declared is None:
            if words[:1] == ["NETS"]:
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    bad(number, "cannot read the NETS header")
                declared = int(words[1])
            continue
        if words == ["END", "NETS"]:
            if net is not None:
                bad(number, f"net {net} has no closing ';'")
            ended = True
            break
        for word in words:
            if net is None:
                if want_name:
                    net, pins, use, attributes, want_name = unescape(word), [], "SIGNAL", False, False
                    if net in nets:
                        bad(number, f"net {net} is given twice")
                elif word == "-":
                    want_name = True
                else:
                    bad(number, f"expected '- name', found {word!r}")
            elif group is not None:
                if word == ")":
                    if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                        group = group[:2]
                    if len(group) != 2 or group[0] == "*":
                        bad(number, f"cannot read pin ( {' '.join(group)} ) of net {net}")
                    component, pin = unescape(group[0]), unescape(group[1])
                    if component != "PIN" and component not in components:
                        bad(number, f"net {net} names unknown component {component}")
                    pins.append((component, pin))
                    group = None
                elif word == "(":
                    bad(number, f"nested '(' in net {net}")
                else:
                    group.append(word)
            elif word == ";":
                if want_use:
                    bad(number, f"net {net} has no value after USE")
                nets[net] = {"use": use, "pins": pins}
                net = None
            elif want_use:
                use, want_use = word, False
            elif attributes:
                want_use = previous == "+" and word == "USE"
            elif word == "(":
                group = []
            elif word == "+":
                attributes = True
            else:
                bad(number, f"unexpected {word!r} among the pins of net {net}")
            previous = word
    if declared is None:
        fail(f"no NETS in {path}")
    if not ended:
        fail(f"{path} ends inside NETS")
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and holds {len(nets)}")
    return nets


# Clock nets: those the DEF marks USE CLOCK, and all that a clock reaches
# from them through gates and clock gates, as the timer traces a clock.
# Flops, latches and macros end the trace, and so does a clock gate's
# enable.
def clock_nets(nets, masters, lef_directions):
    def direction(master, pin):
        found = lef_directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))
        return found or ("OUTPUT" if pin in OUTPUT_PINS else "INPUT")

    outputs = defaultdict(list)
    for name, net in nets.items():
        for component, pin in net["pins"]:
            if component != "PIN" and direction(masters[component], pin) == "OUTPUT":
                outputs[component].append(name)

    clock = {name for name, net in nets.items() if net["use"] == "CLOCK"}
    if not clock:
        fail("the DEF marks no net USE CLOCK, so its clock nets are unknown")
    queue = list(clock)
    while queue:
        for component, pin in nets[queue.pop()]["pins"]:
            if component == "PIN":
                continue
            master = masters[component]
            if MACRO.match(master) or SEQUENTIAL.match(master) or direction(master, pin) != "INPUT":
                continue
            if CLOCK_GATE.match(master) and pin != "CLK":
                continue
            for name in outputs[component]:
                if name not in clock:
                    clock.add(name)
                    queue.append(name)
    return clock


# ----------------------------------------------------------------------------
# Units of the synthesized cells
# ----------------------------------------------------------------------------

# Units by instance prefix, first match wins
UNITS = [
    ("fifo", r"u_framer\.u_fifo"),
    ("framer", r"u_framer"),
    ("ovh", r"u_ovh"),
    ("ptr0", r"u_ptr\[0\]"),
    ("ptr1", r"u_ptr\[1\]"),
    ("ptr2", r"u_ptr\[2\]"),
    ("ptr3", r"u_ptr\[3\]"),
    ("tsi", r"u_tsi"),
    ("mcu", r"u_mcu|u_imem[01]|u_dmem"),
    ("regs", r"u_regs"),
    ("host", r"u_host"),
    ("clocks", r"u_(core|line|reg)_(ck|rst)"),
    ("pipes", r"u_es_(wr|rd_addr|rd_data)_pipe"),
    ("wrappers", r"u_es[0-3]|u_cap[01]"),
]

# Table rows: label, instances, units summed, and whether the row is a part
ROWS = [
    ("line framer and FIFO", "u_framer", ["framer", "fifo"], False),
    ("of which the FIFO", "u_framer.u_fifo", ["fifo"], True),
    ("overhead unit", "u_ovh", ["ovh"], False),
    ("pointer interpreters", "u_ptr[0] to u_ptr[3]", ["ptr0", "ptr1", "ptr2", "ptr3"], False),
    ("of which u_ptr[0]", "u_ptr[0].u_interp", ["ptr0"], True),
    ("of which u_ptr[1]", "u_ptr[1].u_interp", ["ptr1"], True),
    ("of which u_ptr[2]", "u_ptr[2].u_interp", ["ptr2"], True),
    ("of which u_ptr[3]", "u_ptr[3].u_interp", ["ptr3"], True),
    ("interchanger", "u_tsi", ["tsi"], False),
    ("microcontroller and its SRAM wrappers", "u_mcu, u_imem0, u_imem1, u_dmem", ["mcu"], False),
    ("register block", "u_regs", ["regs"], False),
    ("host port", "u_host", ["host"], False),
    ("clock roots and reset synchronizers", "u_core_ck, u_line_ck, u_reg_ck, u_core_rst, u_line_rst, u_reg_rst",
     ["clocks"], False),
    ("store pipeline registers of the top", "u_es_wr_pipe, u_es_rd_addr_pipe, u_es_rd_data_pipe",
     ["pipes"], False),
    ("store and capture SRAM wrappers", "u_es0 to u_es3, u_cap0, u_cap1", ["wrappers"], False),
    ("top-level logic", "adm_slice", [None], False),
]
TIE = re.compile(r"^sky130_fd_sc_hd__conb_")


def unit_of_name(name):
    for key, pattern in UNITS:
        if re.match(r"(" + pattern + r")([./]|$)", name):
            return key
    return None


# An unnamed gate is counted in the unit of the cells it drives, by majority,
# and a gate that drives only ports in the unit of its drivers. Tie cells and
# what they alone feed stay with the top.
def attribute(cells):
    unit = {}
    anonymous = []
    for cell in cells:
        if TIE.match(cell["master"]):
            unit[cell["name"]] = None
        elif re.fullmatch(r"_\d+_", cell["name"]):
            anonymous.append(cell)
        else:
            unit[cell["name"]] = unit_of_name(cell["name"])

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for cell in cells:
        for net in cell["outputs"]:
            drivers[net].append(cell["name"])
        for net in cell["inputs"]:
            loads[net].append(cell["name"])

    def vote(names):
        tally = Counter(unit[name] for name in names if unit.get(name) is not None)
        if not tally:
            return None
        return min(tally, key=lambda key: (-tally[key], key))

    # Loads first, from the registers back through the gates
    pending = {cell["name"]: cell for cell in anonymous}
    waiting = {}
    users = defaultdict(list)
    for name, cell in pending.items():
        fanout = {load for net in cell["outputs"] for load in loads[net]}
        waiting[name] = sum(1 for load in fanout if load in pending)
        for load in fanout:
            if load in pending:
                users[load].append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        cell = pending[name]
        unit[name] = vote(load for net in cell["outputs"] for load in loads[net])
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    for name in pending:
        if name not in unit:
            cell = pending[name]
            unit[name] = vote(load for net in cell["outputs"] for load in loads[net])

    # Gates on ports, from the drivers forward
    for _ in range(8):
        changed = False
        for name in reversed(order):
            if unit[name] is None:
                cell = pending[name]
                unit[name] = vote(driver for net in cell["inputs"] for driver in drivers[net])
                changed = changed or unit[name] is not None
        if not changed:
            break
    return unit


# ----------------------------------------------------------------------------
# Kinds of the cells that the layout flow adds
# ----------------------------------------------------------------------------

# Kind, names as shown, instance name and cell type
BUFFERS = r"(buf|clkbuf|bufbuf|bufinv|inv|clkinv|clkinvlp|dlygate\w*|clkdlybuf\w*)_\d+"
KINDS = [
    ("scan lockup latches", "scan_lockup_*", r"scan_lockup_\d+_\d+", r"dlx[tb][pn]_\d+"),
    ("scan input buffers", "scan_in_buffer_*", r"scan_in_buffer_\d+", BUFFERS),
    ("scan output gates and buffers", "scan_out_gate_*, scan_out_buffer_*", r"scan_out_(gate|buffer)_\d+",
     r"(and2_\d+|" + BUFFERS + ")"),
    ("port buffers", "input*, output*, port_buffer*", r"(input|output|port_buffer)\d+", BUFFERS),
    ("SRAM output buffers", "*_dout*_buffer", r"\w+_dout[01]_\d+__buffer", BUFFERS),
    ("spare cells", "spare_*", r"spare_\d+_(inv|nand2|nor2|mux2|flop|tie)_\d+",
     r"(inv|nand2|nor2|mux2|s?dfxtp|conb)_\d+"),
    ("clock trunks and taps", "*_trunk_*, *_tap_*, scan_arm_*",
     r"((core|line|reg)_(trunk_\d+_\d+|tap_\d+)|scan_arm_(\d+(_trunk_\d+|_\d+)?|reg_delay))", BUFFERS),
    ("clock levels and leaves", "*_level_*, *_leaf_*", r"(core|line|reg)_(level|leaf)_\d+", BUFFERS),
    ("clock balance delay cells", "*_tap_*_delay_*, *_level_*_delay_*",
     r"(core|line|reg)_(tap|level)_\d+_delay_\d+", BUFFERS),
    ("clock buffers of the mux arm flops", "*_clk_arm_flops", r"\w+_clk_arm_flops", BUFFERS),
    ("clock tree buffers", "clkbuf_*", r"clkbuf_\w+", BUFFERS),
    ("clock gate copies", "*_copy_*", r"[\w.\[\]]+\.u_cell_copy_\d+", r"s?dlclkp_\d+"),
    ("fanout, slew and capacitance repair buffers", "load_slew*, max_cap*, wire*, fanout*",
     r"(load_slew|max_cap|max_length|wire|fanout)\d+", BUFFERS),
    ("rebuffering buffers and inverters", "rebuffer*, split*", r"(rebuffer|split)\d+", BUFFERS),
    ("timing repair gates of rebuilt or cloned logic", "remap*, clone*", r"(remap|clone)\d+", r"\w+_\d+"),
    ("hold buffers", "hold*", r"hold\d+", BUFFERS),
    ("tie cells", "any other name", r"(?!spare_).+", r"conb_\d+"),
    ("antenna repeaters and open-output gates", "antbuf*, antload*", r"(antbuf|antload)\d+", BUFFERS),
    ("antenna diodes", "ANTENNA_*", r"ANTENNA_(clock_)?\d+", r"diode_\d+"),
]
# Antenna cells counted on clock nets: row, names as shown, kind and
# instance name
ANTENNA_ROWS = [
    ("antenna repeaters", "antbuf*", "antenna repeaters and open-output gates", r"antbuf\d+"),
    ("antenna gates with an open output", "antload*", "antenna repeaters and open-output gates", r"antload\d+"),
    ("antenna diodes", "ANTENNA_*", "antenna diodes", r"ANTENNA_(clock_)?\d+"),
]
PHYSICAL = [
    ("taps", r"tapvpwrvgnd_\d+"),
    ("fill", r"fill_\d+"),
    ("decap", r"decap_\d+"),
]


def kind_of(cell):
    local = cell["name"].rsplit("/", 1)[-1]
    master = re.sub(r"^sky130_(fd|ef)_sc_hd__", "", cell["master"])
    found = [kind for kind, _, name, cell_type in KINDS
             if re.fullmatch(name, local) and re.fullmatch(cell_type, master)]
    found += [kind for kind, cell_type in PHYSICAL if re.fullmatch(cell_type, master)]
    return found


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:,.0f}"


def paragraph(text):
    return textwrap.fill(text, width=78) + "\n"


def list_table(caption, widths, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Size tables by unit and by layout addition")
    parser.add_argument("synth", help="synthesized netlist")
    parser.add_argument("final", help="final netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF (default: the kit's)")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="DEF or netlist of an intermediate stage, in flow order")
    args = parser.parse_args()

    for path in [args.synth, args.final]:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    areas, lef_directions = read_lef(args.lef or default_lefs())

    synth_cells = flatten(read_verilog(args.synth), lef_directions)
    final_cells, with_physical = read_layout(args.final, lef_directions)
    stages = []
    for stage in args.stage:
        name, _, path = stage.partition("=")
        if not path or not os.path.isfile(path):
            fail(f"stage {stage!r} not found")
        stages.append((name, {cell["name"] for cell in read_layout(path, lef_directions)[0]}))

    unknown = sorted({cell["master"] for cell in synth_cells + final_cells if cell["master"] not in areas})
    if unknown:
        fail(f"no LEF size for {' '.join(unknown[:10])}")

    # Synthesized cells by unit
    unit = attribute(synth_cells)
    totals = defaultdict(lambda: [0, 0, 0, 0.0])
    for cell in synth_cells:
        key = "macros" if MACRO.match(cell["master"]) else unit[cell["name"]]
        row = totals[key]
        row[0] += 1
        row[1] += 1 if SEQUENTIAL.match(cell["master"]) else 0
        row[2] += 1 if CLOCK_GATE.match(cell["master"]) else 0
        row[3] += areas[cell["master"]]

    def add(rows):
        sum_row = [0, 0, 0, 0.0]
        for row in rows:
            for index in range(4):
                sum_row[index] += row[index]
        return sum_row

    def unit_row(label, instances, row):
        return [label, instances, number(row[0]), number(row[1]), number(row[2]), number(row[3])]

    rows = []
    for label, instances, keys, _ in ROWS:
        if keys == [None] and totals[None][0] == 0:
            continue
        rows.append(unit_row(label, instances, add(totals[key] for key in keys)))
    standard = add(totals[key] for key in totals if key != "macros")
    rows.append(unit_row("standard cells", "", standard))
    rows.append(unit_row("SRAM macros", "u_es0 to u_es3, u_cap0, u_cap1, u_imem0, u_imem1, u_dmem",
                         totals["macros"]))
    rows.append(unit_row("total", "", add([standard, totals["macros"]])))
    covered = add(totals[key] for _, _, keys, part in ROWS if not part for key in keys)
    if covered[0] != standard[0]:
        fail("the unit rows do not sum to the synthesized cells")

    # Cells of the final layout against the synthesized netlist
    synth_master = {cell["name"]: cell["master"] for cell in synth_cells}
    final_names = set()
    kept = resized = swapped = 0
    kept_area = swap_growth = resize_growth = 0.0
    added = defaultdict(lambda: [0, 0.0, Counter(), Counter()])
    physical = defaultdict(lambda: [0, 0.0])
    macros_final = 0
    unclassified = []
    antenna = defaultdict(list)
    for cell in final_cells:
        final_names.add(cell["name"])
        master = cell["master"]
        if MACRO.match(master):
            macros_final += 1
            continue
        if cell["name"] in synth_master:
            kept += 1
            kept_area += areas[master]
            before = synth_master[cell["name"]]
            if before != master:
                growth = areas[master] - areas[before]
                if re.match(r"sky130_fd_sc_hd__se?df", master) and re.match(r"sky130_fd_sc_hd__e?df", before):
                    swapped += 1
                    swap_growth += growth
                else:
                    resized += 1
                    resize_growth += growth
            continue
        found = kind_of(cell)
        if len(found) != 1:
            unclassified.append((cell["name"], master, found))
            continue
        kind = found[0]
        for row, _, antenna_kind, name in ANTENNA_ROWS:
            if kind == antenna_kind and re.fullmatch(name, cell["name"].rsplit("/", 1)[-1]):
                antenna[row].append(cell["name"])
        if kind in [name for name, _ in PHYSICAL]:
            physical[kind][0] += 1
            physical[kind][1] += areas[master]
            continue
        entry = added[kind]
        entry[0] += 1
        entry[1] += areas[master]
        entry[2][re.sub(r"^sky130_(fd|ef)_sc_hd__", "", master)] += 1
        first = next((stage for stage, names in stages if cell["name"] in names), "final")
        entry[3][first] += 1
    if unclassified:
        for name, master, found in unclassified[:20]:
            reason = "no kind" if not found else "kinds " + ", ".join(found)
            print(f"size_table: unclassified {name} ({master}): {reason}", file=sys.stderr)
        fail(f"{len(unclassified)} cells of {args.final} fall into no kind or into several")
    removed = [name for name, master in synth_master.items()
               if name not in final_names and not MACRO.match(master)]
    removed_area = sum(areas[synth_master[name]] for name in removed)

    # Output
    command = " ".join(["scripts/size_table.py"] + sys.argv[1:])
    out = []
    out.append(f".. Generated by scripts/size_table.py, not edited by hand, with\n"
               f"   {command}\n")
    out.append(paragraph("The synthesized cells of each unit are given below. A gate that synthesis "
                         "left unnamed is counted in the unit whose registers it drives. Flops are "
                         "the kit's df, sdf, edf and sedf cells and its latches, and clock gates are "
                         "the sdlclkp cells. Areas are the cells' LEF sizes."))
    out.append(list_table("Synthesized cells by unit", [30, 30, 10, 10, 8, 12],
                          ["Unit", "Instances", "Cells", "Flops", "Clock gates", "Area (um2)"], rows))

    def literal(names):
        return ", ".join(f"``{name}``" if "*" in name else name for name in names.split(", "))

    kind_rows = []
    for kind, patterns, _, _ in KINDS:
        names = literal(patterns)
        if kind not in added:
            kind_rows.append([kind, names, "", "0", "0"])
            continue
        count, area, types, _ = added[kind]
        text = ", ".join(f"{name} {value:,}" for name, value in types.most_common(6))
        if len(types) > 6:
            text += f", {len(types) - 6} more types"
        kind_rows.append([kind, names, text, number(count), number(area)])
    added_count = sum(entry[0] for entry in added.values())
    added_area = sum(entry[1] for entry in added.values())
    kind_rows.append(["added cells", "", "", number(added_count), number(added_area)])
    logic = kept + added_count
    out.append(paragraph("The cells that the layout flow adds are given below by kind, found from "
                         "their instance names and cell types. The scan swap and the resizing "
                         "replace cells in place and add none, so they appear only in the count "
                         "that follows."))
    out.append(list_table("Cells added by the layout flow", [26, 20, 34, 9, 11],
                          ["Kind", "Names", "Cell types", "Cells", "Area (um2)"], kind_rows))

    if stages:
        names = [name for name, _ in stages] + ["final"]
        stage_rows = []
        for kind, _, _, _ in KINDS:
            seen = added[kind][3] if kind in added else Counter()
            stage_rows.append([kind] + [number(seen[name]) for name in names])
        stage_rows.append(["added cells"] + [number(sum(added[k][3][name] for k in added)) for name in names])
        out.append(paragraph("The stage whose database first holds each added cell is given below. "
                             "A cell that was added and removed between two of these stages is not "
                             "seen."))
        out.append(list_table("Added cells by the stage that first holds them",
                              [34] + [66 // len(names)] * len(names), ["Kind"] + names, stage_rows))

    # Antenna cells on clock nets
    antenna_rows = []
    if with_physical:
        masters = {cell["name"]: cell["master"] for cell in final_cells}
        nets = read_def_nets(args.final, masters)
        clock = clock_nets(nets, masters, lef_directions)
        on_clock = set()
        for name in clock:
            on_clock.update(component for component, _ in nets[name]["pins"])
        for row, names, _, _ in ANTENNA_ROWS:
            cells = antenna[row]
            antenna_rows.append([row, literal(names), number(len(cells)),
                                 number(sum(1 for name in cells if name in on_clock))])
        out.append(paragraph(f"The antenna cells on clock nets are given below. A clock net is one that "
                             f"the DEF marks as a clock, or one that a clock reaches from it through "
                             f"gates and clock gates, {len(clock):,} nets in all. Repeaters and gates "
                             f"with an open output must stay off them, because the trees were balanced "
                             f"without them."))
    else:
        for row, names, _, _ in ANTENNA_ROWS:
            antenna_rows.append([row, literal(names), number(len(antenna[row])), "needs the DEF"])
        out.append(paragraph("The antenna cells are given below. Their count on clock nets needs the "
                             "nets of the DEF."))
    out.append(list_table("Antenna cells on clock nets", [40, 24, 18, 18],
                          ["Kind", "Names", "Cells", "On clock nets"], antenna_rows))

    balance = [
        ["synthesized standard cells", number(standard[0]), number(standard[3])],
        ["removed by repair", number(-len(removed)), number(-removed_area)],
        [f"scan swap of {swapped:,} flops", "0", number(swap_growth)],
        [f"resizing of {resized:,} synthesized cells", "0", number(resize_growth)],
        ["added by the layout flow", number(added_count), number(added_area)],
        ["placed logic cells", number(logic), number(kept_area + added_area)],
    ]
    if with_physical:
        for kind, _ in PHYSICAL:
            balance.append([kind, number(physical[kind][0]) if kind in physical else "0",
                            number(physical[kind][1]) if kind in physical else "0"])
    else:
        balance.append(["taps, fill, decap and diodes", "not in the netlist", ""])
    balance.append(["SRAM macros", number(macros_final), number(totals["macros"][3])])
    out.append(paragraph("The cell count from synthesis to the final layout is given below. Repair "
                         "removes synthesized buffers and the gates of the logic it rebuilds. Taps "
                         "and fill are counted apart from the placed logic cells."))
    out.append(list_table("Cell count from synthesis to layout", [50, 25, 25],
                          ["Item", "Cells", "Area (um2)"], balance))

    if logic != standard[0] - len(removed) + added_count:
        fail("the synthesized, removed and added cells do not sum to the placed cells")
    if abs(standard[3] - removed_area + swap_growth + resize_growth - kept_area) > 1.0:
        fail("the areas of the kept cells do not add up")
    print("\n".join(out), end="")


if __name__ == "__main__":
    main()
