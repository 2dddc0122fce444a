#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_patch.py    Functional patch from the layout to new RTL
# ------------------------------------------------------------------

import argparse
import fnmatch
import random
import re
import sys

import json
import subprocess

WIDTH = 4096
MASK = (1 << WIDTH) - 1


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def liberty_cells(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 0
        start = match.end() - 1
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[start:index]
        sequential = re.search(r'\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body) is not None
        pins = {}
        for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 0
            for end in range(pin.end() - 1, len(body)):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            pin_body = body[pin.end():end]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            clock = re.search(r'\bclock\s*:\s*"?true"?', pin_body)
            if pin.group(1) in pins:
                continue
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "function": function.group(1) if function else None,
                "clock": clock is not None,
            }
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&+|^'])")


def parse_function(text):
    # Liberty operators: ! and postfix ' are NOT, * & and juxtaposition
    # are AND, + | are OR, ^ is XOR.
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function '{text}' at {position}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, parse_unary())
            elif peek() is not None and peek() not in ("+", "|", "^", ")"):
                node = ("and", node, parse_unary())
            else:
                return node

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced parentheses in '{text}'")
        else:
            token = take()
            if token is None:
                raise ValueError(f"function '{text}' ends early")
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells, opaque, ignored=()):
        self.path = path
        module = json.load(open(path))["modules"]
        tops = [name for name, body in module.items() if body.get("attributes", {}).get("top")]
        self.module = module[tops[0]] if tops else next(iter(module.values()))
        self.cells = {}
        self.drivers = {}
        self.library = cells
        for name, cell in self.module["cells"].items():
            kind = cell["type"]
            if any(fnmatch.fnmatchcase(kind, pattern) for pattern in ignored):
                continue
            if kind not in cells:
                raise SystemExit(f"netlist_patch: {path}: cell {name} of unknown type {kind}")
            self.cells[name] = cell
            for port, bits in cell["connections"].items():
                direction = cells[kind]["pins"].get(port, {}).get("direction")
                if direction is None:
                    raise SystemExit(f"netlist_patch: {path}: {kind} has no pin {port}")
                if direction == "output":
                    for offset, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, pin_name(port, offset, len(bits)))
        self.ports = {}
        for name, port in self.module["ports"].items():
            for offset, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{offset}]"
                self.ports[key] = (port["direction"], bit)
                if port["direction"] in ("input", "inout") and isinstance(bit, int):
                    self.drivers.setdefault(bit, ("port", key))
        self.held = {}
        self.supports = {}
        self.opaque = {name for name in self.cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in opaque)}
        self.values = {}

    def hold(self, port, value):
        # The pad of a held input port gives its core side that value
        direction, bit = self.ports[port]
        for name, cell in self.cells.items():
            if cell["type"] not in PADS_AND_MACROS:
                continue
            if not any(bit in bits for bits in cell["connections"].values()):
                continue
            info = self.library[cell["type"]]
            for pin, bits in cell["connections"].items():
                if info["pins"][pin]["direction"] == "output":
                    for other in bits:
                        self.values[other] = MASK if value else 0
                        self.held[other] = value

    def is_leaf_cell(self, name):
        kind = self.cells[name]["type"]
        info = self.library[kind]
        if name in self.opaque or info["sequential"] or kind in PADS_AND_MACROS:
            return True
        outputs = [pin for pin in info["pins"].values() if pin["direction"] == "output"]
        return any(pin["function"] is None for pin in outputs)

    def support(self, bit):
        # The leaves that a net depends on, held and constant ones aside
        if not isinstance(bit, int) or bit in self.held:
            return frozenset()
        memo = self.supports
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if current in self.held or driver is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            cell, port = driver
            if cell == "port" or self.is_leaf_cell(cell):
                memo[current] = frozenset([f"{cell}/{port}"])
                stack.pop()
                continue
            info = self.library[self.cells[cell]["type"]]
            inputs = [other[0] for name, other in self.cells[cell]["connections"].items()
                      if info["pins"][name]["direction"] == "input" and isinstance(other[0], int)]
            missing = [other for other in inputs if other not in memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for other in inputs:
                result |= memo[other]
            memo[current] = result
            stack.pop()
        return memo[bit]

    def signature(self, bit):
        if bit == "0" or bit == "x" or bit == "z":
            return 0
        if bit == "1":
            return MASK
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            cell, port = driver
            if cell == "port" or self.is_leaf_cell(cell):
                self.values[current] = leaf_value(driver, self.path if AUTO_NAME.match(cell) else "")
                stack.pop()
                continue
            connections = self.cells[cell]["connections"]
            info = self.library[self.cells[cell]["type"]]
            missing = [other[0] for name, other in connections.items()
                       if info["pins"][name]["direction"] == "input"
                       and isinstance(other[0], int) and other[0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for name, other in connections.items():
                if info["pins"][name]["direction"] == "input":
                    value = other[0]
                    inputs[name] = self.values[value] if isinstance(value, int) else self.signature(value)
            tree = function_tree(self.cells[cell]["type"], port, info)
            self.values[current] = evaluate(tree, inputs)
            stack.pop()
        return self.values[bit]


TREES = {}


def function_tree(kind, port, info):
    key = (kind, port)
    if key not in TREES:
        TREES[key] = parse_function(info["pins"][port]["function"])
    return TREES[key]


# Synthesis numbers unnamed cells anew in each run, so such a leaf
# takes a value of its own netlist, never one shared by name.
AUTO_NAME = re.compile(r"^_\d+_$")


def leaf_value(driver, netlist):
    generator = random.Random(f"{netlist}:{driver[0]}/{driver[1]}")
    return generator.getrandbits(WIDTH)


# ------------------------------------------------------------------
# Roots
# ------------------------------------------------------------------
# A root is a data input of a register, macro or pad, or an output
# port. Clock pins are left to the clock tree.

def roots(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        info = netlist.library[cell["type"]]
        if not netlist.is_leaf_cell(name) and cell["type"] not in PADS_AND_MACROS:
            continue
        for port, bits in cell["connections"].items():
            pin = info["pins"][port]
            if pin["direction"] != "input" or pin["clock"] or port in SCAN_PINS:
                continue
            for offset, bit in enumerate(bits):
                found[(name, pin_name(port, offset, len(bits)))] = bit
    for key, (direction, bit) in netlist.ports.items():
        if direction == "output":
            found[("port", key)] = bit
    return found


PADS_AND_MACROS = set()

# The scan stage wires these after synthesis, and the netlist change
# leaves them as the layout has them.
SCAN_PINS = {"SCD", "SCE"}


def pin_name(port, offset, width):
    return port if width == 1 else f"{port}[{offset}]"


# ------------------------------------------------------------------
# Formal check of one input's cone in both netlists
# ------------------------------------------------------------------

def smt_tree(tree, inputs):
    kind = tree[0]
    if kind == "pin":
        return inputs[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(tree[1], inputs)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt_tree(tree[1], inputs)} {smt_tree(tree[2], inputs)})"


def smt_cone(netlist, bit, tag, lines, declared):
    def leaf(key):
        name = "|leaf " + key.replace("|", "_") + "|"
        if name not in declared:
            declared.add(name)
            lines.append(f"(declare-const {name} Bool)")
        return name

    names = {}
    stack = [bit]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        if not isinstance(current, int):
            names[current] = "true" if current == "1" else "false"
            stack.pop()
            continue
        if current in netlist.held:
            names[current] = "true" if netlist.held[current] else "false"
            stack.pop()
            continue
        driver = netlist.drivers.get(current)
        if driver is None:
            names[current] = "false"
            stack.pop()
            continue
        cell, port = driver
        if cell == "port" or netlist.is_leaf_cell(cell):
            key = f"{netlist.path if AUTO_NAME.match(cell) else ''}:{cell}/{port}"
            names[current] = leaf(key)
            stack.pop()
            continue
        info = netlist.library[netlist.cells[cell]["type"]]
        connections = netlist.cells[cell]["connections"]
        missing = [other[0] for name, other in connections.items()
                   if info["pins"][name]["direction"] == "input" and other[0] not in names]
        if missing:
            stack.extend(missing)
            continue
        inputs = {name: names[other[0]] for name, other in connections.items()
                  if info["pins"][name]["direction"] == "input"}
        net = f"|{tag} {current}|"
        lines.append(f"(define-fun {net} () Bool {smt_tree(function_tree(netlist.cells[cell]['type'], port, info), inputs)})")
        names[current] = net
        stack.pop()
    return names[bit]


def cones_equal(layout, old_bit, new, new_bit, seconds):
    lines = []
    declared = set()
    old_name = smt_cone(layout, old_bit, "layout", lines, declared)
    new_name = smt_cone(new, new_bit, "new", lines, declared)
    lines.append(f"(assert (not (= {old_name} {new_name})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-smt2", "-in", f"-T:{seconds}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "error"
    return answer == "unsat", answer


def constant_equal(netlist, bit, value, seconds):
    lines = []
    name = smt_cone(netlist, bit, "new", lines, set())
    lines.append(f"(assert (not (= {name} {'true' if value else 'false'})))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-smt2", "-in", f"-T:{seconds}"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    return result.stdout.strip().endswith("unsat")


def gate_groups(netlist):
    # Registers behind each clock gate, by name
    gates = {}
    for name, cell in netlist.cells.items():
        if cell["type"].startswith("sg13g2_slgcp"):
            gates[cell["connections"]["GCLK"][0]] = name
    groups = {}
    for name, cell in netlist.cells.items():
        clock = cell["connections"].get("CLK")
        if clock and clock[0] in gates and not cell["type"].startswith("sg13g2_slgcp"):
            groups.setdefault(gates[clock[0]], set()).add(name)
    return [frozenset(group) for group in groups.values()]


def pair_renamed(release, layout, new):
    # A register whose output now drives a named port takes that port's
    # name in synthesis. It is paired with the one register of the
    # release's netlist that sat behind the same clock gate, among
    # registers that otherwise keep their names.
    old_groups = gate_groups(release)
    renamed = {}
    for group in gate_groups(new):
        fresh = [name for name in group if name not in layout.cells]
        if not fresh:
            continue
        best = max(old_groups, key=lambda old: len(old & group))
        gone = [name for name in best if name not in new.cells]
        if len(fresh) == 1 and len(gone) == 1 and len(best & group) == len(group) - 1:
            renamed[fresh[0]] = gone[0]
    for name, other in renamed.items():
        new.cells[other] = new.cells.pop(name)
        for bit, driver in list(new.drivers.items()):
            if driver[0] == name:
                new.drivers[bit] = (other, driver[1])
    return renamed


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="JSON of the layout's netlist")
    parser.add_argument("--new", required=True, help="JSON of the new RTL's netlist")
    parser.add_argument("--release", required=True, help="JSON of the release's synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--opaque", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[], help="cell types without logic, such as bond pads")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE, as sign-off's [[inserted]] holds them")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(liberty_cells(path))
    for name, info in cells.items():
        if name.startswith("RM_IHPSG13") or name.startswith("sg13g2_IOPad"):
            PADS_AND_MACROS.add(name)

    layout = Netlist(args.layout, cells, args.opaque, args.ignore)
    new = Netlist(args.new, cells, args.opaque, args.ignore)
    for setting in args.hold:
        port, value = setting.split("=")
        layout.hold(port, int(value))
        new.hold(port, int(value))

    # A register whose output net got a new name in the new RTL (a flop
    # that now also drives a named port) is found by its old net name,
    # which the new netlist keeps as another name of the same net.
    release = Netlist(args.release, cells, [], args.ignore)
    renamed = pair_renamed(release, layout, new)
    for new_name, layout_name in renamed.items():
        print(f"register {layout_name} is named {new_name} in the new netlist")

    # Leaves of the new netlist that the layout lacks
    for name in new.cells:
        if AUTO_NAME.match(name):
            continue
        if new.is_leaf_cell(name) and name not in layout.cells and name not in new.opaque:
            if new.library[new.cells[name]["type"]]["sequential"]:
                sys.exit(f"netlist_patch: register {name} of the new netlist is not in the layout")

    # Changed roots
    old_roots = roots(layout)
    new_roots = roots(new)
    # Values that the layout has somewhere, and whether a cone of the new
    # netlist holds a value that the layout lacks
    layout_values = {layout.signature(bit) for bit in layout.drivers}
    novelty = {}

    def novel(bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in novelty:
                stack.pop()
                continue
            driver = new.drivers.get(current)
            if not isinstance(current, int) or driver is None or driver[0] == "port" or new.is_leaf_cell(driver[0]):
                novelty[current] = False
                stack.pop()
                continue
            info = new.library[new.cells[driver[0]]["type"]]
            inputs = [other[0] for name, other in new.cells[driver[0]]["connections"].items()
                      if info["pins"][name]["direction"] == "input"]
            missing = [other for other in inputs if other not in novelty]
            if missing:
                stack.extend(missing)
                continue
            novelty[current] = new.signature(current) not in layout_values or any(novelty[other] for other in inputs)
            stack.pop()
        return novelty[bit]

    changed = []
    proofs = []
    # Cells that synthesis names anew each run (clock gates) pair by
    # the value at their pins
    def named(key, netlist, other):
        if key[0] == "port":
            return True
        if AUTO_NAME.match(key[0]) or key[0] not in other.cells:
            return False
        return kind_class(netlist.cells[key[0]]["type"]) == kind_class(other.cells[key[0]]["type"])

    # A scan flop of the layout pairs with the plain flop of synthesis
    def kind_class(kind):
        return "register" if cells[kind]["sequential"] else kind

    unnamed = {}
    for key, bit in old_roots.items():
        if not named(key, layout, new):
            kind = layout.cells[key[0]]["type"]
            unnamed.setdefault((kind, key[1], layout.signature(bit)), key)
    for key, bit in sorted(new_roots.items()):
        if not named(key, new, layout) or key not in old_roots:
            if key[0] in new.opaque:
                continue
            kind = new.cells[key[0]]["type"]
            if (kind, key[1], new.signature(bit)) in unnamed:
                continue
            sys.exit(f"netlist_patch: {key[0]}/{key[1]} of the new netlist is not in the layout")
        # Random values cannot reach every condition (a 16-bit CRC match,
        # say), so an input is also taken as changed when the set of
        # leaves that it depends on has changed.
        if new.signature(bit) != layout.signature(old_roots[key]):
            changed.append(key)
        elif new.support(bit) != layout.support(old_roots[key]) or novel(bit):
            equal, answer = cones_equal(layout, old_roots[key], new, bit, 60)
            if not equal:
                changed.append(key)
            proofs.append(f"{key[0]}/{key[1]}: same values, other leaves or new logic, z3 {answer}")
    # Scan pins of the layout's flops have no counterpart
    for key in old_roots:
        if key not in new_roots and named(key, layout, new):
            port = key[1].split("[")[0]
            if port in new.library[new.cells[key[0]]["type"]]["pins"]:
                sys.exit(f"netlist_patch: {key[0]}/{key[1]} is in the layout only")

    # Layout signals by value, leaves and synthesized gates first
    by_value = {}
    for bit, driver in layout.drivers.items():
        value = layout.signature(bit)
        if value in (0, MASK):
            continue
        cell = driver[0]
        rank = 0 if cell == "port" or layout.is_leaf_cell(cell) else 1 if cell.startswith("_") else 2
        by_value.setdefault(value, []).append((rank, driver, bit))
    for candidates in by_value.values():
        candidates.sort(key=lambda candidate: candidate[0])

    records = []
    reuse_checks = []
    made = {}
    counter = {"cell": 0, "net": 0}
    new_cells = set()

    resolved = {}

    def reference(bit):
        if bit not in resolved:
            resolved[bit] = resolve(bit)
        return resolved[bit]

    def resolve(bit):
        if bit in ("0", "1"):
            return ("const", bit)
        value = new.signature(bit)
        if value in (0, MASK) and constant_equal(new, bit, value == MASK, 60):
            return ("const", "1" if value else "0")
        # A layout signal of the same values serves once z3 proves it
        # equal, since random values miss rare conditions
        for rank, driver, layout_bit in by_value.get(value, [])[:4]:
            if rank == 0 and driver == new.drivers.get(bit):
                equal = True
            else:
                equal, answer = cones_equal(layout, layout_bit, new, bit, 60)
                reuse_checks.append(answer)
            if equal:
                if driver[0] == "port":
                    return ("port", driver[1])
                return ("pin", odb_name(driver[0]), driver[1])
        if bit in made:
            return ("net", made[bit])
        driver = new.drivers.get(bit)
        if driver is None:
            sys.exit(f"netlist_patch: net bit {bit} of the new netlist has no driver")
        cell, port = driver
        if cell != "port" and cell in new.opaque:
            name = odb_name(cell)
            if cell not in new_cells:
                new_cells.add(cell)
                records.append(("cell", name, new.cells[cell]["type"]))
            net = f"{args.prefix}_net_{counter['net']}"
            counter["net"] += 1
            made[bit] = net
            records.append(("net", net))
            records.append(("pin", name, port, net))
            return ("net", net)
        if cell == "port" or new.is_leaf_cell(cell):
            sys.exit(f"netlist_patch: leaf {cell}/{port} of the new netlist has no signal in the layout")
        instance = f"{args.prefix}_cell_{counter['cell']}"
        counter["cell"] += 1
        net = f"{args.prefix}_net_{counter['net']}"
        counter["net"] += 1
        made[bit] = net
        info = new.library[new.cells[cell]["type"]]
        records.append(("cell", instance, new.cells[cell]["type"]))
        records.append(("net", net))
        records.append(("pin", instance, port, net))
        for name, bits in new.cells[cell]["connections"].items():
            if info["pins"][name]["direction"] == "input":
                records.append(("input", instance, name, *reference(bits[0])))
        return ("net", net)

    for key in changed:
        target = reference(new_roots[key])
        if key[0] == "port":
            records.append(("root", "port", key[1], *target))
        else:
            records.append(("root", "pin", odb_name(key[0]), key[1], *target))

    # Opaque cells of the new netlist that drive nothing still go in
    for cell in sorted(new.opaque):
        if cell not in new_cells and cell not in layout.cells:
            new_cells.add(cell)
            records.append(("cell", odb_name(cell), new.cells[cell]["type"]))

    with open(args.out, "w") as file:
        for record in records:
            file.write(" ".join("{" + str(field) + "}" for field in record) + "\n")

    cell_count = sum(1 for record in records if record[0] == "cell")
    for line in proofs:
        print(line)
    print(f"layout signals checked for reuse by z3: {len(reuse_checks)}, "
          f"{reuse_checks.count('unsat')} equal, {len(reuse_checks) - reuse_checks.count('unsat')} not")
    print(f"roots changed: {len(changed)}")
    for key in changed:
        print(f"  {key[0]}/{key[1]}")
    print(f"cells added: {cell_count}")
    print(f"nets added: {counter['net']}")


if __name__ == "__main__":
    main()
