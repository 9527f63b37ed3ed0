#!/usr/bin/env python3
# ============================================================================
# scan_chains.py    Scan chains traced from a netlist, shift results
# ============================================================================

import argparse
import gzip
import pathlib
import re
import sys

# Chains balanced to within one flip-flop, and bits compared per chain
CHAIN_SPREAD = 1
COMPARED_BITS = 128

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


BRACE = re.compile(r"[{}]")


def block_end(text, start):
    depth = 0
    for found in BRACE.finditer(text, start):
        depth += 1 if found.group() == "{" else -1
        if depth == 0:
            return found.end()
    raise ValueError("unbalanced braces in Liberty")


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for found in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = found.group(1)
            if name in wanted and name not in cells:
                cells[name] = text[found.start():block_end(text, found.end() - 1)]
    return cells


def cell_pins(text):
    pins = {}
    for found in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[found.end():block_end(text, found.end() - 1)]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
        pins[found.group(1)] = (direction.group(1) if direction else None,
                                function.group(1) if function else None)
    return pins


def cell_flop(text):
    found = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", text)
    if not found:
        return None
    body = text[found.end():block_end(text, found.end() - 1)]
    next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body)
    return found.group(1), found.group(2), next_state.group(1) if next_state else None


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
# Precedence from high to low: ' and !, then ^, then & * or a space, then | +


