"""Finds the nets of release 1.4's final netlist that the restart-status change reads, by their function.

The register port's new logic needs its write strobes, its read qualifier, its address decodes and its write
data. Each is defined here from the register port's RTL over the netlist's own inputs (ports and register
outputs), every net in the register port's cones is simulated on random vectors, and the net that matches
(fewest loads first) is written as a Tcl dictionary of role -> {net driver_master} for eco/restart_status.tcl.
Sign-off's equivalence check of the changed netlist proves the choice; this only finds it.
"""
import argparse
import random
import re
import sys

VECTORS = 1 << 14
MASK = (1 << VECTORS) - 1


def fail(message):
    sys.exit(f"eco_nets: {message}")


def read_liberty(path):
    functions, directions = {}, {}
    cell = pin = None
    for line in open(path):
        if m := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
            cell, pin = m.group(1), None
            functions[cell], directions[cell] = {}, {}
        elif m := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
            pin = m.group(1)
        elif cell and pin and (m := re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)):
            directions[cell][pin] = m.group(1)
        elif cell and pin and (m := re.match(r'\s*function\s*:\s*"([^"]+)"', line)):
            functions[cell][pin] = m.group(1)
    if not functions:
        fail(f"{path}: no cells read")
    return functions, directions


def read_netlist(path, directions):
    text = open(path).read()
    cells = {}
    driver, loads = {}, {}
    for m in re.finditer(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S):
        master, name, body = m.groups()
        pins = dict((p, n.strip()) for p, n in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if master not in directions and not master.startswith("RM_"):
                fail(f"{master} is not in the library")
            if directions.get(master, {}).get(pin) == "output":
                driver[net] = (master, name, pin)
            else:
                loads.setdefault(net, []).append((master, name, pin))
    if len(cells) < 1000:
        fail(f"{path}: only {len(cells)} cells read")
    return cells, driver, loads


class Simulator:
    def __init__(self, functions, directions, cells, driver):
        self.functions, self.directions, self.cells, self.driver = functions, directions, cells, driver
        self.values = {}
        self.random = random.Random(1)

    def leaf(self, net):
        if net not in self.values:
            self.values[net] = self.random.getrandbits(VECTORS)
        return self.values[net]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        found = self.driver.get(net)
        if found is None:
            return self.leaf(net)
        master, name, pin = found
        if master.startswith("RM_") or "df" in master or master.startswith("sg13g2_slgcp"):
            return self.leaf(net)
        if master == "sg13g2_tielo":
            self.values[net] = 0
            return 0
        if master == "sg13g2_tiehi":
            self.values[net] = MASK
            return MASK
        pins = self.cells[name][1]
        env = {p: self.value(n) for p, n in pins.items() if self.directions[master].get(p) == "input"}
        expression = self.functions[master][pin].replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda m: f'env["{m.group(1)}"]', expression)
        result = eval(expression) & MASK
        self.values[net] = result
        return result


def odb_name(net):
    if net.startswith("\\"):
        return net[1:].replace("[", "\\[").replace("]", "\\]")
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    functions, directions = read_liberty(arguments.liberty)
    cells, driver, loads = read_netlist(arguments.netlist, directions)
    sim = Simulator(functions, directions, cells, driver)

    def register_q(name):
        cell = cells.get(name)
        if cell is None or "Q" not in cell[1]:
            fail(f"register {name} is missing")
        return sim.leaf(cell[1]["Q"])

    def port(name):
        if name in driver:
            fail(f"{name} is driven inside the netlist, not a port")
        return sim.leaf(name)

    address = [port(f"reg_addr[{i}]") for i in range(8)]
    request = port("reg_req") & ~register_q("\\u_register_port.reg_ack") & ~register_q("\\u_register_port.waiting")
    write = port("reg_write")
    local = MASK
    for bit in range(2, 8):
        local &= ~address[bit]
    decode = [~address[1] & ~address[0], ~address[1] & address[0], address[1] & ~address[0], address[1] & address[0]]
    decode = [d & MASK for d in decode]
    read = request & local & ~write & MASK
    local_write = request & local & write & ~decode[0] & MASK
    wdata = {bit: port(f"reg_wdata[{bit}]") for bit in (3, 4, 5)}
    targets = {
        "read_n": ~read & MASK,
        "write_status_n": ~(local_write & decode[1]) & MASK,
        "write_enable_n": ~(local_write & decode[2]) & MASK,
        "select_status": decode[1],
        "select_enable": decode[2],
        "wdata_n_3": ~wdata[3] & MASK,
        "wdata_n_4": ~wdata[4] & MASK,
        "wdata_4": wdata[4],
        "wdata_5": wdata[5],
    }

    # the nets in the fan-in of the register port's registers
    seen = set()
    pending = [pins[p] for name, (master, pins) in cells.items()
               if name.startswith("\\u_register_port.") and "D" in pins for p in ("D",)]
    if not pending:
        fail("no register port register found")
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        found = driver.get(net)
        if found is None:
            continue
        master, name, _ = found
        if "df" in master or master.startswith("RM_") or master.startswith("sg13g2_tie"):
            continue
        pending.extend(n for p, n in cells[name][1].items() if directions[master].get(p) == "input")

    lines = ["# generated by eco/eco_nets.py from " + arguments.netlist]
    for role, target in targets.items():
        matches = sorted((len(loads.get(net, [])), net) for net in seen
                         if net in driver and sim.value(net) == target)
        if not matches:
            fail(f"no net of the register port's cones has the function of {role}")
        net = matches[0][1]
        master = driver[net][0]
        lines.append(f"{role} {{{{{odb_name(net)}}} {master}}}")
        print(f"eco_nets: {role} = {net} ({master}, {matches[0][0]} loads; {len(matches)} nets match)")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
