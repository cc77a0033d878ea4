"""Patterns for the scan shift simulation, and the verdict on what came back."""

import argparse
import csv
import json
import os
import sys

from netlist import Netlist, NetlistError, plain_name

CHAINS = 48
GROUP_CHAINS = 16
HEADER = ["chain", "group", "position", "instance", "cell", "clock"]

# Bits compared beyond the longest chain. A lost or extra flop, a swapped
# pair or a stuck bit passes 64 pseudo-random bits by chance once in 2^64.
EXTRA_CYCLES = 64

# A diagnosis needs this many bits to name what a failing chain gave back.
MATCH_BITS = 32


def stream(chain, length):
    """Pseudo-random bits of one chain, a xorshift32 seeded from its number."""
    state = (0x9E3779B9 * (chain + 1)) & 0xFFFFFFFF or 1
    bits = []
    for _ in range(length):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        bits.append("1" if state & 0x100 else "0")
    return "".join(bits)


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def read_map(path):
    """Chains of the map: chain -> list of (instance, cell, clock) by position."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ValueError(f"no chain map at {path}, or it is empty")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [field.strip() for field in rows[0]] != HEADER:
        raise ValueError(f"{path}: the header is not {','.join(HEADER)}")
    chains = {}
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        if len(row) != len(HEADER):
            raise ValueError(f"{path} line {number}: {len(row)} fields")
        chain, group, position, instance, cell, clock = (field.strip() for field in row)
        try:
            chain, group, position = int(chain), int(group), int(position)
        except ValueError:
            raise ValueError(f"{path} line {number}: chain, group and position must be numbers")
        if not 0 <= chain < CHAINS or group != chain // GROUP_CHAINS:
            raise ValueError(f"{path} line {number}: chain {chain} in group {group}")
        if clock not in ("clk_sm", "clk_fab", "lockup"):
            raise ValueError(f"{path} line {number}: clock {clock}")
        chains.setdefault(chain, {})
        if position in chains[chain]:
            raise ValueError(f"{path} line {number}: position {position} of chain {chain} twice")
        chains[chain][position] = (instance, cell, clock)
    result = {}
    for chain in range(CHAINS):
        positions = chains.get(chain, {})
        if not positions:
            raise ValueError(f"{path}: chain {chain} is missing")
        if sorted(positions) != list(range(len(positions))):
            raise ValueError(f"{path}: chain {chain} has gaps in its positions")
        result[chain] = [positions[index] for index in range(len(positions))]
    return result


def check_map(chains, netlist):
    """Problems between the map and the netlist, and the instances that
    sizing changed to another scan flop or latch after the map was written."""
    problems = []
    resized = []
    listed = {}
    for chain, members in chains.items():
        for position, (instance, cell, clock) in enumerate(members):
            name = plain_name(instance)
            if name in listed:
                problems.append(f"{name} in chains {listed[name]} and {chain}")
            listed[name] = chain
            entry = netlist.instances.get(name)
            if entry is None:
                problems.append(f"chain {chain} position {position}: no instance {name} in the netlist")
                continue
            master = entry[1]
            if master != cell:
                resized.append(f"{name} is {master} in the netlist, {cell} in the map")
            if clock == "lockup" and not master.startswith(("DLL", "DHL")):
                problems.append(f"lockup {name} is a {master}, not a latch")
            if clock != "lockup" and not master.startswith("SDF"):
                problems.append(f"{name} is a {master}, not a scan flop")
    unlisted = sorted(name for name, (_, master, _) in netlist.instances.items()
                      if master.startswith("SDF") and name not in listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in no chain, such as {unlisted[0]}")
    return problems, resized


# Cells that a scan hop may pass through: buffers, hold buffers and inverters
# (pin A to pin Y).
HOP_CELLS = ("BUF", "HB", "INV", "CKINV")


def scan_pin(master):
    """The pin by which a chain enters an element of this master."""
    if master.startswith("SDF"):
        return "SI"
    if master.startswith(("DLL", "DHL")):
        return "D"
    return None


def trace(chains, netlist):
    """Problems in following each chain through the netlist from scan_in to
    scan_out, element by element in the order of the map."""
    sinks = {}
    for name, (_, master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net.strip(), []).append((name, master, pin))

    def reach(net):
        """Scan pins and ports behind a net, with the inversions on the way."""
        found = []
        seen = set()
        queue = [(net.strip(), 0)]
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, None, inversions))
            for name, master, pin in sinks.get(net, []):
                if pin == scan_pin(master):
                    found.append((name, pin, inversions))
                elif pin == "A" and master.startswith(HOP_CELLS):
                    output = netlist.instances[name][2].get("Y")
                    if output:
                        queue.append((output, inversions + master.startswith(("INV", "CKINV"))))
        return found

    problems = []
    for chain, members in chains.items():
        net = f"scan_in[{chain}]"
        previous = net
        targets = [plain_name(instance) for instance, _, _ in members] + [f"scan_out[{chain}]"]
        for position, target in enumerate(targets):
            found = reach(net)
            if [(name, inversions % 2) for name, _, inversions in found] != [(target, 0)]:
                seen = ", ".join(f"{name}{' inverted' if inversions % 2 else ''}" for name, _, inversions in found)
                problems.append(f"chain {chain} position {position}: {previous} leads to "
                                f"{seen or 'no scan pin'}, the map names {target}")
                break
            if position == len(targets) - 1:
                break
            pins = netlist.instances[target][2]
            output = pins.get("QN", pins.get("Q"))
            if output is None:
                problems.append(f"chain {chain} position {position}: {target} has no output connected")
                break
            net = output
            previous = target
    return problems


def report(item, problems, passed):
    if problems:
        print(f"FAIL {item}: {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        for problem in problems[1:10]:
            print(f"  {problem}")
    else:
        print(f"PASS {item}: {passed}")


def prepare(arguments):
    try:
        chains = read_map(arguments.map)
    except ValueError as error:
        print(f"FAIL map: {error}")
        return 1
    try:
        netlist = Netlist(arguments.netlist)
    except NetlistError as error:
        print(f"FAIL netlist: {error}")
        return 1

    # Every flop has only QN, so a chain inverts once a flop. The lockup
    # latch neither inverts nor adds a cycle.
    lengths = {chain: sum(clock != "lockup" for _, _, clock in members) for chain, members in chains.items()}
    latches = {chain: len(members) - lengths[chain] for chain, members in chains.items()}

    # A map that disagrees with the netlist is reported, and the shift is
    # still simulated with the lengths that the map gives.
    problems, resized = check_map(chains, netlist)
    report("map", problems, f"{CHAINS} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
           f"{sum(lengths.values())} flops and {sum(latches.values())} lockup latches, "
           f"every scan flop of the netlist in one chain")
    if resized:
        print(f"note: {len(resized)} chain elements have another master than the map names, "
              f"such as: {resized[0]}")
    if not problems:
        report("map order", trace(chains, netlist), "each chain runs from scan_in through its elements "
               "in the map's order to scan_out, with no inversion between them")

    cycles = max(lengths.values()) + EXTRA_CYCLES
    streams = [stream(chain, cycles) for chain in range(CHAINS)]
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "patterns.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(streams[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"cycles": cycles, "lengths": lengths, "latches": latches}, handle)
    with open(os.path.join(arguments.out, "plusargs.f"), "w") as handle:
        handle.write(f"+patterns={os.path.join(arguments.out, 'patterns.mem')}\n"
                     f"+observed={os.path.join(arguments.out, 'observed.txt')}\n+cycles={cycles}\n")
    return 0


def diagnose(seen, streams, cycles):
    """What the chain gave back: some chain's pattern after some delay, or nothing."""
    unknown = sum(bit not in "01" for bit in seen)
    if unknown == len(seen):
        return "every bit unknown"
    for delay in range(1, cycles - MATCH_BITS + 2):
        tail = seen[delay - 1:]
        for chain, bits in enumerate(streams):
            head = bits[:len(tail)]
            if tail == head:
                return f"pattern of chain {chain} after {delay} cycles, not inverted"
            if tail == invert(head):
                return f"pattern of chain {chain} after {delay} cycles, inverted"
    if unknown:
        return f"{unknown} unknown bits, no chain's pattern matches"
    return "no chain's pattern after any delay matches"


