#!/usr/bin/env python3
"""Scan chains in placement order with the XOR spreader and compactor, run as openroad -python on the globally placed database."""
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

import numpy
import odb
from openroad import Design, Tech

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_[12]$")
LOCKUP, TIE_HIGH, AND2, XOR2 = "sg13g2_dllrq_1", "sg13g2_tiehi", "sg13g2_and2_1", "sg13g2_xor2_1"
SCAN_INPUTS = 8
COMMAND = "make stitch"

# First stages of bcfe_sync2 (meta) and bcfe_reset_sync (stage 0 of either shift register)
FIRST_STAGE_NAME = re.compile(r"(^|\.)(meta|release_stage\\?\[0\\?\]|sync_stage\\?\[0\\?\])(\\?\[\d+\\?\])?\$")
UNCLOCKED_PORTS = {"core_rst_n", "axi_rst_n", "jtag_trst_n"}


def fail(message):
    # The embedded interpreter prints a traceback for SystemExit, so leave directly
    print(f"scan_stitch: {message}", file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def clock_of(iterm, cache):
    """Root port and edge of a clock pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    seen, inverted = [], False
    while True:
        if net is None:
            fail(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no clock")
        if net.getName() in cache:
            root, edge = cache[net.getName()]
            if inverted:
                edge = "rise" if edge == "fall" else "fall"
            break
        seen.append((net.getName(), inverted))
        bterms = list(net.getBTerms())
        if bterms:
            root, edge = bterms[0].getName(), "fall" if inverted else "rise"
            break
        source = driver_of(net)
        if source is None:
            fail(f"clock net {net.getName()} has no driver")
        master = source.getInst().getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = source.getInst().findITerm("A").getNet()
        elif master.startswith("sg13g2_buf_"):
            net = source.getInst().findITerm("A").getNet()
        elif master == "sg13g2_slgcp_1":
            net = source.getInst().findITerm("CLK").getNet()
        elif master.startswith("sg13g2_xnor2_") and source_through_buffers(source.getInst().findITerm("B").getNet())[0] == "test_mode":
            # The TAP's clock inverter passes the clock unchanged in test mode, where the chains shift
            net = source.getInst().findITerm("A").getNet()
        else:
            fail(f"clock net {net.getName()} is driven by {master}, which the stitcher cannot trace")
    for name, flipped in seen:
        cache[name] = (root, ("rise" if edge == "fall" else "fall") if flipped else edge)
    return root, edge


def source_through_buffers(net):
    while net is not None:
        if list(net.getBTerms()):
            return net.getBTerms()[0].getName(), None
        source = driver_of(net)
        if source is None:
            return None, None
        if source.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            net = source.getInst().findITerm("A").getNet()
            continue
        return None, source.getInst()
    return None, None


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def bisect(flops, sizes):
    """Split flops into compact groups of the given sizes by recursive bisection of their bounding box."""
    if len(sizes) == 1:
        return [flops]
    half = len(sizes) // 2
    count = sum(sizes[:half])
    xs = [flop["x"] for flop in flops]
    ys = [flop["y"] for flop in flops]
    if max(xs) - min(xs) >= max(ys) - min(ys):
        key = lambda flop: (flop["x"], flop["y"], flop["name"])
    else:
        key = lambda flop: (flop["y"], flop["x"], flop["name"])
    ordered = sorted(flops, key=key)
    return bisect(ordered[:count], sizes[:half]) + bisect(ordered[count:], sizes[half:])


def nearest(flops, point, count):
    ranked = sorted(flops, key=lambda flop: (abs(flop["x"] - point[0]) + abs(flop["y"] - point[1]), flop["name"]))
    return ranked[:count], ranked[count:]


def short_path(flops, start):
    """Nearest-neighbour path from the flop closest to start, improved by 2-opt with the first flop fixed."""
    flops = sorted(flops, key=lambda flop: flop["name"])
    points = numpy.array([(flop["x"], flop["y"]) for flop in flops], dtype=numpy.int64)
    count = len(flops)
    left = numpy.ones(count, dtype=bool)
    here = numpy.array(start, dtype=numpy.int64)
    path = []
    for _ in range(count):
        distance = numpy.abs(points - here).sum(axis=1)
        distance[~left] = numpy.iinfo(numpy.int64).max
        chosen = int(numpy.argmin(distance))
        path.append(chosen)
        left[chosen] = False
        here = points[chosen]

    # 2-opt: reverse order[i..j] whenever that shortens the path
    order = numpy.array(path)
    for _ in range(50):
        improved = False
        for i in range(1, count - 1):
            walk = points[order]
            following = numpy.vstack([walk[1:], walk[-1:]])
            link = numpy.abs(walk - following).sum(axis=1)
            link[-1] = 0
            ends = numpy.arange(i + 1, count)
            removed = numpy.abs(walk[i] - walk[i - 1]).sum() + link[ends]
            added = numpy.abs(walk[ends] - walk[i - 1]).sum(axis=1) + numpy.where(ends < count - 1, numpy.abs(following[ends] - walk[i]).sum(axis=1), 0)
            delta = added - removed
            best = int(numpy.argmin(delta))
            if delta[best] < 0:
                j = ends[best]
                order[i:j + 1] = order[i:j + 1][::-1].copy()
                improved = True
        if not improved:
            break
    return [flops[index] for index in order]


def spreader_sets(chains):
    """Distinct odd-weight sets of scan inputs, lightest first, each chosen to even out the inputs' fanout."""
    candidates = [set(combo) for weight in (3, 5, 7) for combo in itertools.combinations(range(SCAN_INPUTS), weight)]
    if chains > len(candidates):
        fail(f"{chains} chains need more odd-weight spreader sets than {SCAN_INPUTS} inputs give")
    usage = [0] * SCAN_INPUTS
    chosen = []
    for _ in range(chains):
        best = min(candidates, key=lambda bits: (len(bits), sum(usage[bit] for bit in bits), max(usage[bit] for bit in bits), sorted(bits)))
        candidates.remove(best)
        chosen.append(sorted(best))
        for bit in best:
            usage[bit] += 1
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains", default="handoff/scan_chains.txt")
    parser.add_argument("--codec", default="handoff/scan_codec.txt")
    parser.add_argument("--max-length", type=int, default=250)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.input)
    db = design.getDb()
    block = design.getBlock()
    masters = {name: db.findMaster(name) for name in (LOCKUP, TIE_HIGH, AND2, XOR2)}
    core = block.getCoreArea()

    def port_net(name):
        bterm = block.findBTerm(name.replace("[", "\\[").replace("]", "\\]")) or block.findBTerm(name)
        if bterm is None:
            fail(f"no port {name}")
        return bterm

    scan_en = port_net("scan_en").getNet()
    if scan_en is None:
        scan_en = odb.dbNet_create(block, "scan_en")
        port_net("scan_en").connect(scan_en)

    # Scan flops and their clock domains
    cache = {}
    flops = []
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not SCAN_FLOP.match(inst.getMaster().getName()):
            continue
        if inst.findITerm("SCD").getNet() is not None:
            fail(f"{inst.getName()} already has SCD connected: the database is stitched")
        root, edge = clock_of(inst.findITerm("CLK"), cache)
        x, y = center(inst)
        flops.append({"inst": inst, "name": inst.getName(), "x": x, "y": y, "domain": (root, edge)})
    if not flops:
        fail("no scan flops: run scan_replace first")
    by_inst = {flop["name"]: flop for flop in flops}

    # Synchronizer first stages, by name and by a D input from another domain or an unclocked port
    for flop in flops:
        port, source = source_through_buffers(flop["inst"].findITerm("D").getNet())
        foreign = port in UNCLOCKED_PORTS
        if source is not None and source.getName() in by_inst:
            foreign = by_inst[source.getName()]["domain"] != flop["domain"]
        flop["first_stage"] = bool(FIRST_STAGE_NAME.search(flop["name"])) or foreign

    # Enable on every scan flop
    for flop in flops:
        enable = flop["inst"].findITerm("SCE")
        if enable.getNet() is None:
            enable.connect(scan_en)
        elif source_through_buffers(enable.getNet())[0] != "scan_en":
            fail(f"{flop['name']} has SCE on {enable.getNet().getName()}, which scan_en does not drive")
    # Timing-driven placement may already have buffered scan_en
    for inst in block.getInsts():
        if inst.getMaster().getName() == "sg13g2_slgcp_1":
            net = inst.findITerm("SCE").getNet()
            if net is None or source_through_buffers(net)[0] != "scan_en":
                fail(f"clock gate {inst.getName()} has its test enable off scan_en")

    # Chain count and balanced lengths
    total = len(flops)
    chain_count = 8
    while -(-total // chain_count) > args.max_length:
        chain_count += 8
    base, extra = divmod(total, chain_count)
    capacity = [base + 1 if chain < extra else base for chain in range(chain_count)]

    # Domains in chain order: falling edges first so that they head a chain, then the smallest
    domains = {}
    for flop in flops:
        domains.setdefault(flop["domain"], []).append(flop)
    order = sorted(domains, key=lambda domain: (domain[1] == "rise", len(domains[domain]), domain))

    scan_pins = [port_net(f"scan_in[{bit}]") for bit in range(SCAN_INPUTS)]
    pin_boxes = [bterm.getBPins()[0].getBBox() for bterm in scan_pins if bterm.getBPins()]
    if pin_boxes:
        codec_point = (sum(box.xCenter() for box in pin_boxes) // len(pin_boxes), sum(box.yCenter() for box in pin_boxes) // len(pin_boxes))
    else:
        codec_point = (core.xMax(), core.yMax())
    codec_point = (min(max(codec_point[0], core.xMin()), core.xMax() - 5000), min(max(codec_point[1], core.yMin()), core.yMax() - 5000))

    # Fill the chains domain by domain, splitting each domain by location
    chains = [[] for _ in range(chain_count)]
    room = list(capacity)
    cursor = 0
    for domain in order:
        members = domains[domain]
        sizes, targets = [], []
        remaining = len(members)
        while remaining:
            take = min(room[cursor], remaining)
            sizes.append(take)
            targets.append(cursor)
            room[cursor] -= take
            remaining -= take
            if room[cursor] == 0:
                cursor += 1
        pieces = []
        if chains[targets[0]]:
            last = chains[targets[0]][-1]
            first, members = nearest(members, (last["x"], last["y"]), sizes[0])
            pieces.append(first)
            sizes = sizes[1:]
        if sizes:
            pieces += bisect(members, sizes)
        for target, piece in zip(targets, pieces):
            start = chains[target][-1] if chains[target] else {"x": codec_point[0], "y": codec_point[1]}
            chains[target] += short_path(piece, (start["x"], start["y"]))

    # Neither a chain nor a segment of one clock may end on a synchronizer's first stage: at a chain's
    # end it would feed the compactor, and before a change of clock the lockup latch. Either way the
    # first stage would feed more than the next stage (the crossings check found one ahead of a lockup).
    # Swap in the nearest earlier flop of the same segment.
    for number, chain in enumerate(chains):
        for end in range(len(chain)):
            if end + 1 < len(chain) and chain[end + 1]["domain"] == chain[end]["domain"]:
                continue
            if not chain[end]["first_stage"]:
                continue
            for position in range(end - 1, -1, -1):
                candidate = chain[position]
                if candidate["domain"] != chain[end]["domain"]:
                    break
                if not candidate["first_stage"]:
                    chain[position], chain[end] = chain[end], chain[position]
                    break
            else:
                fail(f"chain {number} has a segment that can only end on a synchronizer's first stage")
            if chain[end]["first_stage"]:
                fail(f"chain {number} has a segment that can only end on a synchronizer's first stage")

    # Edge order along every chain
    for number, chain in enumerate(chains):
        rising = False
        for flop in chain:
            if flop["domain"][1] == "rise":
                rising = True
            elif rising:
                fail(f"chain {number}: falling-edge flop {flop['name']} follows a rising-edge flop")

    def place(inst, point):
        x = min(max(point[0], core.xMin()), core.xMax() - inst.getMaster().getWidth())
        y = min(max(point[1], core.yMin()), core.yMax() - inst.getMaster().getHeight())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    def new_cell(master, name, point):
        if block.findInst(name) is not None:
            fail(f"instance {name} exists already")
        inst = odb.dbInst_create(block, masters[master], name)
        place(inst, point)
        return inst

    def new_net(name):
        if block.findNet(name) is not None:
            fail(f"net {name} exists already")
        return odb.dbNet_create(block, name)

    def output_net(flop, name):
        pin = flop["inst"].findITerm("Q")
        if pin.getNet() is None:
            pin.connect(new_net(name))
        return pin.getNet()

    # Spreader: every scan input gated by scan_en, then one XOR tree a chain head
    gated = []
    for bit, bterm in enumerate(scan_pins):
        net_in = bterm.getNet()
        if net_in is None:
            net_in = new_net(f"scan_in_{bit}")
            bterm.connect(net_in)
        gate = new_cell(AND2, f"scan_spread_gate_{bit}", codec_point)
        gate.findITerm("A").connect(net_in)
        gate.findITerm("B").connect(scan_en)
        gated.append(new_net(f"scan_in_gated_{bit}"))
        gate.findITerm("X").connect(gated[-1])

    def xor_tree(inputs, prefix, point):
        level = 0
        while len(inputs) > 1:
            paired = []
            for index in range(0, len(inputs) - 1, 2):
                cell = new_cell(XOR2, f"{prefix}_xor_{level}_{index // 2}", point)
                cell.findITerm("A").connect(inputs[index])
                cell.findITerm("B").connect(inputs[index + 1])
                paired.append(new_net(f"{prefix}_{level}_{index // 2}"))
                cell.findITerm("X").connect(paired[-1])
            if len(inputs) % 2:
                paired.append(inputs[-1])
            inputs = paired
            level += 1
        return inputs[0]

    sets = spreader_sets(chain_count)
    lockups = []
    for number, chain in enumerate(chains):
        head = chain[0]
        head_net = xor_tree([gated[bit] for bit in sets[number]], f"scan_spread_{number}", (head["x"], head["y"]))
        head["inst"].findITerm("SCD").connect(head_net)

        # Shift path, with a lockup latch at each change of domain
        for position in range(1, len(chain)):
            previous, flop = chain[position - 1], chain[position]
            data = output_net(previous, f"scan_q_{number}_{position - 1}")
            if previous["domain"] != flop["domain"] and not (previous["domain"][1] == "fall" and flop["domain"][1] == "rise"):
                name = f"scan_lockup_{number}_{position}"
                latch = new_cell(LOCKUP, name, (flop["x"], flop["y"]))
                tie = new_cell(TIE_HIGH, f"{name}_tie", (flop["x"], flop["y"]))
                tie_net = new_net(f"{name}_high")
                tie.findITerm("L_HI").connect(tie_net)
                latch.findITerm("RESET_B").connect(tie_net)
                latch.findITerm("D").connect(data)
                latch.findITerm("GATE_N").connect(previous["inst"].findITerm("CLK").getNet())
                data = new_net(f"{name}_q")
                latch.findITerm("Q").connect(data)
                lockups.append((number, position, name, previous["domain"]))
            flop["inst"].findITerm("SCD").connect(data)

    # Compactor: scan_out[i] is scan_en AND the XOR of the tails of chains i, i + 8, ...
    compactor = []
    for bit in range(SCAN_INPUTS):
        bterm = port_net(f"scan_out[{bit}]")
        members = list(range(bit, chain_count, SCAN_INPUTS))
        tails = [output_net(chains[number][-1], f"scan_q_{number}_{len(chains[number]) - 1}") for number in members]
        pin_box = bterm.getBPins()[0].getBBox() if bterm.getBPins() else None
        point = (pin_box.xCenter(), pin_box.yCenter()) if pin_box else codec_point
        folded = xor_tree(tails, f"scan_compact_{bit}", point)
        gate = new_cell(AND2, f"scan_compact_gate_{bit}", point)
        gate.findITerm("A").connect(folded)
        gate.findITerm("B").connect(scan_en)

        # The RTL ties the port low; move it to the compactor and drop the tie if nothing else uses it
        tied = bterm.getNet()
        if tied is not None:
            bterm.disconnect()
            users = [iterm for iterm in tied.getITerms() if iterm.getIoType() != "OUTPUT"]
            if not users and not list(tied.getBTerms()):
                source = driver_of(tied)
                if source is not None and source.getInst().getMaster().getName() == "sg13g2_tielo":
                    odb.dbInst_destroy(source.getInst())
                odb.dbNet_destroy(tied)
        out = new_net(bterm.getName() if block.findNet(bterm.getName()) is None else f"scan_out_{bit}")
        bterm.connect(out)
        gate.findITerm("X").connect(out)
        compactor.append(members)

    design.writeDb(args.output)

    # Hand-off files
    header = f"# Generated by flow/scan_stitch.py ({COMMAND}). Regenerate it with that command instead of editing it.\n"
    lengths = [len(chain) for chain in chains]
    lines = [header,
             f"# {chain_count} chains, {total} flops, {min(lengths)} to {max(lengths)} flops a chain, {len(lockups)} lockup latches\n",
             "# Shift order from scan input to scan output. Position 0 takes the spreader output.\n",
             "# flop CHAIN POSITION INSTANCE CLOCK EDGE, and lockup CHAIN POSITION INSTANCE CLOCK for a latch ahead of that position\n"]
    lockup_at = {(number, position): (name, domain) for number, position, name, domain in lockups}
    for number, chain in enumerate(chains):
        lines.append(f"chain {number} {len(chain)}\n")
        for position, flop in enumerate(chain):
            if (number, position) in lockup_at:
                name, domain = lockup_at[(number, position)]
                lines.append(f"lockup {number} {position} {name} {domain[0]}\n")
            lines.append(f"flop {number} {position} {plain(flop['name'])} {plain(flop['domain'][0])} {flop['domain'][1]}\n")
    Path(args.chains).parent.mkdir(parents=True, exist_ok=True)
    Path(args.chains).write_text("".join(lines))

    codec = [header,
             "# Spreader, with g[i] = scan_in[i] & scan_en. Every set has an odd weight, so any three chains are independent.\n"]
    for number in range(chain_count):
        codec.append(f"head[{number}] = " + " ^ ".join(f"g[{bit}]" for bit in sets[number]) + "\n")
    codec.append("# Compactor, with tail[c] the last flop of chain c\n")
    for bit, members in enumerate(compactor):
        codec.append(f"scan_out[{bit}] = scan_en & (" + " ^ ".join(f"tail[{number}]" for number in members) + ")\n")
    Path(args.codec).write_text("".join(codec))

    to_um = block.getDbUnitsPerMicron()
    hops = [sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(chain, chain[1:])) / to_um for chain in chains]
    print(f"scan_stitch: {chain_count} chains of {min(lengths)} to {max(lengths)} flops, {total} flops, {len(lockups)} lockup latches")
    print(f"scan_stitch: flop to flop {sum(hops):.0f} um in all, {max(hops):.0f} um on the longest chain")
    for number, position, name, domain in lockups:
        print(f"scan_stitch: {name} after {domain[0]} {domain[1]} in chain {number}")


if __name__ == "__main__":
    main()
