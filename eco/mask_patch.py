#!/usr/bin/env python3
"""Functional patch of the mask ECO, from the routed base netlist and the patched synthesis.

Both netlists are simulated over the same random register, port and macro values.
Where a register, clock-gate or macro input of the layout computes another
function than the patched netlist, we look for a layout net that, driven with a
function of the patched netlist, mends the most of them, and repeat. What is left
is mended by copying the cone into the register pin. Every copied gate stops at
layout nets whose function is already there. The result is a Tcl script that
eco/mask_round.tcl sources.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# Pins that the layout rewires after synthesis: scan chain and clock
SKIPPED_PINS = {"SCD", "SCE", "CLK", "A_CLK", "A_BIST_CLK"}

# Random patterns by probability of a one. The biased ones reach decodes of
# wide counters (a 12-bit compare with zero), which even patterns seldom do.
PATTERNS = [(0.5, 8192), (0.03, 1024), (0.97, 1024), (0.01, 1024), (0.99, 1024), (0.2, 1024), (0.8, 1024)]

# Patterns in which every bus holds a small number, so that decodes of
# register addresses and counter values (req_addr == 5) occur often
BUS_PATTERNS = 4096
BUS_VALUES = 40


def liberty_cells(paths):
    """Pin directions and output functions of every cell, and which hold state."""
    directions = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
                continue
            if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                sequential.add(cell)
    return directions, functions, sequential


def python_expression(function):
    """A Liberty function as Python over integers of patterns, with M all ones."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&"):
            take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    return disjunction()


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def register_name(name):
    """A register's name without the cell kind that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, library, renamed=None, cells=None, ports=None):
        self.directions, functions, self.sequential = library
        self.renamed = renamed or {}
        self.cells = {}
        self.ports = {}
        aliases = {}
        text = open(path).read() if path else ""
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
            direction, _, high, low, name = match.groups()
            name = net_name(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        for match in re.finditer(r"^ +(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net_name(net)
            self.cells[net_name(name)] = (master, pins)
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", text, re.M):
            left, right = match.groups()
            if not left.strip().startswith("{"):
                aliases[net_name(left)] = net_name(right)
        if cells is not None:
            self.cells = cells
            self.ports = ports
        self.aliases = aliases
        for name, (master, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = aliases.get(pins[pin], pins[pin])

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if master in self.sequential or master.startswith("RM_"):
                register = register_name(name)
                self.registers[self.renamed.get(register, register)] = name
        self.evaluators = {}
        for master, pins in functions.items():
            for pin, function in pins.items():
                self.evaluators[(master, pin)] = eval("lambda v, M: " + python_expression(function))
        self.order = self.topological_order()

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin.split("[")[0]) == "output"

    def is_state(self, master):
        return master in self.sequential or master not in self.directions or master.startswith("RM_")

    def is_gate(self, cell):
        master = self.cells[cell][0]
        return not self.is_state(master)

    def leaf_key(self, net):
        """The name that a net's value is drawn under, if it is a leaf."""
        if net in self.driver:
            cell, pin = self.driver[net]
            if self.is_state(self.cells[cell][0]):
                register = register_name(cell)
                return f"{self.renamed.get(register, register)}/{pin}"
            return None
        return f"port {net}"

    def topological_order(self):
        pending = {}
        ready = []
        users = defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            if self.is_state(master):
                continue
            count = 0
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    continue
                if net in self.driver and self.is_gate(self.driver[net][0]):
                    count += 1
                    users[self.driver[net][0]].append(cell)
            pending[cell] = count
            if count == 0:
                ready.append(cell)
        order = []
        while ready:
            cell = ready.pop()
            order.append(cell)
            for user in users[cell]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            sys.exit("combinational loop in the netlist")
        self.rank = {cell: index for index, cell in enumerate(order)}
        return order

    def evaluate_cell(self, cell, values, mask):
        master, pins = self.cells[cell]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if not self.is_output(master, pin)}
        for pin, net in pins.items():
            if self.is_output(master, pin):
                evaluator = self.evaluators.get((master, pin))
                if evaluator is None:
                    sys.exit(f"no function for {master}/{pin}")
                values[net] = evaluator(inputs, mask) & mask

    def simulate(self, leaves, mask):
        values = {}
        for net in set(self.driver) | {p for p, d in self.ports.items() if d == "input"}:
            key = self.leaf_key(net)
            if key is not None:
                values[net] = leaves(key)
        for cell in self.order:
            self.evaluate_cell(cell, values, mask)
        return values

    def sinks(self):
        """Register, clock-gate and macro inputs, and output ports, by a name both netlists share."""
        result = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_state(master):
                continue
            register = register_name(name)
            register = self.renamed.get(register, register)
            for pin, net in pins.items():
                if not self.is_output(master, pin) and pin not in SKIPPED_PINS:
                    result[(register, pin)] = net
        # Scan outputs are stitched in the layout and compared there by the scan check
        for port, direction in self.ports.items():
            if direction == "output" and not port.startswith("scan_out"):
                result[("port", port)] = port
        return result


