# ============================================================================
# shift_cuts.py : structural proof of the shift-mode hold cuts
# ============================================================================
"""usage: shift_cuts.py NETLIST SDC [LIBERTY_DIR]

Proves on a flat gate netlist that every hold cut (set_false_path -hold) of
the shift-mode SDC ends where nothing observable depends on it while the
SDC's case-analysis constants hold.

Exit status: 0 every cut proven, 1 a violation, 2 an input that cannot be
read or resolved.

Defect run (expects status 1 and a line naming the scan input):
  make shift-cuts-bad
"""

import glob
import gzip
import itertools
import os
import re
import sys
from collections import defaultdict, deque

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SHOWN = 10


class Unresolved(Exception):
    pass


# ---------------------------------------------------------------- Liberty functions

def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take() if peek() is not None else None
        if token == "!":
            value = f"(1^{unary()})"
        elif token == "(":
            value = alternation()
            if take() != ")":
                raise Unresolved(f"unbalanced function: {text}")
        elif token in ("0", "1"):
            value = token
        elif token and re.match(r"[A-Za-z_]", token):
            names.add(token)
            value = f"v[{token!r}]"
        else:
            raise Unresolved(f"cannot read function: {text}")
        while peek() == "'":
            take()
            value = f"(1^{value})"
        return value

    def conjunction():
        value = unary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{unary()})"
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = f"({value}^{conjunction()})"
        return value

    def alternation():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    names = set()
    expression = alternation()
    if peek() is not None:
        raise Unresolved(f"cannot read function: {text}")
    return eval(f"lambda v: {expression}"), tuple(sorted(names))


evaluations = {}


def evaluate(function, known, toggled=None):
    """Constant value of function under known pins (None if it varies).
    With toggled, whether the value depends on that pin instead."""
    code, names = function
    fixed = tuple((name, known[name]) for name in names if name in known and name != toggled)
    key = (id(code), fixed, toggled)
    if key in evaluations:
        return evaluations[key]
    free = [name for name in names if name not in known and name != toggled]
    values = dict(fixed)
    seen = set()
    result = False
    for bits in itertools.product((0, 1), repeat=len(free)):
        values.update(zip(free, bits))
        if toggled is None:
            seen.add(code(values))
        else:
            values[toggled] = 0
            low = code(values)
            values[toggled] = 1
            if low != code(values):
                result = True
                break
    if toggled is None:
        result = seen.pop() if len(seen) == 1 else None
    evaluations[key] = result
    return result


# ---------------------------------------------------------------- Liberty cells

