#!/usr/bin/env python3
"""Scan chains of a stitched database against the scan rules and the hand-off files, run as openroad -python."""
import argparse
import itertools
import os
import re
import sys

from openroad import Design, Tech

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_[12]$")
LOCKUP = "sg13g2_dllrq_1"
# Cells that repair and hold fixing put on a net without changing its value
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
FIRST_STAGE_NAME = re.compile(r"(^|\.)(meta|release_stage\[0\]|sync_stage\[0\])(\[\d+\])?\$")
UNCLOCKED_PORTS = {"core_rst_n", "axi_rst_n", "jtag_trst_n"}
GATES = {
    "sg13g2_and2": lambda a, b: a & b,
    "sg13g2_or2": lambda a, b: a | b,
    "sg13g2_xor2": lambda a, b: a ^ b,
    "sg13g2_xnor2": lambda a, b: 1 ^ a ^ b,
    "sg13g2_nand2": lambda a, b: 1 ^ (a & b),
    "sg13g2_nor2": lambda a, b: 1 ^ (a | b),
    "sg13g2_buf": lambda a: a,
    "sg13g2_dlygate4sd1": lambda a: a,
    "sg13g2_dlygate4sd2": lambda a: a,
    "sg13g2_dlygate4sd3": lambda a: a,
    "sg13g2_inv": lambda a: 1 ^ a,
}



def port(block, bus, bit):
    """A bus port bit, whether synthesis kept the bus or split it into escaped names."""
    found = block.findBTerm(f"{bus}[{bit}]") or block.findBTerm(f"{bus}\\[{bit}\\]")
    if found is None:
        raise SystemExit(f"check_scan: no port {bus}[{bit}]")
    return found

def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def through_buffers(net):
    """The net that drives this one through buffers and delay cells only."""
    while net is not None and not list(net.getBTerms()):
        source = driver_of(net)
        if source is None or not BUFFER.match(source.getInst().getMaster().getName()):
            break
        net = source.getInst().findITerm("A").getNet()
    return net


