#!/usr/bin/env python3
import argparse
import glob
import re
import sys

CHAIN_PORTS = [(f"scan_core_in[{i}]", f"scan_core_out[{i}]", "core_clk") for i in range(8)]
CHAIN_PORTS.append(("scan_fabric_in", "scan_fabric_out", "fabric_clk"))
CLOCK_PORTS = ("core_clk", "fabric_clk")
SYNCHRONIZER_MODULES = ("sync_cell", "reset_sync")
# spare flops of the layout, left off the chains
SPARE_PREFIX = "spare_"

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        cells[net_name(name)] = (master, pins)
    if not cells:
        sys.exit(f"error: no cells read from {path}")
    return cells


def is_flop(master):
    return re.match(r"(S?DF|DHL|DLL|ASYNC_DFF)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"(BUF|HB\dx)", master) is not None


def is_inverter(master):
    return master.startswith("INV")


def synchronizer_instances(rtl_files):
    names = set()
    pattern = re.compile(r"^\s*(%s)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(" % "|".join(SYNCHRONIZER_MODULES), re.M)
    for path in rtl_files:
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                names.add(match.group(2))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl/*.sv")
    parser.add_argument("--include", required=True, help="chain parameters for the shift testbench")
    parser.add_argument("--order", help="flops of each chain in shift order")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    errors = []

    # drivers and loads
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # clock domain of a flop, back through buffers, inverters and clock gates
    def clock_domain(flop):
        net = cells[flop][1].get("CLK")
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            if net not in drivers:
                return f"undriven net {net}"
            name, pin = drivers[net]
            master, pins = cells[name]
            if pin == "GCLK":
                net = pins.get("CLK")
            elif is_buffer(master) or is_inverter(master):
                net = pins.get("A")
            else:
                return f"{master} {name}"
        return "a loop"

    flops = {name for name, (master, _) in cells.items() if is_flop(master) and not name.startswith(SPARE_PREFIX)}
    spares = sum(1 for name, (master, _) in cells.items() if is_flop(master) and name.startswith(SPARE_PREFIX))
    for name in sorted(flops):
        if not is_scan_flop(cells[name][0]):
            errors.append(f"{name} ({cells[name][0]}) is not a scan flop")
    domain = {name: clock_domain(name) for name in flops}

    # a synchronizer's first stage, by name and by what its D input samples
    sync_names = synchronizer_instances(sorted(glob.glob(args.rtl)))
    if not sync_names:
        errors.append(f"no instance of {', '.join(SYNCHRONIZER_MODULES)} found in {args.rtl}")

    first_stages = {flop for flop in flops
                    if any(re.search(r"(^|\.)%s\.stage1\$" % re.escape(sync), flop) for sync in sync_names)}
    # the names are the only way to see a synchronizer with a reset term, so a netlist without them fails
    if sync_names and not first_stages:
        errors.append("no flop is named as the first stage of a synchronizer")

    def samples_from_outside(flop):
        if flop in first_stages:
            return True
        net = cells[flop][1].get("D")
        for _ in range(64):
            if net not in drivers:
                return net is not None and not net.startswith("_")
            name, pin = drivers[net]
            master, pins = cells[name]
            if is_flop(master):
                return domain[name] != domain[flop]
            if not (is_buffer(master) or is_inverter(master)):
                return False
            net = pins.get("A")
        return False

    # each chain from its input port to its output port
    def follow(net, inverted):
        # the single SI pin or chain output behind a net, through buffers and inverters
        found = []
        stack = [(net, inverted)]
        while stack:
            net, inverted = stack.pop()
            if net.startswith("scan_") and "_out" in net:
                found.append(("port", net, inverted))
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if pin == "SI":
                    found.append(("flop", name, inverted))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    stack.append((pins["Y"], inverted ^ is_inverter(master)))
        return found

    chain_of = {}
    chains = []
    for index, (input_port, output_port, clock) in enumerate(CHAIN_PORTS):
        order = []
        inverted = False
        targets = follow(input_port, False)
        ended = None
        while True:
            if len(targets) != 1:
                where = order[-1] if order else input_port
                listed = ", ".join(f"{kind} {name}" for kind, name, _ in targets) or "nothing"
                errors.append(f"chain {input_port}: after {where} the chain reaches {listed}")
                break
            kind, name, inverted = targets[0]
            if kind == "port":
                ended = name
                break
            if name in chain_of:
                errors.append(f"chain {input_port}: {name} is already on chain {chain_of[name]}")
                break
            chain_of[name] = input_port
            order.append(name)
            # SDFH holds QN, so every flop inverts what it shifts
            qn = cells[name][1].get("QN")
            if qn is None:
                errors.append(f"chain {input_port}: {name} has no QN connection")
                break
            targets = follow(qn, not inverted)
        if ended is not None and ended != output_port:
            errors.append(f"chain {input_port} ends on {ended}, not {output_port}")
        domains = sorted({domain[flop] for flop in order})
        if domains != [clock]:
            errors.append(f"chain {input_port} holds flops of {', '.join(domains) or 'no domain'}, not only {clock}")
        if order and samples_from_outside(order[-1]):
            errors.append(f"chain {input_port} ends on {order[-1]}, the first stage of a synchronizer")
        chains.append((input_port, output_port, clock, order, inverted))

    for name in sorted(flops - set(chain_of)):
        errors.append(f"{name} is on no chain")

    # report
    print(f"netlist {args.netlist}: {len(flops)} flops, {len(chain_of)} on chains, {spares} spare flops left out")
    print(f"{'input':<18} {'output':<18} {'clock':<11} {'flops':>6}  polarity")
    for input_port, output_port, clock, order, inverted in chains:
        print(f"{input_port:<18} {output_port:<18} {clock:<11} {len(order):>6}  {'inverted' if inverted else 'true'}")

    with open(args.include, "w") as handle:
        handle.write("// written by scripts/scan_chains.py from %s\n" % args.netlist)
        core = chains[:8]
        handle.write("localparam int CORE_LENGTH [8] = '{%s};\n" % ", ".join(str(len(c[3])) for c in core))
        handle.write("localparam bit CORE_INVERTED [8] = '{%s};\n" % ", ".join(str(int(c[4])) for c in core))
        handle.write("localparam int FABRIC_LENGTH = %d;\n" % len(chains[8][3]))
        handle.write("localparam bit FABRIC_INVERTED = %d;\n" % int(chains[8][4]))
        handle.write("localparam int LONGEST = %d;\n" % max(len(c[3]) for c in chains))
    if args.order:
        with open(args.order, "w") as handle:
            for input_port, _, _, order, _ in chains:
                for position, flop in enumerate(order):
                    handle.write(f"{input_port} {position} {flop}\n")

    for error in errors[:50]:
        print(f"error: {error}")
    if len(errors) > 50:
        print(f"error: {len(errors) - 50} more")
    if errors:
        print(f"SCAN CHAINS FAIL ({len(errors)} errors)")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
