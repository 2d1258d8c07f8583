import re
import sys
from collections import defaultdict

netlist_path = sys.argv[1]

# leaf cells, output inverters of the flip-flops, and submodules of each module
cells = defaultdict(int)
inverters = defaultdict(int)
children = defaultdict(list)
module = None
flop_outputs = set()
inverter_inputs = []
master = None
for line in open(netlist_path):
    header = re.match(r"^module\s+(\\?\S+?)\s*\(", line)
    if header:
        module = header.group(1).lstrip("\\")
        flop_outputs = set()
        inverter_inputs = []
        continue
    if line.startswith("endmodule"):
        inverters[module] = sum(1 for net in inverter_inputs if net in flop_outputs)
        module = None
        continue
    if module is None:
        continue
    instance = re.match(r"^\s+(\\?\S+)\s+(\\?\S+)\s+\($", line)
    if instance:
        master = instance.group(1).lstrip("\\")
        if "_ASAP7_75t_" in master:
            cells[module] += 1
        elif not master.startswith("fakeram7"):
            children[module].append(master)
        continue
    connection = re.match(r"^\s+\.(\w+)\(([^)]*)\)", line)
    if connection and master:
        port, net = connection.groups()
        if master.startswith("DFFHQN") and port == "QN":
            flop_outputs.add(net.strip())
        elif master.startswith("INV") and port == "A":
            inverter_inputs.append(net.strip())

# a netlist without the expected hierarchy is unreadable, not empty
for needed in ("turin_mvdr", "mvdr_core", "mac_lane", "complex_multiplier", "register_file"):
    if not cells.get(needed):
        sys.exit(f"unit_cells: no cells in module {needed} of {netlist_path}")


def total(name, table):
    return table[name] + sum(total(child, table) for child in children[name])


def base(name):
    return re.sub(r"(\$\d+|__\w+)$", "", name)


# the top's and the core's submodules, lanes together, and the logic of those two levels
rows = defaultdict(lambda: [0, 0])
for parent in ("turin_mvdr", "mvdr_core"):
    for child in children[parent]:
        if base(child) != "mvdr_core":
            rows[base(child)][0] += total(child, cells)
            rows[base(child)][1] += total(child, inverters)
    rows[parent][0] += cells[parent]
    rows[parent][1] += inverters[parent]

print(f"{'unit':20s} {'cells':>7s} {'flip-flop output inverters':>27s} {'other cells':>12s}")
for unit, (count, inverted) in sorted(rows.items(), key=lambda item: -item[1][0]):
    print(f"{unit:20s} {count:7d} {inverted:27d} {count - inverted:12d}")
count = sum(row[0] for row in rows.values())
inverted = sum(row[1] for row in rows.values())
print(f"{'total':20s} {count:7d} {inverted:27d} {count - inverted:12d}")
