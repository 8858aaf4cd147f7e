# ============================================================================
# extract_mux.py
# Cuts one clock mux out of the routed netlist
# ============================================================================

# Usage: python3 extract_mux.py NETLIST INSTANCE OUTPUT
# Writes a module adm_clk_mux with the RTL's ports around the netlist's own
# module for INSTANCE (u_core_ck or u_line_ck), with its submodules.

import re
import sys

netlist, instance_name, output = sys.argv[1:4]

rtl_inputs = ["clk_a", "clk_b", "scan_clk", "scan_mode", "select_b",
              "all_rst_n", "absent_a", "absent_b"]
rtl_outputs = ["toggle_a", "toggle_b", "arm_on", "clk_out"]

# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        expression = expression[1:].split()[0]
    return expression


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


module_pattern = re.compile(r"^module\s+(\\\S+|\S+)\s*\((.*?)\);(.*?)^endmodule\s*$", re.S | re.M)
instance_pattern = re.compile(r"^\s*(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
port_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*$")

with open(netlist) as handle:
    text = handle.read()

modules = {}
for match in module_pattern.finditer(text):
    name = net_name(match.group(1))
    ports = {}
    directions = {}
    instances = []
    assigns = {}
    for statement in match.group(3).split(";"):
        statement = statement.strip()
        declaration = port_pattern.match(statement)
        if declaration:
            direction, high, low, port = declaration.groups()
            port = net_name(port)
            directions[port] = direction
            if high is None:
                ports[port] = [port]
            else:
                step = -1 if int(high) >= int(low) else 1
                ports[port] = [f"{port}[{index}]" for index in range(int(high), int(low) + step, step)]
        elif statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[net_name(left)] = net_name(right)
        elif not statement.startswith("wire"):
            found = instance_pattern.match(statement)
            if found:
                pins = {pin: bits(net) for pin, net in pin_pattern.findall(found.group(3))}
                instances.append((net_name(found.group(1)), net_name(found.group(2)), pins))
    modules[name] = (ports, directions, instances, assigns, match.group(0))

# ----------------------------------------------------------------------------
# Drivers of the whole design, kept submodules expanded
# ----------------------------------------------------------------------------

drivers = {}
assigns = {}


def expand(module, prefix, net_map):
    ports, directions, instances, local_assigns, source = modules[module]

    def outer(net):
        if net.startswith("1'b") or net in net_map:
            return net_map.get(net, net)
        return prefix + net

    for left, right in local_assigns.items():
        assigns[outer(left)] = outer(right)
    for cell, name, pins in instances:
        if cell in modules:
            inner_map = {}
            for port, connection in pins.items():
                for inner, outer_net in zip(modules[cell][0].get(port, []), connection):
                    inner_map[inner] = outer(outer_net)
            expand(cell, f"{prefix}{name}/", inner_map)
        elif cell.startswith("sky130_fd_sc_hd__"):
            kit_pins = {pin: outer(connection[0]) for pin, connection in pins.items() if connection}
            for output_pin in ("Q", "X", "Y", "HI", "LO"):
                if output_pin in kit_pins:
                    drivers[kit_pins[output_pin]] = (cell[len("sky130_fd_sc_hd__"):], output_pin, kit_pins)


expand("adm_slice", "", {})

# Source of a net behind buffers, inverters and delay cells, with the number
# of inversions on the way
passing = re.compile(r"^(buf|bufbuf|bufinv|clkbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s|inv|clkinv)_\d+$")


def root(net):
    inversions = 0
    for depth in range(64):
        net = assigns.get(net, net)
        if net not in drivers:
            return net, inversions % 2
        cell, output_pin, pins = drivers[net]
        if cell.startswith("conb"):
            return "1'b1" if output_pin == "HI" else "1'b0", 0
        if not passing.match(cell):
            return net, inversions % 2
        inversions += cell.startswith(("inv", "clkinv", "bufinv"))
        net = pins["A"]
    return net, inversions % 2

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

top_instances = modules["adm_slice"][2]
cell, pins = next((cell, pins) for cell, name, pins in top_instances if name == instance_name)
ports, directions = modules[cell][0], modules[cell][1]

rtl_roots = {}
for port in rtl_inputs:
    rtl_roots[root(pins[port][0])] = port

# Repair can send a mux's own output out through a buffer in another module
# and back in on a port of its own, so those outputs are sources too
own_outputs = {}
for port in rtl_outputs:
    nets = pins.get(port, [])
    for index, net in enumerate(nets):
        name = port if len(nets) == 1 else f"{port}[{len(nets) - 1 - index}]"
        source, inversions = root(net)
        own_outputs[source] = (name, inversions)

# Repair can also hand a port across the mux's boundary inverted, so each
# input gets the polarity that the layout gives it, and every other port is
# taken relative to the RTL signal at its source
rtl_polarity = {port: inversions for (source, inversions), port in rtl_roots.items()}
connections = []
for port in ports:
    if port in rtl_inputs:
        connections.append(f"        .{port} ({'~' if rtl_polarity.get(port) else ''}{port})")
        continue
    if port in rtl_outputs:
        connections.append(f"        .{port} ({port})")
        continue
    if directions[port] != "input":
        continue
    source, inversions = root(pins[port][0])
    if source.startswith("1'b"):
        connections.append(f"        .{port} ({source})")
        continue
    matches = [(rtl_port, inversions)
               for (rtl_source, rtl_inversions), rtl_port in rtl_roots.items() if rtl_source == source]
    if not matches and source in own_outputs:
        output_name, output_inversions = own_outputs[source]
        matches = [(output_name, inversions ^ output_inversions)]
    if not matches:
        sys.exit(f"extract_mux: {instance_name}.{port} comes from {source}, outside the mux's own ports")
    rtl_port, inverted = matches[0]
    connections.append(f"        .{port} ({'~' if inverted else ''}{rtl_port})")
    print(f"{instance_name}.{port} = {'~' if inverted else ''}{rtl_port}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

needed = []


def collect(module):
    if module in needed:
        return
    needed.append(module)
    for child, name, child_pins in modules[module][2]:
        if child in modules:
            collect(child)


collect(cell)

escaped = cell if re.match(r"^\w+$", cell) else f"\\{cell} "
# The wrapper takes the RTL module's name, so a netlist module that kept
# that name is renamed in the copy
renamed = {}
if cell == "adm_clk_mux":
    renamed[cell] = "adm_clk_mux_cut"
    escaped = "adm_clk_mux_cut"
with open(output, "w") as handle:
    handle.write(f"// {instance_name} cut from {netlist}\n\n")
    handle.write("module adm_clk_mux #(\n    parameter SCAN_DELAY_CELLS = 0\n) (\n")
    handle.write("    input  wire       clk_a,\n    input  wire       clk_b,\n")
    handle.write("    input  wire       scan_clk,\n    input  wire       scan_mode,\n")
    handle.write("    input  wire       select_b,\n    input  wire       all_rst_n,\n")
    handle.write("    input  wire       absent_a,\n    input  wire       absent_b,\n")
    handle.write("    output wire       toggle_a,\n    output wire       toggle_b,\n")
    handle.write("    output wire [1:0] arm_on,\n    output wire       clk_out\n);\n\n")
    handle.write(f"    {escaped} u_mux (\n")
    handle.write(",\n".join(connections))
    handle.write("\n    );\n\nendmodule\n\n")
    for module in needed:
        text = modules[module][4]
        if module in renamed:
            text = re.sub(rf"^module {re.escape(module)}\b", f"module {renamed[module]}", text, count=1)
        handle.write(text + "\n\n")
print(f"extract_mux: {instance_name} ({cell}, {len(needed) - 1} submodules) written to {output}")
