"""Inputs of the scan capture testbench, made from the routed and the synthesized netlists."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+ |[^\s=]+)\s*=\s*(\\\S+ |[^\s;]+)\s*;")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?df\w+?)_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(e?df\w+?)_\d+$")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")
SEQUENTIAL = re.compile(r"^sky130_fd_sc_hd__(\w*df\w*|dl(?!ygate)\w*)_\d+$")
REFERENCE_CELLS = {"dfxtp", "dfrtp", "dfstp", "edfxtp"}
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
# flops, latches and clock gates (not the dlygate and dlymetal buffers)
HOLDING = re.compile(r"^sky130_fd_sc_hd__(\w*df\w*|dl[a-x]\w*|\w*dlclkp\w*)_\d+$")
CHAINS = 8


def fail(message):
    print(f"scan capture setup: {message}")
    sys.exit(1)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def identifier(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


def routed_netlist(path):
    cells = {}
    pins = {}
    loads = {}
    aliases = {}
    name = None
    with open(path) as netlist:
        for line in netlist:
            match = ASSIGN.match(line)
            if match:
                aliases.setdefault(bare(match.group(2)), []).append(bare(match.group(1)))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("sky130_"):
                name = bare(match.group(2))
                cells[name] = match.group(1)
                pins[name] = {}
            if name is None:
                continue
            for pin, net in PIN.findall(line):
                net = bare(net)
                pins[name][pin] = net
                loads.setdefault(net, []).append((name, pin))
            if line.rstrip().endswith(");"):
                name = None
    return cells, pins, loads, aliases


def reached(net, cells, pins, loads, aliases):
    """Scan inputs, lockup latches and scan_out ports that a net drives through buffers"""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d\]", net):
            found.append(net)
        pending.extend(aliases.get(net, []))
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if pin == "SCD" and SCAN_FLOP.match(cell) or pin == "D" and LOCKUP.match(cell):
                found.append(instance)
            elif pin == "A" and BUFFER.match(cell) and "X" in pins[instance]:
                pending.append(pins[instance]["X"])
    return found


def trace_chains(cells, pins, loads, aliases):
    chains = []
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            found = reached(net, cells, pins, loads, aliases)
            if len(found) != 1:
                fail(f"chain {chain}: {net} reaches {found[:4] or 'nothing'} after {len(flops)} flops")
            element = found[0]
            if element.startswith("scan_out["):
                if element != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {element}")
                break
            if SCAN_FLOP.match(cells[element]):
                flops.append(element)
            net = pins[element].get("Q")
            if net is None or len(flops) > len(cells):
                fail(f"chain {chain}: {element} has no Q connection")
        chains.append(flops)
    return chains


def clocked_flops(gate, cells, pins, loads):
    """Scan flops that a clock gate drives through clock buffers alone"""
    flops = []
    pending = [pins[gate].get("GCLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            cell = cells[instance]
            if pin == "CLK" and SCAN_FLOP.match(cell):
                flops.append(instance)
            elif pin == "A" and BUFFER.match(cell):
                pending.append(pins[instance].get("X"))
    return flops


def tie_gate(args, cells, pins, loads):
    """Copy of the routed netlist with one clock gate enable tied low"""
    # Unless told otherwise, the gate is the one with the most flops that the
    # capture changes in the reference, so that the pattern is sure to see it.
    index = {}
    with open(f"{args.out}/flops.txt") as listing:
        for line in listing:
            fields = line.split()
            index[fields[3]] = int(fields[0])
    changed = set()
    with open(args.changes) as changes:
        for line in changes:
            number, loaded, expected = line.split()
            if expected in "01" and expected != loaded:
                changed.add(int(number))
    if not args.mutant_gate:
        best = 0
        for gate in sorted(name for name, cell in cells.items() if "sdlclkp" in cell):
            count = sum(1 for flop in clocked_flops(gate, cells, pins, loads) if index[flop] in changed)
            if count > best:
                args.mutant_gate, best = gate, count
        if best == 0:
            fail("no clock gate drives a flop that the capture changes")
    if not cells.get(args.mutant_gate, "").startswith("sky130_fd_sc_hd__sdlclkp"):
        fail(f"clock gate {args.mutant_gate} not found in {args.netlist}")

    inside = False
    tied = 0
    with open(args.netlist) as source, open(args.mutant_netlist, "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match:
                inside = bare(match.group(2)) == args.mutant_gate
            if inside:
                line, count = re.subn(r"\.GATE\((\\\S+ |[^()\s]+)\)", ".GATE(1'b0)", line)
                tied += count
                inside = not line.rstrip().endswith(");")
            target.write(line)
    if tied != 1:
        fail(f"{args.mutant_gate}: {tied} GATE connections replaced")
    behind = clocked_flops(args.mutant_gate, cells, pins, loads)
    moving = sum(1 for flop in behind if index[flop] in changed)
    print(f"mutant: GATE of {args.mutant_gate} tied low, {len(behind)} scan flops behind it, "
          f"{moving} of them changed by the capture in the reference")


def shift_quiet_nets(cells, pins):
    """Nets that the testbench holds at X while the chains shift.

    With scan_en high, the value of the functional logic reaches no flop: the
    scan flops take SCD and every clock gate is held open by SCE. Left to run,
    the logic still follows every shifted bit, and on r16 that was most of the
    simulation (some 800,000 value changes per shift cycle once the chains were
    full, against 32,000 for the clock edge). Nets that feed a pin which does
    matter in shift (SCD, SCE, CLK, GATE_N, the resets, the lockup latch and the
    synchronizer flops, scan_out), through any cell other than a flop or latch,
    stay live. Of the rest, the outputs of cells with an input that can move in
    shift are held, which stops the logic behind them. Held nets are X, so a
    held net that did matter would show up as a wrong load or a mismatch.
    """
    outputs = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
    driver = {}
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin in outputs:
                driver[net] = instance

    roots = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    for instance, cell in cells.items():
        if HOLDING.match(cell):
            for pin in ("SCD", "SCE", "CLK", "GATE_N", "RESET_B", "SET_B"):
                roots.append(pins[instance].get(pin))
            if not SCAN_FLOP.match(cell) and "dlclkp" not in cell:
                roots.append(pins[instance].get("D"))
    live = set()
    pending = [net for net in roots if net]
    while pending:
        net = pending.pop()
        if net in live:
            continue
        live.add(net)
        instance = driver.get(net)
        if instance is None:
            continue
        cell = cells[instance]
        if "dlclkp" in cell:
            # GATE does not matter while SCE is high
            inputs = [pins[instance].get("CLK"), pins[instance].get("SCE")]
        elif HOLDING.match(cell) or not cell.startswith("sky130_fd_sc_hd__"):
            inputs = []
        else:
            inputs = [net for pin, net in pins[instance].items() if pin not in outputs]
        pending.extend(net for net in inputs if net)

    moving = set(live) | {"core_clk", "scan_en"} | {f"scan_in[{chain}]" for chain in range(CHAINS)}
    for instance, cell in cells.items():
        if HOLDING.match(cell):
            moving.update(net for pin, net in pins[instance].items() if pin in outputs)
    held = []
    for instance, cell in cells.items():
        if HOLDING.match(cell) or not cell.startswith("sky130_fd_sc_hd__"):
            continue
        if not any(net in moving for pin, net in pins[instance].items() if pin not in outputs):
            continue
        held.extend((instance, pin) for pin, net in pins[instance].items() if pin in outputs and net not in live)
    return sorted(held), len(live)


def hierarchy(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(bare(match.group(1)), {})
                continue
            match = INSTANCE.match(line)
            if current is not None and match:
                current[bare(match.group(2))] = bare(match.group(1))
    return modules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--toggle", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changes", help="reference capture, to make the mutant from")
    parser.add_argument("--mutant-gate")
    parser.add_argument("--mutant-netlist")
    args = parser.parse_args()

    cells, pins, loads, aliases = routed_netlist(args.netlist)
    if args.changes:
        tie_gate(args, cells, pins, loads)
        return
    modules = hierarchy(args.reference)
    if "joint_detector" not in modules:
        fail(f"no module joint_detector in {args.reference}")

    # chains as stitched in the netlist
    chains = trace_chains(cells, pins, loads, aliases)
    on_chains = sum(len(flops) for flops in chains)
    scan_flops = sum(1 for cell in cells.values() if SCAN_FLOP.match(cell))
    if on_chains != scan_flops:
        fail(f"{scan_flops} scan flops in {args.netlist}, {on_chains} on the chains")

    # The routed flat names keep the synthesized hierarchy, with "/" between levels.
    flops = []
    mapped = set()
    for chain, chain_flops in enumerate(chains):
        for position, name in enumerate(chain_flops):
            parts = name.split("/")
            module = "joint_detector"
            for part in parts[:-1]:
                module = modules.get(module, {}).get(part)
                if module not in modules:
                    fail(f"{name}: no instance {part} on its path in {args.reference}")
            reference_cell = modules[module].get(parts[-1])
            if reference_cell is None:
                fail(f"{name}: not in {args.reference}")
            kind = PLAIN_FLOP.match(reference_cell)
            if not kind or kind.group(1) != SCAN_FLOP.match(cells[name]).group(1):
                fail(f"{name}: {cells[name]} in the routed netlist but {reference_cell} in {args.reference}")
            mapped.add((module, parts[-1]))
            flops.append((chain, position, name, ".".join(identifier(part) for part in parts)))

    # Every synthesized flop must be loaded, apart from the reset synchronizer
    # stages, which stay plain and which test_mode bypasses.
    def walk(module, path):
        for instance, master in modules[module].items():
            if master in modules:
                yield from walk(master, path + [instance])
            elif SEQUENTIAL.match(master) and not master.startswith("sky130_fd_sc_hd__sdlclkp"):
                yield module, instance, master, "/".join(path + [instance])

    left = []
    for module, instance, master, path in walk("joint_detector", []):
        kind = PLAIN_FLOP.match(master)
        if not kind or kind.group(1) not in REFERENCE_CELLS:
            fail(f"{path}: no reference model for {master}")
        if (module, instance) in mapped:
            continue
        if cells.get(path, "").startswith("sky130_fd_sc_hd__dfxtp") and "_rst_sync/" in path:
            continue
        left.append(path)
    if left:
        fail(f"{len(left)} synthesized flops are on no chain, such as {left[:5]}")

    toggle = [index for index, flop in enumerate(flops) if flop[2] == args.toggle]
    if len(toggle) != 1:
        fail(f"toggle register {args.toggle} is on no chain")

    # reference netlist with loadable flops
    flop_cell = re.compile(r"^(\s*)sky130_fd_sc_hd__(dfxtp|dfrtp|dfstp|edfxtp)_\d+(\s)")
    with open(args.reference) as source, open(f"{args.out}/reference.v", "w") as target:
        for line in source:
            line = flop_cell.sub(r"\1capture_reference_\2\3", line)
            if line.startswith("module joint_detector("):
                line = line.replace("module joint_detector(", "module joint_detector_reference(", 1)
            target.write(line)

    # hierarchical access for the testbench
    with open(f"{args.out}/capture_sizes.svh", "w") as include:
        include.write(f"localparam int FLOPS = {len(flops)};\n")
        include.write(f"localparam int TOGGLE = {toggle[0]};\n\n")
        include.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for chain in range(CHAINS):
            include.write(f"    {chain}: return {len(chains[chain])};\n")
        include.write("    default: return 0;\n  endcase\nendfunction\n")
    with open(f"{args.out}/capture_access.svh", "w") as include:
        include.write("task automatic load_reference;\n")
        for index, flop in enumerate(flops):
            include.write(f"  reference.{flop[3]}.state = loaded[{index}];\n")
        include.write("endtask\n\ntask automatic read_reference;\n")
        for index, flop in enumerate(flops):
            include.write(f"  expected[{index}] = reference.{flop[3]}.state;\n")
        include.write("endtask\n\ntask automatic read_loaded;\n")
        for index, flop in enumerate(flops):
            include.write(f"  held[{index}] = dut.{identifier(flop[2])}.Q;\n")
        include.write("endtask\n")
    # Each net is held at its driver's output pin. Named at the top level, every
    # net is looked up among the netlist's 144,000 wires, and the build took 3 min.
    held, kept = shift_quiet_nets(cells, pins)
    with open(f"{args.out}/capture_quiet.svh", "w") as include:
        include.write("task automatic hold_logic;\n")
        for instance, pin in held:
            include.write(f"  force dut.{identifier(instance)}.{pin} = 1'bx;\n")
        include.write("endtask\n\ntask automatic release_logic;\n")
        for instance, pin in held:
            include.write(f"  release dut.{identifier(instance)}.{pin};\n")
        include.write("endtask\n")
    with open(f"{args.out}/flops.txt", "w") as listing:
        for index, flop in enumerate(flops):
            listing.write(f"{index} {flop[0]} {flop[1]} {flop[2]}\n")

    lengths = " ".join(str(len(flops)) for flops in chains)
    print(f"{len(flops)} scan flops on {CHAINS} chains ({lengths}), all found in {args.reference}")
    print(f"shift: {len(held)} logic nets held at X, {kept} nets feeding scan path, clocks, scan enable and resets left live")


if __name__ == "__main__":
    main()