def buffered_loads(net):
    """Input pins that a net reaches directly or through buffers and delay cells."""
    found, pending = [], [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            if BUFFER.match(iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(iterm)
    return found


def bypassed_in_test_mode(inst, control_pin):
    """A clock inverter whose control input is test_mode passes the clock unchanged in shift: the
    release's XNOR (control B) and ECO 1's mux (select S, TCK itself on A1)."""
    control = through_buffers(inst.findITerm(control_pin).getNet())
    return control is not None and any(plain(bterm.getName()) == "test_mode" for bterm in control.getBTerms())


def clock_of(iterm):
    """Root port and edge of a clock pin, through buffers, inverters and clock gates."""
    net, inverted = iterm.getNet(), False
    while net is not None:
        if list(net.getBTerms()):
            return plain(net.getBTerms()[0].getName()), "fall" if inverted else "rise"
        source = driver_of(net)
        if source is None:
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif BUFFER.match(master):
            net = inst.findITerm("A").getNet()
        elif master == "sg13g2_slgcp_1":
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_xnor2_") and bypassed_in_test_mode(inst, "B"):
            net = inst.findITerm("A").getNet()
        elif master.startswith("sg13g2_mux2_") and bypassed_in_test_mode(inst, "S"):
            net = inst.findITerm("A1").getNet()
        else:
            break
    return None, None


def evaluate(net, values, memo):
    """Value of a net from leaf values, through the simple gates of the codec."""
    name = net.getName()
    if name in values:
        return values[name]
    if name in memo:
        return memo[name]
    source = driver_of(net)
    if source is None:
        raise ValueError(f"net {plain(name)} reaches no known input")
    inst = source.getInst()
    kind = inst.getMaster().getName().rsplit("_", 1)[0]
    if kind not in GATES:
        raise ValueError(f"{plain(inst.getName())} ({inst.getMaster().getName()}) is not a codec gate")
    pins = ["A"] if kind in ("sg13g2_buf", "sg13g2_inv") or kind.startswith("sg13g2_dlygate") else ["A", "B"]
    memo[name] = GATES[kind](*(evaluate(inst.findITerm(pin).getNet(), values, memo) for pin in pins))
    return memo[name]


def read_handoff(chains_path, codec_path):
    chains, lockups = {}, {}
    for line in open(chains_path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "flop":
            chains.setdefault(int(fields[1]), []).append(fields[3])
        elif fields[0] == "lockup":
            lockups[(int(fields[1]), int(fields[2]))] = fields[3]
    heads, compactor = {}, {}
    for line in open(codec_path):
        if line.startswith("head["):
            number = int(line[5:line.index("]")])
            heads[number] = sorted(int(bit) for bit in re.findall(r"g\[(\d+)\]", line))
        elif line.startswith("scan_out["):
            bit = int(line[9:line.index("]")])
            compactor[bit] = [int(number) for number in re.findall(r"tail\[(\d+)\]", line)]
    return chains, lockups, heads, compactor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--chains", default="handoff/scan_chains.txt")
    parser.add_argument("--codec", default="handoff/scan_codec.txt")
    parser.add_argument("--max-shift", type=int, default=256)
    parser.add_argument("--max-spread", type=int, default=2)
    parser.add_argument("--drop-lockup", action="store_true", help="bypass the first lockup latch before checking")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    errors = []

    # Demonstration of a bad input: shift around the first lockup latch
    if args.drop_lockup:
        latches = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == LOCKUP), key=lambda inst: inst.getName())
        if not latches:
            print("check_scan: FAIL no lockup latch to drop")
            sys.stdout.flush()
            os._exit(1)
        source = latches[0].findITerm("D").getNet()
        for iterm in list(latches[0].findITerm("Q").getNet().getITerms()):
            if iterm.getIoType() == "INPUT":
                iterm.connect(source)
        latches[0].findITerm("D").disconnect()
        print(f"check_scan: {plain(latches[0].getName())} bypassed")

    flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    scan_en = block.findBTerm("scan_en").getNet()
    for name, inst in sorted(flops.items()):
        enable = through_buffers(inst.findITerm("SCE").getNet())
        if enable is None or enable.getName() != scan_en.getName():
            errors.append(f"{plain(name)} has its scan enable off scan_en")

    def scan_loads(inst):
        net = inst.findITerm("Q").getNet()
        if net is None:
            return []
        return [iterm for iterm in buffered_loads(net)
                if (iterm.getMTerm().getName() == "SCD" and iterm.getInst().getName() in flops)
                or (iterm.getMTerm().getName() == "D" and iterm.getInst().getMaster().getName() == LOCKUP)]

    # Trace every chain from its head, the flop whose SCD comes from neither a flop nor a latch
    heads = []
    for name, inst in sorted(flops.items()):
        net = inst.findITerm("SCD").getNet()
        net = through_buffers(net)
        source = driver_of(net) if net is not None else None
        if source is None:
            errors.append(f"{plain(name)} has no shift input")
        elif source.getInst().getName() not in flops and source.getInst().getMaster().getName() != LOCKUP:
            heads.append(inst)
    traced = []
    visited = set()
    for head in heads:
        chain, inst = [], head
        while inst is not None:
            if inst.getName() in visited:
                errors.append(f"{plain(inst.getName())} is on two chains or a loop")
                break
            visited.add(inst.getName())
            chain.append(inst)
            loads = scan_loads(inst)
            if len(loads) > 1:
                errors.append(f"{plain(inst.getName())} drives {len(loads)} shift inputs")
            inst = loads[0].getInst() if loads else None
        traced.append(chain)
    missing = sorted(plain(name) for name in flops if name not in visited)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")

    # Count, length and balance
    lengths = [sum(1 for inst in chain if inst.getName() in flops) for chain in traced]
    if len(traced) % 8:
        errors.append(f"{len(traced)} chains, not a multiple of 8")
    if lengths and max(lengths) > args.max_shift:
        errors.append(f"longest chain takes {max(lengths)} shift cycles, above {args.max_shift}")
    if lengths and max(lengths) - min(lengths) > args.max_spread:
        errors.append(f"chains from {min(lengths)} to {max(lengths)} flops, more than {args.max_spread} apart")

    # Clock order, lockups and tails along every chain
    domain_of = {}
    for name, inst in flops.items():
        domain_of[name] = clock_of(inst.findITerm("CLK"))
        if domain_of[name][0] is None:
            errors.append(f"{plain(name)} has a clock that cannot be traced to a port")
    def first_stage(inst):
        """A synchronizer's first stage, by name or by a D input from another clock or an asynchronous port."""
        data = through_buffers(inst.findITerm("D").getNet())
        source = driver_of(data) if data is not None else None
        foreign = data is not None and any(plain(bterm.getName()) in UNCLOCKED_PORTS for bterm in data.getBTerms())
        if source is not None and source.getInst().getName() in flops:
            foreign = domain_of[source.getInst().getName()] != domain_of[inst.getName()]
        return bool(FIRST_STAGE_NAME.search(plain(inst.getName()))) or foreign

    lockup_count = 0
    for chain in traced:
        label = plain(chain[0].getName())
        previous, latch, rising = None, None, False
        for inst in chain:
            if inst.getMaster().getName() == LOCKUP:
                latch = inst
                lockup_count += 1
                if previous is not None and first_stage(previous):
                    errors.append(f"chain headed by {label}: synchronizer first stage {plain(previous.getName())} ahead of lockup {plain(inst.getName())}")
                continue
            domain = domain_of[inst.getName()]
            if domain[1] == "rise":
                rising = True
            elif rising:
                errors.append(f"chain headed by {label}: falling-edge {plain(inst.getName())} after a rising-edge flop")
            if previous is not None:
                before = domain_of[previous.getName()]
                needed = before != domain and not (before[1] == "fall" and domain[1] == "rise")
                if needed and latch is None:
                    errors.append(f"chain headed by {label}: {before[0]} {before[1]} to {domain[0]} {domain[1]} at {plain(inst.getName())} without a lockup latch")
                if latch is not None:
                    if not needed:
                        errors.append(f"chain headed by {label}: lockup {plain(latch.getName())} where the domain does not change")
                    if clock_of(latch.findITerm("GATE_N")) != before:
                        errors.append(f"lockup {plain(latch.getName())} is not clocked by the {before[0]} {before[1]} segment before it")
                    reset = driver_of(latch.findITerm("RESET_B").getNet())
                    if reset is None or reset.getInst().getMaster().getName() != "sg13g2_tiehi":
                        errors.append(f"lockup {plain(latch.getName())} has RESET_B not tied high")
            previous, latch = inst, None
        tail = chain[-1]
        if first_stage(tail):
            errors.append(f"chain headed by {label} ends on synchronizer first stage {plain(tail.getName())}")

    # Hand-off files: same chains in the same order, spreader and compactor as written
    listed, listed_lockups, spreader, compactor = read_handoff(args.chains, args.codec)
    by_head = {plain(chain[0].getName()): chain for chain in traced}
    for number, names in sorted(listed.items()):
        chain = by_head.get(names[0])
        if chain is None:
            errors.append(f"chain {number} of the chain file has head {names[0]}, which heads no chain")
            continue
        actual = [plain(inst.getName()) for inst in chain if inst.getName() in flops]
        if actual != names:
            position = next((index for index, pair in enumerate(zip(actual, names)) if pair[0] != pair[1]), min(len(actual), len(names)))
            errors.append(f"chain {number} differs from the chain file at position {position}")
        values = {port(block, "scan_in", bit).getNet().getName(): 0 for bit in range(8)}
        values[scan_en.getName()] = 0
        head_net = chain[0].findITerm("SCD").getNet()
        try:
            for bits in itertools.product((0, 1), repeat=9):
                for bit in range(8):
                    values[port(block, "scan_in", bit).getNet().getName()] = bits[bit]
                values[scan_en.getName()] = bits[8]
                expected = bits[8] & (sum(bits[bit] for bit in spreader.get(number, [])) & 1)
                if evaluate(head_net, values, {}) != expected:
                    errors.append(f"chain {number}: head input is not scan_en & XOR of scan_in {spreader.get(number)}")
                    break
        except ValueError as problem:
            errors.append(f"chain {number}: {problem}")
    if len(listed) != len(traced):
        errors.append(f"chain file lists {len(listed)} chains, the database has {len(traced)}")
    sets = [tuple(bits) for bits in spreader.values()]
    if len(set(sets)) != len(sets) or any(len(bits) % 2 == 0 or len(bits) < 3 for bits in sets):
        errors.append("spreader sets are not distinct odd-weight sets of three or more inputs")
    for bit, members in sorted(compactor.items()):
        if sorted(members) != list(range(bit, len(listed), 8)):
            errors.append(f"scan_out[{bit}] does not take chains {bit}, {bit + 8}, ...")
            continue
        tails = [by_head[listed[number][0]][-1].findITerm("Q").getNet() for number in members if listed[number][0] in by_head]
        out = port(block, "scan_out", bit).getNet()
        try:
            for bits in itertools.product((0, 1), repeat=len(tails) + 1):
                values = {net.getName(): value for net, value in zip(tails, bits)}
                values[scan_en.getName()] = bits[-1]
                if evaluate(out, values, {}) != bits[-1] & (sum(bits[:-1]) & 1):
                    errors.append(f"scan_out[{bit}] is not scan_en & XOR of the tails of chains {members}")
                    break
        except ValueError as problem:
            errors.append(f"scan_out[{bit}]: {problem}")

    print(f"check_scan: {len(traced)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(visited) - lockup_count} flops, {lockup_count} lockup latches")
    for error in errors[:50]:
        print(f"check_scan: FAIL {error}")
    if errors:
        print(f"check_scan: FAIL ({len(errors)} problems)")
        sys.stdout.flush()
        os._exit(1)
    print("check_scan: PASS")


if __name__ == "__main__":
    main()