def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    member = re.compile(r'\b(pin|bus|ff|latch|statetable|memory)\s*\(([^)]*)\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in header.finditer(text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start:end], member)
    return cells


def parse_cell(block, member):
    cell = {"pins": {}, "kind": "logic"}
    marks = list(member.finditer(block))
    for index, match in enumerate(marks):
        group = match.group(1)
        body = block[match.end():marks[index + 1].start() if index + 1 < len(marks) else len(block)]
        if group in ("pin", "bus"):
            pin = match.group(2).strip().strip('"')
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            function = re.search(r'(?<![\w])function\s*:\s*"([^"]*)"', body)
            cell["pins"][pin] = {
                "direction": direction.group(1) if direction else None,
                "function": compile_function(function.group(1)) if function else None,
                "clock": bool(re.search(r"(?<![\w])clock\s*:\s*true", body)),
                "enable": bool(re.search(r"clock_gate_enable_pin\s*:\s*true", body)),
                "test": bool(re.search(r"clock_gate_test_pin\s*:\s*true", body)),
            }
        elif group == "ff":
            if re.search(r"\b(clear|preset)\s*:", body):
                cell["kind"] = "unsupported"
                continue
            cell["kind"] = "flop"
            cell["next_state"] = compile_function(re.search(r'next_state\s*:\s*"([^"]*)"', body).group(1))
        elif group == "statetable":
            gate = "clock_gating_integrated_cell" in block
            cell["kind"] = "gate" if gate else "unsupported"
        elif group == "memory":
            cell["kind"] = "macro"
        else:
            cell["kind"] = "unsupported"
    if cell["kind"] == "flop":
        cell["scan"] = "SE" in cell["pins"] and "SI" in cell["pins"]
    if cell["kind"] == "logic":
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        if not outputs or any(pin["function"] is None for pin in outputs):
            cell["kind"] = "unsupported"
    return cell


def liberty_files(directory, cell_names):
    paths = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if match:
            if match.group(1) not in THRESHOLDS:
                raise Unresolved(f"unknown threshold of {name}")
            pattern = f"asap7sc7p5t_*_{THRESHOLDS[match.group(1)]}_TT_*.lib*"
            paths.update(glob.glob(os.path.join(directory, pattern)))
        else:
            paths.add(os.path.join(directory, f"{name}.lib"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise Unresolved(f"missing Liberty file {missing[0]}")
    return sorted(paths)


# ---------------------------------------------------------------- netlist

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", handle.read(), flags=re.S)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise Unresolved("netlist must hold exactly one flat module")
    body = text[text.index(");") + 2:text.rindex("endmodule")]

    ports = {}
    alias = {}
    instances = {}
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(3).split(","):
                name = plain(name)
                if match.group(1):
                    low, high = sorted((int(match.group(1)), int(match.group(2))))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword == "wire":
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=")
            alias[plain(left)] = plain(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unresolved(f"cannot parse statement: {statement[:120]}")
        cell, name, text_pins = match.groups()
        pins = {}
        found = connection.findall(text_pins)
        if len(found) != len(re.findall(r"\.\w+\s*\(", text_pins)):
            raise Unresolved(f"cannot parse connections of {plain(name)}")
        for pin, net in found:
            if net.startswith("{"):
                bits = [plain(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for name, (cell, pins) in instances.items():
        for pin in pins:
            pins[pin] = root(pins[pin])
    return instances, ports, root


# ---------------------------------------------------------------- design

class Design:
    def __init__(self, netlist, liberty_dir):
        self.instances, self.ports, root = read_netlist(netlist)
        names = {cell for cell, _ in self.instances.values()}
        self.cells = read_liberty(liberty_files(liberty_dir, names), names)
        unknown = sorted(names - set(self.cells))
        if unknown:
            raise Unresolved(f"no Liberty cell for {unknown[0]} ({len(unknown)} cell types)")
        unsupported = sorted(name for name in names if self.cells[name]["kind"] == "unsupported")
        if unsupported:
            raise Unresolved(f"cell {unsupported[0]} has a function this check does not model")
        self.root = root
        self.loads = defaultdict(list)
        self.outputs = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                info = self.pin(cell, pin)
                if info["direction"] == "input":
                    self.loads[net].append((name, pin))
                elif info["direction"] == "output":
                    self.outputs.setdefault(name, []).append(net)
                else:
                    raise Unresolved(f"pin {name}/{pin} has direction {info['direction']}")
        self.constants = {"1'b0": 0, "1'b1": 1}

    def pin(self, cell, pin):
        pins = self.cells[cell]["pins"]
        info = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if info is None:
            raise Unresolved(f"cell {cell} has no pin {pin}")
        return info

    def known(self, name):
        pins = self.instances[name][1]
        return {pin: self.constants[net] for pin, net in pins.items() if net in self.constants}

    # constants of the mode through the combinational cells
    def propagate(self, case):
        for port, value in case.items():
            if port not in self.ports:
                raise Unresolved(f"case analysis on unknown port {port}")
            self.constants[self.root(port)] = value
        queue = deque(name for name, (cell, _) in self.instances.items()
                      if self.cells[cell]["kind"] == "logic")
        queue.extend(name for net in self.constants for name, _ in self.loads[net])
        while queue:
            name = queue.popleft()
            cell, pins = self.instances[name]
            if self.cells[cell]["kind"] != "logic":
                continue
            known = self.known(name)
            for pin, net in pins.items():
                function = self.pin(cell, pin)["function"]
                if function is None or net in self.constants:
                    continue
                value = evaluate(function, known)
                if value is not None:
                    self.constants[net] = value
                    queue.extend(load for load, _ in self.loads[net])

    def forced(self, name, pin_flag):
        cell, pins = self.instances[name]
        return [self.constants.get(net) for pin, net in pins.items() if self.pin(cell, pin)[pin_flag]]


# ---------------------------------------------------------------- proof

def trace(design, seeds, result):
    """Follow the captured values of the seed flops to every sink."""
    queue = deque()
    reached = set()
    for name in seeds:
        queue.extend(design.outputs.get(name, []))
    while queue:
        net = queue.popleft()
        if net in reached or net in design.constants:
            continue
        reached.add(net)
        if design.ports.get(net) in ("output", "inout"):
            result["violations"].append(f"reaches output port {net}")
        for name, pin in design.loads[net]:
            cell, _ = design.instances[name]
            model = design.cells[cell]
            info = design.pin(cell, pin)
            if info["clock"]:
                result["violations"].append(f"reaches clock pin {name}/{pin}")
            elif model["kind"] == "logic":
                known = design.known(name)
                for output in design.outputs.get(name, []):
                    output_pin = next(p for p, n in design.instances[name][1].items() if n == output)
                    if evaluate(design.pin(cell, output_pin)["function"], known, toggled=pin):
                        queue.append(output)
                    else:
                        result["blocked"] += 1
            elif model["kind"] == "gate":
                if not info["enable"] or design.forced(name, "test") != [1]:
                    result["violations"].append(f"reaches clock gate {name}/{pin}, enable not forced")
                else:
                    result["gates"] += 1
            elif model["kind"] == "macro":
                # a corrupted write or address can change any later read
                result["macros"].add(name)
                queue.extend(design.outputs.get(name, []))
            elif model.get("scan") and pin in ("SE", "SI"):
                result["violations"].append(f"reaches scan pin {name}/{pin}")
            elif not evaluate(model["next_state"], design.known(name), toggled=pin):
                result["held"] += 1
            elif model.get("scan"):
                result["violations"].append(f"reaches {name}/{pin}, a scan flop that loads it in shift")
            else:
                if name not in result["flops"]:
                    result["flops"].add(name)
                    queue.extend(design.outputs.get(name, []))
    result["nets"] += len(reached)


def check_endpoint(design, name, pin, result):
    cell, _ = design.instances[name]
    model = design.cells[cell]
    info = design.pin(cell, pin)
    if model["kind"] != "flop" or info["direction"] != "input" or info["clock"]:
        raise Unresolved(f"cut endpoint {name}/{pin} is not a flop data pin")
    if not evaluate(model["next_state"], design.known(name), toggled=pin):
        result["scan_held"] += 1
    elif model.get("scan"):
        result["violations"].append(f"endpoint {name}/{pin} is loaded in shift")
    else:
        result["unscanned"] += 1
        trace(design, [name], result)


def paths_between(design, sources, targets):
    """Pins of targets reached combinationally from the outputs of sources."""
    queue = deque(net for name in sources for net in design.outputs.get(name, []))
    reached = set()
    pins = set()
    while queue:
        net = queue.popleft()
        if net in reached or net in design.constants:
            continue
        reached.add(net)
        for name, pin in design.loads[net]:
            cell, _ = design.instances[name]
            if design.cells[cell]["kind"] == "logic":
                queue.extend(design.outputs.get(name, []))
            elif name in targets:
                pins.add((name, pin))
    return pins


# ---------------------------------------------------------------- constraints

def glob_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def read_sdc(path, design):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())

    case = {}
    for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text):
        case[port] = int(value)
    if len(case) != len(re.findall(r"set_case_analysis", text)) or not case:
        raise Unresolved("cannot read every set_case_analysis")

    objects = {}
    query = r"set\s+(\w+)\s+\[(get_pins|get_cells)\s+\{?([^\]{}]*)\}?\]"
    for variable, kind, patterns in re.findall(query, text):
        found = set()
        for pattern in patterns.split():
            if kind == "get_pins":
                cell_pattern, _, pin_pattern = pattern.rpartition("/")
            else:
                cell_pattern, pin_pattern = pattern, None
            regex = glob_regex(cell_pattern)
            matched = [name for name in design.instances if regex.match(name)]
            if not matched:
                raise Unresolved(f"{kind} {pattern} matches nothing")
            for name in matched:
                if pin_pattern is None:
                    found.add((name, None))
                else:
                    pin_regex = glob_regex(pin_pattern)
                    pins = [pin for pin in design.instances[name][1] if pin_regex.match(pin)]
                    if not pins:
                        raise Unresolved(f"get_pins {pattern} matches no pin of {name}")
                    found.update((name, pin) for pin in pins)
        objects[variable] = found

    cuts = []
    exceptions = re.findall(r"set_(?:false|multicycle)_path[^\n]*", text)
    for line in exceptions:
        match = re.fullmatch(r"set_false_path\s+-hold\s+(?:-from\s+\$(\w+)\s+)?-to\s+\$(\w+)\s*", line)
        if match and match.group(2) in objects and (match.group(1) is None or match.group(1) in objects):
            cuts.append(match.groups())
        elif "-hold" in line or "multicycle" in line:
            raise Unresolved(f"cannot read exception: {line.strip()}")
    if not cuts:
        raise Unresolved("no hold cut in the constraints")
    return case, objects, cuts


# ---------------------------------------------------------------- main

def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    for path in sys.argv[1:3]:
        if not os.path.isfile(path):
            raise Unresolved(f"missing file {path}")
    design = Design(sys.argv[1], sys.argv[3] if len(sys.argv) == 4 else LIBERTY_DIR)
    case, objects, cuts = read_sdc(sys.argv[2], design)
    design.propagate(case)
    print("case analysis: " + ", ".join(f"{port}={value}" for port, value in sorted(case.items())))

    failed = False
    print(f"{'verdict':8}{'cut':36}{'endpoints':>10}{'scanned':>9}{'unscanned':>11}{'nets':>6}{'flops':>7}"
          f"{'constant':>10}{'scan D':>8}{'gates':>7}{'macros':>8}")
    for source, target in cuts:
        result = {"violations": [], "scan_held": 0, "unscanned": 0, "blocked": 0, "gates": 0,
                  "held": 0, "nets": 0, "flops": set(), "macros": set()}
        if source is None:
            endpoints = sorted(objects[target])
            label = target
        else:
            sources = {name for name, _ in objects[source]
                       if design.cells[design.instances[name][0]]["kind"] == "flop"}
            targets = {name for name, _ in objects[target]}
            endpoints = sorted(paths_between(design, sources, targets))
            label = f"{source} -> {target}"
            if not endpoints:
                raise Unresolved(f"cut {label} covers no path")
            # A held path into a scan input or enable would hide a shift hold check
            for name, pin in endpoints:
                if pin != "D":
                    result["violations"].append(f"cut covers the path to {name}/{pin}")
            endpoints = [(name, pin) for name, pin in endpoints if pin == "D"]
        for name, pin in endpoints:
            check_endpoint(design, name, pin, result)

        verdict = "FAIL" if result["violations"] else "PASS"
        failed |= bool(result["violations"])
        print(f"{verdict:8}{label:36}{len(endpoints):>10}{result['scan_held']:>9}{result['unscanned']:>11}"
              f"{result['nets']:>6}{len(result['flops']):>7}{result['blocked']:>10}{result['held']:>8}"
              f"{result['gates']:>7}{len(result['macros']):>8}")
        for violation in result["violations"][:SHOWN]:
            print(f"  {violation}")
        if len(result["violations"]) > SHOWN:
            print(f"  and {len(result['violations']) - SHOWN} more")
    print("SHIFT CUTS " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SHIFT CUTS ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