def tokens_of(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[()!'^*&+|]", expression)


def parse_function(expression):
    tokens = tokens_of(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            take()
            right = parse_and()
            left = (lambda a, b: lambda env: a(env) or b(env))(left, right)
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and (peek() in ("*", "&") or peek() == "!" or peek() == "("
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            right = parse_xor()
            left = (lambda a, b: lambda env: a(env) and b(env))(left, right)
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            take()
            right = parse_unary()
            left = (lambda a, b: lambda env: a(env) != b(env))(left, right)
        return left

    def parse_unary():
        if peek() == "!":
            take()
            inner = parse_unary()
            return lambda env: not inner(env)
        value = parse_primary()
        while peek() == "'":
            take()
            value = (lambda inner: lambda env: not inner(env))(value)
        return value

    def parse_primary():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {expression!r}")
            return value
        if token in ("0", "1"):
            return lambda env, constant=(token == "1"): constant
        return lambda env, name=token: env[name]

    value = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {expression!r}")
    return value


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.pins = cell_pins(text)
        self.inputs = [pin for pin, (direction, _) in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, (direction, _) in self.pins.items() if direction == "output"]
        self.flop = cell_flop(text)
        self.roles = {}

    # ('buffer', inversion), ('scan', inversion), ('tie', value) or None
    def role(self, output):
        if output not in self.roles:
            self.roles[output] = self.find_role(output)
        return self.roles[output]

    def find_role(self, output):
        function = self.pins[output][1]
        if function is None:
            return None
        evaluate = parse_function(function)
        if self.flop and "SI" in self.inputs and "SE" in self.inputs:
            state, complement, next_state = self.flop
            advance = parse_function(next_state)
            results = set()
            for data in (False, True):
                for scan in (False, True):
                    env = {pin: False for pin in self.inputs}
                    env.update({"SE": True, "SI": scan, "D": data})
                    value = advance(env)
                    results.add((scan, evaluate({state: value, complement: not value})))
            if results == {(False, False), (True, True)}:
                return ("scan", 0)
            if results == {(False, True), (True, False)}:
                return ("scan", 1)
            return None
        if self.flop:
            return None
        if not self.inputs:
            return ("tie", int(evaluate({})))
        if len(self.inputs) == 1:
            pin = self.inputs[0]
            low, high = evaluate({pin: False}), evaluate({pin: True})
            if (low, high) == (False, True):
                return ("buffer", 0)
            if (low, high) == (True, False):
                return ("buffer", 1)
        return None


class ModelCell:
    def __init__(self, name, text):
        self.name = name
        self.inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text)
        self.outputs = re.findall(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text)
        self.flop = None

    def role(self, output):
        return None


def models(paths):
    found = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, flags=re.M | re.S):
            header = match.group(2)[:match.group(2).index(");") + 2]
            found[match.group(1)] = ModelCell(match.group(1), header)
    return found


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.text = text
        self.header = []
        self.declarations = []
        self.instances = {}
        self.statements = {}
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}
        self.read(TOKEN.findall(text), top)

    def read(self, tokens, top):
        position = 0
        while position < len(tokens) and not (tokens[position] == "module" and tokens[position + 1] == top):
            position += 1
        if position == len(tokens):
            raise ValueError(f"module {top} not found")
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        self.header = tokens[start:position]

        while tokens[position] != "endmodule":
            end = position
            while tokens[end] != ";":
                end += 1
            word = tokens[position]
            part = tokens[position + 1:end]
            if word in ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"):
                self.declarations.append(tokens[position:end + 1])
            if word in ("input", "output", "inout"):
                self.declare(word, part)
            elif word == "assign":
                equals = part.index("=")
                self.assigns["".join(part[:equals])] = "".join(part[equals + 1:])
            elif word not in ("wire", "supply0", "supply1", "tri"):
                self.instance(word, part)
                if part[0] in self.instances:
                    self.statements[part[0]] = tokens[position:end + 1]
            position = end + 1

    def declare(self, direction, part):
        width = None
        if part and part[0] == "[":
            close = part.index("]")
            high, low = int(part[1]), int(part[3])
            width = range(min(high, low), max(high, low) + 1)
            part = part[close + 1:]
        for name in part:
            if name == ",":
                continue
            bits = [f"{name}[{bit}]" for bit in width] if width is not None else [name]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, cell, part):
        connections = {}
        position = 2
        while position < len(part) - 1:
            if part[position] != ".":
                position += 1
                continue
            pin = part[position + 1]
            depth = 0
            start = position + 3
            end = start
            while True:
                if part[end] == "(":
                    depth += 1
                elif part[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            value = part[start:end]
            if value and value[0] == "{":
                connections[pin] = [token for token in value[1:-1] if token != ","]
            else:
                connections[pin] = ["".join(value)] if value else []
            position = end + 1

        # Physical-only cells have no pins in the netlist
        if connections:
            self.instances[part[0]] = (cell, connections)

    def drivers(self, cells):
        found = {}
        for name, (cell_name, connections) in self.instances.items():
            cell = cells.get(cell_name)
            for pin in cell.outputs if cell else ():
                for net in connections.get(pin, []):
                    found[net] = (name, pin)
        for target, source in self.assigns.items():
            found[target] = ("assign", source)
        return found

    def scan_flops(self, cells):
        return {name for name, (cell_name, _) in self.instances.items()
                if cells[cell_name].flop and "SI" in cells[cell_name].inputs}


def trace(netlist, cells):
    drivers = netlist.drivers(cells)

    outputs = sorted((net for net in netlist.outputs if net.startswith("scan_out[")),
                     key=lambda net: int(net[9:-1]))
    chains = []
    problems = []
    for index, output in enumerate(outputs):
        start = f"scan_in[{index}]"
        net = output
        flops = []
        inversion = 0
        problem = None
        seen = set()
        while net != start:
            if net in seen:
                problem = f"loops back to net {net}"
                break
            seen.add(net)
            if net in netlist.inputs:
                problem = f"starts at input {net}, not {start}"
                break
            if not net:
                problem = f"scan input of {flops[-1][0] if flops else output} unconnected"
                break
            if re.fullmatch(r"\d+'[bB][01]", net):
                problem = f"scan input of {flops[-1][0] if flops else output} tied to {net[-1]}"
                break
            driver = drivers.get(net)
            if driver is None:
                problem = f"net {net} has no driver among the library cells"
                break
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell_name, connections = netlist.instances[name]
            role = cells[cell_name].role(pin)
            if role is None:
                problem = f"passes through {cell_name} {name} pin {pin}, which neither buffers nor shifts"
                break
            kind, value = role
            if kind == "tie":
                problem = f"scan input of {flops[-1][0] if flops else output} tied to {value} by {cell_name} {name}"
                break
            inversion ^= value
            if kind == "scan":
                flops.append((name, cell_name))
                net = (connections.get("SI") or [""])[0]
            else:
                net = (connections.get(cells[cell_name].inputs[0]) or [""])[0]
        flops.reverse()
        chains.append({"index": index, "flops": flops, "inversion": inversion, "problem": problem})
        if problem:
            problems.append(f"chain {index}: {problem}, {len(flops)} flip-flops traced back from {output}")

    scan_flops = netlist.scan_flops(cells)
    placed = {}
    for chain in chains:
        for name, _ in chain["flops"]:
            placed.setdefault(name, []).append(chain["index"])
    twice = [name for name, where in placed.items() if len(where) > 1]
    missing = sorted(scan_flops - set(placed))
    if twice:
        problems.append(f"{len(twice)} flip-flops on more than one chain, first {twice[0]}")
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flip-flops on no chain, first {missing[0]}")
    other = sorted({cell_name for cell_name, _ in netlist.instances.values()
                    if cells[cell_name].flop and "SI" not in cells[cell_name].inputs})
    if other:
        problems.append(f"flip-flops without scan: {', '.join(other)}")
    lengths = [len(chain["flops"]) for chain in chains if not chain["problem"]]
    if lengths and max(lengths) - min(lengths) > CHAIN_SPREAD:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_SPREAD}")
    if not chains:
        problems.append("no scan_out port")
    return chains, len(scan_flops), problems


