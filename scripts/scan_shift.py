# ============================================================================
# scan_shift.py : scan chain lengths and parities from a netlist
# ============================================================================

import re
import sys
from collections import defaultdict

CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
GATE = re.compile(r"^AND2")


# ---------------------------------------------------------------- netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");") + 2:]

    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            alias[root(left.strip())] = root(right.strip())
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"scan_shift.py: cannot parse statement: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins, re.S):
            if net:
                connections[pin] = net
        instances[name] = (cell, connections)

    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            net = root(net)
            connections[pin] = net
            loads[net].append((name, pin))
    return instances, loads, root


# ---------------------------------------------------------------- tracing

def follow(net, instances, loads):
    """Scan inputs and gates reached from net through buffers and inverters."""
    scan_inputs = []
    gates = []
    seen = {net}
    queue = [(net, 0)]
    while queue:
        current, inversions = queue.pop()
        for name, pin in loads[current]:
            cell, connections = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                scan_inputs.append((name, inversions))
            elif GATE.match(cell) and pin in ("A", "B"):
                gates.append(connections.get("Y"))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = connections.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
    return scan_inputs, gates


def reaches(net, target, instances, loads):
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        if current == target:
            return True
        for name, pin in loads[current]:
            cell, connections = instances[name]
            if pin == "A" and BUFFER.match(cell):
                output = connections.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append(output)
    return False


def trace(chain, instances, loads, root, errors, on_chain):
    net = root(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    while True:
        scan_inputs, gates = follow(net, instances, loads)
        if len(scan_inputs) > 1:
            names = ", ".join(name for name, _ in scan_inputs)
            errors.append(f"chain {chain}: net {net} forks to the scan inputs of {names}")
            break
        if not scan_inputs:
            target = root(f"scan_out[{chain}]")
            if not any(gate and reaches(gate, target, instances, loads) for gate in gates):
                errors.append(f"chain {chain}: open after {flops} flops, net {net} does not reach scan_out[{chain}]")
            break
        name, path_inversions = scan_inputs[0]
        if name in on_chain:
            errors.append(f"chain {chain}: flop {name} already on chain {on_chain[name]}")
            break
        on_chain[name] = chain
        flops += 1
        inversions += path_inversions + 1
        net = instances[name][1].get("QN")
        if net is None:
            errors.append(f"chain {chain}: flop {name} has no QN connection")
            break
    if flops == 0:
        errors.append(f"chain {chain}: no flops")
    return flops, inversions % 2


# ---------------------------------------------------------------- main

def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_shift.py NETLIST CHAIN_TABLE")
    instances, loads, root = read_netlist(sys.argv[1])
    errors = []
    on_chain = {}
    table = [trace(chain, instances, loads, root, errors, on_chain) for chain in range(CHAINS)]

    scan_flops = [name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    orphans = [name for name in scan_flops if name not in on_chain]
    if orphans:
        errors.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")

    # one line per chain: length and parity, in hexadecimal for $readmemh
    with open(sys.argv[2], "w") as handle:
        for flops, parity in table:
            handle.write(f"{flops:08x} {parity:08x}\n")

    print(f"chains traced: {len(instances)} cells, {len(scan_flops)} scan flops, {len(on_chain)} on chains")
    for chain, (flops, parity) in enumerate(table):
        print(f"chain {chain}: {flops} flops, parity {parity}")
    for error in errors:
        print(f"ERROR: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
