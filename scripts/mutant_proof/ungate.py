#!/usr/bin/env python3
"""Turn the flops behind kit clock gates into enable flops on the root clock, in a Yosys JSON netlist.

A gate is the latch of sg13g2_slgcp_1 (open while its clock is low) and the AND of that clock with the
latch. A flop on the gated clock takes its edge exactly when the latch input is high at the root edge, so
it becomes a flop with that enable, and nested gates AND their enables. Gated clocks that leave the
module (the SRAM clock pins after the cut) are replaced by their enables, because a macro acts only on an
enabled edge, and the other inputs of a macro port are masked with that edge and its memory enable.
Flops with a constant reset value start at it. The netlist must have flops without enables only (run
dffunmap first).
"""
import json
import re
import sys

ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}


def main(source, target):
    design = json.load(open(source))
    (name, module), = [(n, m) for n, m in design["modules"].items() if m.get("attributes", {}).get("top")] or \
        list(design["modules"].items())[:1]
    cells = module["cells"]
    next_bit = 1 + max(b for c in cells.values() for bits in c["connections"].values() for b in bits
                       if isinstance(b, int))
    drivers = {}
    for cell_name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for b in cell["connections"][port]:
                    drivers[b] = cell_name

    def latch_clock(cell):
        enable = cell["connections"]["EN"][0]
        if int(cell["parameters"]["EN_POLARITY"], 2) == 0:
            return enable
        inverter = cells.get(drivers.get(enable))
        if inverter is None or inverter["type"] != "$not":
            sys.exit(f"ungate: latch enable {enable} is not an inverted clock")
        return inverter["connections"]["A"][0]

    latches = {c["connections"]["Q"][0]: c for c in cells.values() if c["type"] == "$dlatch"}
    gates = {}
    for cell in cells.values():
        if cell["type"] != "$and" or int(cell["parameters"]["A_WIDTH"], 2) != 1:
            continue
        a, b = cell["connections"]["A"][0], cell["connections"]["B"][0]
        for latch_q, clock in ((a, b), (b, a)):
            latch = latches.get(latch_q)
            if latch is not None and latch_clock(latch) == clock:
                gates[cell["connections"]["Y"][0]] = (clock, latch["connections"]["D"][0])

    resolved = {}

    def resolve(gclk):
        nonlocal next_bit
        if gclk in resolved:
            return resolved[gclk]
        clock, enable = gates[gclk]
        if clock in gates:
            root, outer = resolve(clock)
            combined = next_bit
            next_bit += 1
            cells[f"$ungate_and_{combined}"] = {
                "hide_name": 1, "type": "$and",
                "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [outer], "B": [enable], "Y": [combined]}}
            enable = combined
        else:
            root = clock
        resolved[gclk] = (root, enable)
        return resolved[gclk]

    # Flops with a reset start in their reset state, as after a reset (the rest start at zero later)
    for cell_name, cell in list(cells.items()):
        if cell["type"] == "$aldff":
            value = cell["connections"]["AD"]
            if all(b in ("0", "1") for b in value):
                module["netnames"][f"$ungate_init_{cell_name}"] = {
                    "hide_name": 1, "bits": cell["connections"]["Q"],
                    "attributes": {"init": "".join(reversed(value))}}

    converted = 0
    for cell in list(cells.values()):
        if cell["type"] not in ENABLED:
            if cell["type"] in ("$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"):
                sys.exit(f"ungate: flop type {cell['type']} left, run dffunmap first")
            continue
        clock = cell["connections"]["CLK"][0]
        if clock not in gates:
            continue
        root, enable = resolve(clock)
        cell["type"] = ENABLED[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [root]
        cell["connections"]["EN"] = [enable]
        converted += 1

    def add_and(a, b):
        nonlocal next_bit
        y = next_bit
        next_bit += 1
        cells[f"$ungate_and_{y}"] = {
            "hide_name": 1, "type": "$and",
            "parameters": {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": "1", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]}}
        return y

    ports = module["ports"]
    inputs = {b for p in ports.values() if p["direction"] == "input" for b in p["bits"]}
    for name, port in ports.items():
        if port["direction"] == "output":
            port["bits"] = [resolve(b)[1] if b in gates else "1" if b in inputs else b for b in port["bits"]] \
                if name.endswith("_CLK") else [resolve(b)[1] if b in gates else b for b in port["bits"]]

    # A macro port acts only on an edge with its memory enable high, so its other inputs are compared only then
    macro_ports = 0
    for name in [n for n in ports if re.search(r"\.u_macro\.[AB]_CLK$", n)]:
        prefix = name[:-3]
        active = add_and(ports[name]["bits"][0], ports[prefix + "MEN"]["bits"][0])
        ports[name]["bits"] = [active]
        ports[prefix + "MEN"]["bits"] = [active]
        for pin in ("WEN", "REN", "ADDR", "DIN", "BM", "DLY"):
            ports[prefix + pin]["bits"] = [add_and(b, active) for b in ports[prefix + pin]["bits"]]
        macro_ports += 1

    for name, port in ports.items():
        if name in module["netnames"]:
            module["netnames"][name]["bits"] = port["bits"]

    json.dump(design, open(target, "w"))
    print(f"ungate: {len(gates)} gates, {converted} flops moved to the root clock, {macro_ports} macro ports masked")


if __name__ == "__main__":
    main(*sys.argv[1:3])