# ----------------------------------------------------------------------------
# Edits for the broken-chain run
# ----------------------------------------------------------------------------


def apply_edit(netlist, chains, recipe):
    text = netlist.text
    for line in pathlib.Path(recipe).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        fields = dict(word.split("=", 1) for word in words[1:])
        if words[0] != "tie":
            raise ValueError(f"unknown edit {words[0]!r} in {recipe}")
        chain = chains[int(fields["chain"])]
        position = len(chain["flops"]) // 2 + 1 if fields["position"] == "middle" else int(fields["position"])
        name = chain["flops"][position - 1][0]
        found = re.search(r"(?<![\w$\\])" + re.escape(name) + r"\s*\(", text)
        end = text.index(";", found.end())
        statement = text[found.start():end]
        pin = fields.get("pin", "SI")
        edited, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b{int(fields['value'])})", statement)
        if count != 1:
            raise ValueError(f"no pin {pin} on {name}")
        text = text[:found.start()] + edited + text[end:]
        print(f"edit: pin {pin} of {name}, flip-flop {position} of chain {fields['chain']}, "
              f"tied to {fields['value']}")
    return text


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------
# With SE at 1 the scan flip-flop ignores D (checked from its Liberty function
# in Cell.role), so the simulation keeps only the cells that reach a scan
# flip-flop's other inputs or a scan_out port. D pins are left open, and in a
# four-state simulation their Z must not reach the chain.


def cone(netlist, cells):
    drivers = netlist.drivers(cells)
    scan_flops = netlist.scan_flops(cells)
    kept = set(scan_flops)
    pending = [net for net in netlist.outputs if net.startswith("scan_out[")]
    for name in scan_flops:
        cell_name, connections = netlist.instances[name]
        for pin in cells[cell_name].inputs:
            if pin != "D":
                pending.extend(connections.get(pin, []))
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name == "assign":
            pending.append(pin)
            continue
        if name in kept:
            continue
        kept.add(name)
        cell_name, connections = netlist.instances[name]
        for pin in cells[cell_name].inputs:
            pending.extend(connections.get(pin, []))
    return kept


def write_cone(netlist, kept, path):
    with open(path, "w") as file:
        file.write(" ".join(netlist.header) + "\n")
        for statement in netlist.declarations:
            file.write(" ".join(statement) + "\n")
        for name in sorted(kept):
            file.write(" ".join(netlist.statements[name]) + "\n")
        file.write("endmodule\n")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------


