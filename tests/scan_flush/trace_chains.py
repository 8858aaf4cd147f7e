# ============================================================================
# trace_chains.py
# Traces the scan chains of a routed netlist
# ============================================================================

# Usage: python3 trace_chains.py NETLIST [CHAINS]
# Prints one line a chain, "chain N length L" or "chain N broken at NET",
# and exits with 1 if any chain is broken.

import re
import sys

netlist = sys.argv[1]
chains = int(sys.argv[2]) if len(sys.argv) > 2 else 8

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


module_pattern = re.compile(r"^module\s+(\\\S+|\S+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
instance_pattern = re.compile(r"^\s*(\\\S+|\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)")
width_pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*$")

with open(netlist) as handle:
    text = handle.read()

modules = {}
for match in module_pattern.finditer(text):
    name = net_name(match.group(1))
    ports = {}
    instances = []
    assigns = {}
    for statement in match.group(3).split(";"):
        statement = statement.strip()
        declaration = width_pattern.match(statement)
        if declaration:
            direction, high, low, port = declaration.groups()
            port = net_name(port)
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
    modules[name] = (ports, instances, assigns)

# ----------------------------------------------------------------------------
# Drivers, with kept submodules expanded into the top
# ----------------------------------------------------------------------------

drivers = {}
assigns = {}


def expand(module, prefix, net_map):
    ports, instances, local_assigns = modules[module]

    def outer(net):
        return net_map.get(net, prefix + net)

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
            for output in ("Q", "X", "Y", "HI", "LO"):
                if output in kit_pins:
                    drivers[kit_pins[output]] = (cell[len("sky130_fd_sc_hd__"):], prefix + name, kit_pins)


expand("adm_slice", "", {})

# ----------------------------------------------------------------------------
# Walk back from each scan_out
# ----------------------------------------------------------------------------

# Flops count as one position. Buffers, delay cells, inverters, lockup
# latches and the scan_out gate only pass the data on.
forward_input = {
    "buf": "A", "bufbuf": "A", "clkbuf": "A", "dlygate4sd1": "A",
    "dlygate4sd2": "A", "dlygate4sd3": "A", "clkdlybuf4s25": "A",
    "clkdlybuf4s50": "A", "dlymetal6s2s": "A", "inv": "A", "clkinv": "A",
    "dlxtn": "D", "dlxtp": "D", "and2": "A",
}
inverting = {"inv", "clkinv"}

broken = 0
for chain in range(chains):
    net = f"scan_out[{chain}]"
    length = 0
    inversions = 0
    fault = None
    while net != f"scan_in[{chain}]":
        net = assigns.get(net, net)
        if net == f"scan_in[{chain}]":
            break
        if net not in drivers:
            fault = net
            break
        cell, name, pins = drivers[net]
        base = re.sub(r"_\d+$", "", cell)
        if "SCD" in pins:
            length += 1
            net = pins["SCD"]
        elif base in forward_input:
            inversions += base in inverting
            net = pins[forward_input[base]]
        else:
            fault = f"{net} ({cell} {name})"
            break
        if length > 100000:
            fault = "a loop"
            break
    if fault:
        broken += 1
        print(f"chain {chain} broken at {fault} after {length} flops")
    else:
        print(f"chain {chain} length {length} inversions {inversions}")

sys.exit(1 if broken else 0)