def judge(arguments):
    try:
        with open(os.path.join(arguments.out, "chains.json")) as handle:
            plan = json.load(handle)
        with open(arguments.observed) as handle:
            observed = [line.strip().lower() for line in handle if line.strip()]
    except (OSError, ValueError) as error:
        print(f"FAIL shift: no result to judge ({error})")
        return 1
    cycles = plan["cycles"]
    if len(observed) != cycles or any(len(line) != CHAINS for line in observed):
        print(f"FAIL shift: {len(observed)} samples of scan_out, {cycles} expected")
        return 1
    streams = [stream(chain, cycles) for chain in range(CHAINS)]
    failed = 0
    for chain in range(CHAINS):
        length = plan["lengths"][str(chain)]
        latch = f" and {plan['latches'][str(chain)]} lockup latch" if plan["latches"][str(chain)] else ""
        parity = length % 2
        # After k + 1 shift cycles a chain of L flops shows the bit shifted
        # in at cycle k + 1 - L, inverted L times.
        seen = "".join(observed[cycle][CHAINS - 1 - chain] for cycle in range(cycles))
        got = seen[length - 1:]
        want = streams[chain][:cycles - length + 1]
        if parity:
            want = invert(want)
        wrong = [cycle for cycle, (a, b) in enumerate(zip(got, want)) if a != b]
        name = f"chain {chain}"
        if not wrong:
            print(f"PASS {name}: {length} flops{latch}, {len(got)} bits back after {length} cycles, "
                  f"{'inverted' if parity else 'not inverted'}")
            continue
        failed += 1
        first = wrong[0] + length
        print(f"FAIL {name}: {len(wrong)} of {len(got)} bits wrong, first after {first} cycles "
              f"(read {got[wrong[0]]}, expected {want[wrong[0]]}); map: {length} flops{latch}; "
              f"seen: {diagnose(seen, streams, cycles)}")
    print(f"{CHAINS - failed} of {CHAINS} chains shift through")
    return 1 if failed else 0


def mask(arguments):
    """The scan_out bits that the map makes chain ends, in hex, or 0 with no map."""
    try:
        chains = read_map(arguments.map)
    except ValueError:
        print("0")
        return 0
    print(f"{sum(1 << chain for chain in chains):012x}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("map")
    step.add_argument("netlist")
    step.add_argument("out")
    step.set_defaults(run=prepare)
    step = steps.add_parser("judge")
    step.add_argument("out")
    step.add_argument("observed")
    step.set_defaults(run=judge)
    step = steps.add_parser("mask")
    step.add_argument("map")
    step.set_defaults(run=mask)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