def prepare(arguments):
    folder = pathlib.Path(arguments.folder)
    netlist = Netlist(pathlib.Path(arguments.netlist).read_text(), arguments.top)
    used = {cell for cell, _ in netlist.instances.values()}
    texts = liberty_cells(arguments.liberty, used)
    modelled = models(arguments.models)
    cells = {name: Cell(name, text) for name, text in texts.items()}
    cells.update(modelled)
    unknown = sorted(used - set(cells))
    if unknown:
        print(f"ERROR: cells in neither the Liberty files nor the models: {', '.join(unknown)}")
        return 1

    # The clock gate and the macros come from the models, yosys writes the rest
    with open(folder / "cells.lib", "w") as file:
        file.write("library (rupa_cells) {\n")
        for name in sorted(set(texts) - set(modelled)):
            file.write(texts[name] + "\n")
        file.write("}\n")

    chains, total, problems = trace(netlist, cells)
    if arguments.edit:
        if problems:
            print("ERROR: the netlist to be edited has broken chains already")
            return 1
        netlist = Netlist(apply_edit(netlist, chains, arguments.edit), arguments.top)
        chains, total, problems = trace(netlist, cells)

    kept = cone(netlist, cells)
    write_cone(netlist, kept, folder / "shift.v")
    with open(folder / "chains.txt", "w") as file:
        for chain in chains:
            length = len(chain["flops"]) if not chain["problem"] else -1
            file.write(f"{chain['index']} {length} {chain['inversion']}\n")
    longest = max([len(chain["flops"]) for chain in chains if not chain["problem"]]
                  or [total // max(len(chains), 1) + 1])
    (folder / "shift.cycles").write_text(f"{longest + COMPARED_BITS}\n")

    print(f"{len(netlist.instances)} instances, {total} scan flip-flops, {len(chains)} chains, "
          f"{len(kept)} instances in the shift cone")
    print("chain  length  inversion  first flip-flop")
    for chain in chains:
        first = chain["flops"][0][0] if chain["flops"] else "-"
        length = len(chain["flops"]) if not chain["problem"] else "broken"
        inversion = chain["inversion"] if not chain["problem"] else "-"
        print(f"{chain['index']:>5}  {length:>6}  {inversion:>9}  {first}")
    for problem in problems:
        print(f"ERROR: {problem}")
    return 1 if problems else 0


def compare(arguments):
    folder = pathlib.Path(arguments.folder)
    chains = [tuple(int(value) for value in line.split())
              for line in (folder / "chains.txt").read_text().splitlines()]
    samples = []
    for line in (folder / "shift.dump").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "SHIFT":
            _, cycle, applied, seen = words
            samples.append((applied, seen))
    if not samples:
        print("ERROR: the simulation wrote no samples")
        return 1

    def bit(word, index):
        return word[len(word) - 1 - index].lower()

    failed = 0
    print("chain  length  inversion  compared  mismatches")
    for index, length, inversion in chains:
        applied = [bit(entry[0], index) for entry in samples]
        seen = [bit(entry[1], index) for entry in samples]
        if length < 0:
            failed += 1
            print(f"{index:>5}  broken  {'-':>9}  {'-':>8}  {'-':>10}  {describe(applied, seen)}")
            continue
        compared = 0
        mismatches = 0
        first = None
        for cycle in range(length, len(samples)):
            expected = applied[cycle - length]
            if expected in "01":
                expected = str(int(expected) ^ inversion)
            compared += 1
            if seen[cycle] != expected:
                mismatches += 1
                if first is None:
                    first = cycle
        if compared < COMPARED_BITS or mismatches:
            failed += 1
            note = f"first at cycle {first}, {describe(applied, seen)}" if mismatches else "too few cycles"
            print(f"{index:>5}  {length:>6}  {inversion:>9}  {compared:>8}  {mismatches:>10}  {note}")
        else:
            print(f"{index:>5}  {length:>6}  {inversion:>9}  {compared:>8}  {mismatches:>10}")
    print(f"{len(chains)} chains, {failed} failed")
    return 1 if failed else 0


def describe(applied, seen):
    if set(seen[len(seen) // 2:]) <= {"x", "z"}:
        return "output unknown"
    if len(set(seen[len(seen) // 2:])) == 1:
        return f"output stuck at {seen[-1]}"
    best = (0, 0, 0)
    for delay in range(1, len(seen) - COMPARED_BITS // 2):
        for inversion in (0, 1):
            matches = sum(1 for cycle in range(delay, len(seen))
                          if applied[cycle - delay] in "01" and seen[cycle] == str(int(applied[cycle - delay]) ^ inversion))
            best = max(best, (matches / (len(seen) - delay), delay, inversion))
    return f"best fit {best[1]} cycles, inversion {best[2]}, {100 * best[0]:.0f}% of bits"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("netlist")
    first.add_argument("folder")
    first.add_argument("--top", default="rupa")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--models", nargs="*", default=[])
    first.add_argument("--edit")
    second = commands.add_parser("compare")
    second.add_argument("folder")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