def make_leaves(seed, width):
    """Values of each leaf over every pattern, the same for both netlists."""
    cache = {}
    buses = {}

    def bus_values(bus):
        if bus not in buses:
            generator = random.Random(f"{seed} bus {bus}")
            buses[bus] = [generator.randrange(BUS_VALUES) for _ in range(BUS_PATTERNS)]
        return buses[bus]

    def leaves(key):
        if key not in cache:
            generator = random.Random(f"{seed} {key}")
            value = 0
            offset = 0
            for probability, count in PATTERNS:
                for bit in range(count):
                    if generator.random() < probability:
                        value |= 1 << (offset + bit)
                offset += count
            match = re.fullmatch(r"(.*)\[(\d+)\](/\w+)?", key)
            if match:
                numbers = bus_values(match.group(1) + (match.group(3) or ""))
                index = int(match.group(2))
                for pattern, number in enumerate(numbers):
                    if (number >> index) & 1:
                        value |= 1 << (offset + pattern)
            else:
                for pattern in range(BUS_PATTERNS):
                    if generator.random() < 0.5:
                        value |= 1 << (offset + pattern)
            cache[key] = value
        return cache[key]

    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--renamed", nargs="*", default=[], help="PATCHED=LAYOUT register names")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--prefix", default="mask_eco")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cones-only", action="store_true",
                        help="copy every wrong sink's cone, with no net driven anew (for comparison)")
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    renamed = dict(item.split("=") for item in args.renamed)
    layout = Netlist(args.layout, library)
    patched = Netlist(args.patched, library, renamed)
    width = sum(count for _, count in PATTERNS) + BUS_PATTERNS
    mask = (1 << width) - 1

    leaves = make_leaves(args.seed, width)
    layout_values = layout.simulate(leaves, mask)
    patched_values = patched.simulate(leaves, mask)

    layout_sinks = layout.sinks()
    patched_sinks = patched.sinks()
    added = sorted(set(patched.registers) - set(layout.registers))
    removed = sorted(set(layout.registers) - set(patched.registers))
    if added:
        sys.exit(f"the patch adds registers {added}, which this round does not place")
    for sink in patched_sinks:
        if sink not in layout_sinks and sink[0] not in removed:
            sys.exit(f"{sink[0]}/{sink[1]} of the patched netlist is not in the layout")
    target = {sink: patched_values[net] for sink, net in patched_sinks.items()}

    def mismatched():
        return {sink for sink in target if layout_values[layout_sinks[sink]] != target[sink]}

    wrong = mismatched()
    print(f"sinks: {len(target)}, {len(wrong)} compute another function in the layout")

    # Fan-out of each layout gate, for the substitution trials
    users = defaultdict(set)
    for cell, (master, pins) in layout.cells.items():
        if layout.is_state(master):
            continue
        for pin, net in pins.items():
            if not layout.is_output(master, pin) and net in layout.driver:
                users[net].add(cell)
    sink_nets = defaultdict(list)
    for sink, net in layout_sinks.items():
        sink_nets[net].append(sink)

    def propagate(net, value, values):
        """Layout values with one net driven anew, and the sinks that moved."""
        changed = {net: value}
        touched = set(users[net])
        queue = sorted(touched, key=layout.rank.get)
        import heapq
        heap = [(layout.rank[c], c) for c in queue]
        heapq.heapify(heap)
        seen = set(touched)
        while heap:
            _, cell = heapq.heappop(heap)
            master, pins = layout.cells[cell]
            view = _Overlay(values, changed)
            inputs = {pin: view.get(n, 0) for pin, n in pins.items() if not layout.is_output(master, pin)}
            for pin, output in pins.items():
                if not layout.is_output(master, pin):
                    continue
                result = layout.evaluators[(master, pin)](inputs, mask) & mask
                if result != view.get(output, 0):
                    changed[output] = result
                    for user in users[output]:
                        if user not in seen:
                            seen.add(user)
                            heapq.heappush(heap, (layout.rank[user], user))
        return changed

    # Functions that the layout already has, and the cost of building the others
    def available():
        table = {}
        for net, value in layout_values.items():
            if net in layout.driver or layout.ports.get(net) == "input":
                cell = layout.driver.get(net, (None, None))[0]
                if cell is not None and layout.cells[cell][0].startswith("sg13g2_tie"):
                    table.setdefault(("tie", value), net)
                    continue
                table.setdefault(value, net)
        return table

    substitutions = []
    patched_gates = [net for net in patched.driver if patched.is_gate(patched.driver[net][0])]
    for step in range(0 if args.cones_only else 200):
        if not wrong:
            break
        table = available()
        cost_memo = {}

        def cost(net, depth=0):
            value = patched_values[net]
            if value in table or depth > 12:
                return 0 if value in table else 99
            if net in cost_memo:
                return cost_memo[net]
            cell, _ = patched.driver.get(net, (None, None))
            if cell is None or not patched.is_gate(cell):
                cost_memo[net] = 99
                return 99
            master, pins = patched.cells[cell]
            total = 1 + sum(cost(n, depth + 1) for p, n in pins.items() if not patched.is_output(master, p))
            cost_memo[net] = min(total, 99)
            return cost_memo[net]

        # Candidate layout nets: gates in the fan-in of a wrong sink whose function
        # the patched netlist no longer has
        candidates = set()
        frontier = [layout_sinks[sink] for sink in wrong]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen or net not in layout.driver:
                continue
            seen.add(net)
            cell = layout.driver[net][0]
            if not layout.is_gate(cell):
                continue
            candidates.add(net)
            master, pins = layout.cells[cell]
            frontier.extend(n for p, n in pins.items() if not layout.is_output(master, p))
        # New functions of the patched netlist in the fan-in of a wrong sink
        relevant = set()
        frontier = [patched_sinks[sink] for sink in wrong if sink in patched_sinks]
        while frontier:
            net = frontier.pop()
            if net in relevant or net not in patched.driver:
                continue
            cell = patched.driver[net][0]
            if not patched.is_gate(cell):
                continue
            relevant.add(net)
            master, pins = patched.cells[cell]
            frontier.extend(n for p, n in pins.items() if not patched.is_output(master, p))
        new_functions = [net for net in relevant if patched_values[net] not in table]
        print(f"step {step}: {len(wrong)} wrong sinks, {len(candidates)} candidate nets, "
              f"{len(new_functions)} new functions", flush=True)
        best = None
        # Pairs to try: for each new function the layout nets nearest to it, and
        # for the layout nets behind the most wrong sinks the nearest new functions
        coverage = defaultdict(int)
        for sink in wrong:
            frontier = [layout_sinks[sink]]
            reached = set()
            while frontier:
                net = frontier.pop()
                if net in reached or net not in candidates:
                    continue
                reached.add(net)
                coverage[net] += 1
                master, pins = layout.cells[layout.driver[net][0]]
                frontier.extend(n for p, n in pins.items() if not layout.is_output(master, p))
        buildable = [net for net in new_functions if cost(net) <= 12]
        pairs = set()
        for net in buildable:
            for inverted in (False, True):
                value = patched_values[net] ^ (mask if inverted else 0)
                for candidate in sorted(candidates, key=lambda c: bin(layout_values[c] ^ value).count("1"))[:8]:
                    pairs.add((candidate, net, inverted))
        for candidate in sorted(coverage, key=lambda c: (-coverage[c], c))[:30]:
            for inverted in (False, True):
                value = layout_values[candidate] ^ (mask if inverted else 0)
                for net in sorted(buildable, key=lambda n: bin(patched_values[n] ^ value).count("1"))[:10]:
                    pairs.add((candidate, net, inverted))
        for candidate, net, inverted in sorted(pairs):
            build = cost(net)
            value = patched_values[net] ^ (mask if inverted else 0)
            changed = propagate(candidate, value, layout_values)
            fixed = broken = 0
            for moved_net in changed:
                for sink in sink_nets.get(moved_net, ()):
                    if sink not in target:
                        continue
                    if changed[moved_net] == target[sink]:
                        fixed += sink in wrong
                    else:
                        broken += sink not in wrong
            if broken or not fixed:
                continue
            score = fixed / (build + inverted + 1)
            if best is None or score > best[0]:
                best = (score, candidate, net, inverted, fixed, build + inverted, changed)
        if best is None:
            break
        score, candidate, net, inverted, fixed, build, changed = best
        print(f"step {step}: drive {candidate} with patched {'~' if inverted else ''}{net}, "
              f"mends {fixed} sinks, about {build} new gates")
        substitutions.append((candidate, net, inverted))
        layout_values.update(changed)
        wrong = mismatched()

    print(f"after {len(substitutions)} substitutions: {len(wrong)} sinks left for cone copies")

    # Gates to build, from the patched netlist, down to functions in the layout.
    # Nets behind a net that is driven anew are left out, since a gate built from
    # one of them would close a loop.
    tainted = set()
    frontier = [candidate for candidate, _, _ in substitutions]
    while frontier:
        net = frontier.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell in users[net]:
            master, pins = layout.cells[cell]
            frontier.extend(n for p, n in pins.items() if layout.is_output(master, p))
    table = {value: net for value, net in available().items() if net not in tainted}
    new_cells = []
    built = {}
    resolved = []

    def resolve(net):
        value = patched_values[net]
        if net in built:
            return built[net]
        # A layout net of the same name and function comes first, since a wide
        # decode can match an unrelated net over random patterns
        if net not in tainted and layout_values.get(net) == value:
            reference = ("net", net)
        elif value in table and not (value in (0, mask) and not patched.is_gate(patched.driver.get(net, (None,))[0] or "")):
            reference = ("net", table[value])
        elif ("tie", value) in table:
            reference = ("net", table[("tie", value)])
        elif (mask ^ value) in table and (mask ^ value) not in (0, mask):
            index = len(new_cells)
            reference = ("new", f"{args.prefix}_net_{index}")
            new_cells.append([f"{args.prefix}_cell_{index}", "sg13g2_inv_1",
                              {"A": ("net", table[mask ^ value]), "Y": reference}, "inverse"])
        else:
            if net not in patched.driver or not patched.is_gate(patched.driver[net][0]):
                sys.exit(f"no layout net for {net}")
            cell, _ = patched.driver[net]
            master, pins = patched.cells[cell]
            index = len(new_cells)
            reference = ("new", f"{args.prefix}_net_{index}")
            connections = {}
            new_cells.append([f"{args.prefix}_cell_{index}", master, connections, cell])
            built[net] = reference
            for pin, input_net in sorted(pins.items()):
                connections[pin] = reference if patched.is_output(master, pin) else resolve(input_net)
        built[net] = reference
        resolved.append((net, reference))
        return reference

    def inverse(reference):
        index = len(new_cells)
        output = ("new", f"{args.prefix}_net_{index}")
        new_cells.append([f"{args.prefix}_cell_{index}", "sg13g2_inv_1", {"A": reference, "Y": output}, "inverse"])
        return output

    drives = []
    for candidate, net, inverted in substitutions:
        reference = resolve(net)
        drives.append((candidate, inverse(reference) if inverted else reference))
    rewired = []
    for sink in sorted(wrong):
        register, pin = sink
        if register == "port":
            sys.exit(f"output port {pin} differs, which this round does not mend")
        rewired.append((layout.registers[register], pin, resolve(patched_sinks[sink])))
    removed_cells = [layout.registers[register] for register in removed]

    # The patched layout must compute every sink as the patched netlist does, over
    # patterns that chose none of the above
    cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
    rename = {}
    for net, reference in drives:
        cell, pin = layout.driver[net]
        cells[cell][1][pin] = f"{args.prefix}_dead_{net}"
        if reference[0] == "new":
            rename[reference[1]] = net
        else:
            for load, load_pin in layout.loads[net]:
                cells[load][1][load_pin] = reference[1]
    def net_of(reference):
        return rename.get(reference[1], reference[1])
    for name, master, connections, origin in new_cells:
        cells[name] = (master, {pin: net_of(ref) for pin, ref in connections.items()})
    for cell, pin, reference in rewired:
        cells[cell][1][pin] = net_of(reference)
    for cell in removed_cells:
        del cells[cell]
    result = Netlist(None, library, None, cells, layout.ports)
    result_sinks = result.sinks()
    differ = set()
    for check_seed in (args.seed + 1000, args.seed + 2000, args.seed + 3000):
        check_leaves = make_leaves(check_seed, width)
        check_result = result.simulate(check_leaves, mask)
        check_patched = patched.simulate(check_leaves, mask)
        differ |= {sink for sink, net in patched_sinks.items()
                   if sink[0] not in removed and check_result.get(result_sinks[sink]) != check_patched[net]}
    differ = sorted(differ)
    print(f"patch: {len(new_cells)} new cells, {len(drives)} nets driven anew, "
          f"{len(rewired)} register pins rewired, {len(removed_cells)} registers removed")
    # A patch that fails the check is kept beside the target for reading
    target_path = args.tcl + ".rejected" if differ else args.tcl
    with open(target_path, "w") as out:
        out.write("# Generated by eco/mask_patch.py from the routed base netlist and the patched synthesis\n")
        out.write(f"# {len(new_cells)} new cells, {len(drives)} nets driven anew, "
                  f"{len(rewired)} register pins rewired, {len(removed_cells)} registers removed\n")
        for name, master, connections, origin in new_cells:
            pins = " ".join(f"[list {pin} {tcl(ref)}]" for pin, ref in sorted(connections.items()))
            out.write(f"lappend patch_cells [list {{{name}}} {master} {{{origin}}} [list {pins}]]\n")
        for net, reference in drives:
            out.write(f"lappend patch_drives [list {{{net}}} {tcl(reference)}]\n")
        for cell, pin, reference in rewired:
            out.write(f"lappend patch_pins [list {{{cell}}} {pin} {tcl(reference)}]\n")
        for cell in removed_cells:
            out.write(f"lappend patch_removed {{{cell}}}\n")

    if differ:
        # Which reused or built net first parts from the patched netlist
        for pnet, reference in resolved:
            rnet = net_of(reference)
            if check_result.get(rnet) != check_patched.get(pnet):
                print(f"  patched net {pnet} stands as {rnet}, which differs on fresh patterns")
        for sink in differ[:20]:
            print(f"  differs on fresh patterns: {sink[0]}/{sink[1]}")
        sys.exit(f"{len(differ)} sinks differ after the patch on fresh patterns")
    print("every sink of the patched layout agrees with the patched netlist on fresh patterns")


class _Overlay:
    def __init__(self, base, changed):
        self.base = base
        self.changed = changed

    def get(self, key, default=0):
        if key in self.changed:
            return self.changed[key]
        return self.base.get(key, default)


def tcl(reference):
    return "[list " + " ".join("{" + str(part) + "}" for part in reference) + "]"


if __name__ == "__main__":
    main()
