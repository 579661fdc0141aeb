import argparse
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--nets", required=True, help="list of the nets that the edit touched, for the hold step")
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--edit-only", action="store_true", help="write the edited database before routing")
parser.add_argument("--stuck", required=True,
                    help="nets of pins without an access point in earlier attempts, one a line; a stop adds one")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()


def tcl(command):
    print("eco_errors: " + command)
    result = design.evalTclString("if {[catch {%s} message]} {set message \"error: $message\"} else {set message ok}"
                                  % command)
    if result != "ok":
        print("eco_errors: %s failed, %s" % (command.split()[0], result))
        sys.exit(1)


# routing as the flow routed, with the router following the edits from here
tcl("set_thread_count %d" % arguments.threads)
tcl("set_global_routing_layer_adjustment M2-M7 0.25")
tcl("set_routing_layers -clock M4-M7")
tcl("set_routing_layers -signal M2-M7")
if not arguments.edit_only:
    tcl("global_route -start_incremental")
database = block.getDataBase()
patch = json.load(open(arguments.patch))
log = []


def say(text):
    print("eco_errors: " + text)
    log.append(text)


def fail(text):
    print("eco_errors: " + text)
    sys.exit(1)


def master(name):
    found = database.findMaster(name)
    if found is None:
        fail("no master " + name)
    return found


def escaped(name):
    # the database escapes the brackets of every name but a port's
    return name.replace("[", "\\[").replace("]", "\\]")


def net(name):
    found = block.findNet(name) or block.findNet(escaped(name))
    if found is None:
        if not name.startswith("eco_"):
            fail("no net " + name)
        found = odb.dbNet_create(block, name)
    return found


def instance(name):
    found = block.findInst(name) or block.findInst(escaped(name))
    if found is None:
        fail("no instance " + name)
    return found


touched = set()


def connect(inst, pin, target):
    terminal = inst.findITerm(pin)
    if terminal is None:
        fail("no pin %s/%s" % (inst.getName(), pin))
    if terminal.getNet() is not None:
        touched.add(terminal.getNet().getName())
        terminal.disconnect()
    terminal.connect(target)
    touched.add(target.getName())


# logic
created = []
for cell in patch["cells"]:
    inst = odb.dbInst_create(block, master(cell["master"]), cell["name"])
    for pin, name in cell["pins"].items():
        connect(inst, pin, net(name))
    created.append(inst)

registers = []
for register in patch["added_registers"]:
    # SDFHx2, as in the route of run 16; SDFHx1 has the same function
    inst = odb.dbInst_create(block, master("SDFHx2_ASAP7_75t_L"), register["name"])
    connect(inst, "D", net(register["D"]))
    connect(inst, "QN", net(register["QN"]))
    registers.append((inst, register))

for rewire in patch["rewires"]:
    inst = instance(rewire["instance"])
    terminal = inst.findITerm(rewire["pin"])
    if terminal.getNet() is None or terminal.getNet().getName() not in (rewire["from"], escaped(rewire["from"])):
        fail("%s/%s is not on %s" % (rewire["instance"], rewire["pin"], rewire["from"]))
    connect(inst, rewire["pin"], net(rewire["to"]))

emptied = set()
destroyed = 0
supplies = ("VDD", "VSS")
for name in patch["removed"]:
    inst = instance(name)
    for terminal in inst.getITerms():
        if terminal.getNet() is not None:
            if terminal.getNet().getName() not in supplies:
                emptied.add(terminal.getNet().getName())
            terminal.disconnect()
    odb.dbInst_destroy(inst)
for name in sorted(emptied):
    found = block.findNet(name)
    if found is not None and not found.getITerms() and not found.getBTerms():
        odb.dbNet_destroy(found)
        destroyed += 1
        say("net %s removed with its wires" % name)

# port buffer
# apb_pwdata[16] was unread, so the pin has no buffer; new loads go behind one as at every other input
port = block.findBTerm("apb_pwdata[16]")
port_net = port.getNet()
buffered = net("eco_apb_pwdata_16")
port_buffer = odb.dbInst_create(block, master("BUFx2_ASAP7_75t_L"), "eco_input_apb_pwdata_16")
for terminal in list(port_net.getITerms()):
    owner = terminal.getInst()
    pin = terminal.getMTerm().getName()
    terminal.disconnect()
    owner.findITerm(pin).connect(buffered)
touched.add(buffered.getName())
connect(port_buffer, "A", port_net)
connect(port_buffer, "Y", buffered)
created.append(port_buffer)
say("port buffer on apb_pwdata[16] for %d loads" % (len(buffered.getITerms()) - 1))


# placement
# the new cells go into filler beside the logic that they join; no other cell moves
def is_filler(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows[box.yMin()] = (row, box)
site = block.getRows()[0].getSite().getWidth()
occupants = {y: [] for y in rows}
for inst in block.getInsts():
    if inst.getPlacementStatus() in ("NONE", "UNPLACED") or inst in created:
        continue
    box = inst.getBBox()
    for y in range(box.yMin(), box.yMax(), rows[next(iter(rows))][1].dy()):
        if y in occupants:
            occupants[y].append((box.xMin(), box.xMax(), inst))
for y in occupants:
    occupants[y].sort(key=lambda entry: entry[0])


def spans(y):
    # runs of filler between real cells in one row
    result = []
    start = None
    end = None
    fillers = []
    for low, high, inst in occupants[y]:
        if is_filler(inst):
            if start is None or low != end:
                if start is not None:
                    result.append((start, end, fillers))
                start, fillers = low, []
            end = high
            fillers.append(inst)
        else:
            if start is not None:
                result.append((start, end, fillers))
            start = None
    if start is not None:
        result.append((start, end, fillers))
    return result


def anchor(inst):
    points = []
    for terminal in inst.getITerms():
        found = terminal.getNet()
        if found is None or found.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if found.getITermCount() > 24:
            continue
        for other in found.getITerms():
            owner = other.getInst()
            if owner.getName() == inst.getName() or owner.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            x, y = owner.getLocation()
            points.append((x, y))
        for pin in found.getBTerms():
            placed, x, y = pin.getFirstPinLocation()
            if placed:
                points.append((x, y))
    if not points:
        return None
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


row_height = block.getRows()[0].getSite().getHeight()
created_set = set()


def place(inst, target):
    width = inst.getMaster().getWidth()
    best = None
    x, y = target
    for row_y in sorted(rows, key=lambda value: abs(value - y))[:40]:
        if best is not None and abs(row_y - y) > best[0]:
            break
        for start, end, fillers in spans(row_y):
            # two sites of filler beside each new cell, and new cells kept apart, leave the router room for
            # the pins of the new cells and their neighbours; packed at one site, 84 violations stayed
            # around the new cells after 64 iterations of the router
            start += 2 * site
            end -= 2 * site
            if end - start < width:
                continue
            position = min(max(x, start), end - width)
            position = start + (position - start) // site * site
            cost = abs(position - x) + abs(row_y - y)
            for other_y in (row_y - 2 * row_height, row_y - row_height, row_y, row_y + row_height, row_y + 2 * row_height):
                for low, high, other in occupants.get(other_y, []):
                    if other in created_set and low < position + width + 1500 and high > position - 1500:
                        cost += 1500
            if best is None or cost < best[0]:
                best = (cost, row_y, position, fillers)
    if best is None:
        fail("no filler space near %s" % inst.getName())
    cost, row_y, position, fillers = best
    removed = []
    for filler in fillers:
        box = filler.getBBox()
        if box.xMax() > position and box.xMin() < position + width:
            removed.append(filler)
    for filler in removed:
        occupants[row_y] = [entry for entry in occupants[row_y] if entry[2] != filler]
        odb.dbInst_destroy(filler)
    row, box = rows[row_y]
    inst.setOrient(row.getOrient())
    inst.setLocation(position, row_y)
    inst.setPlacementStatus("PLACED")
    created_set.add(inst)
    occupants[row_y].append((position, position + width, inst))
    occupants[row_y].sort(key=lambda entry: entry[0])
    say("%s %s at %.3f %.3f, %.2f um from its anchor, %d fillers removed" % (
        inst.getName(), inst.getMaster().getName(), position / 1000, row_y / 1000, cost / 1000, len(removed)))
    return len(removed)


placed_port, pin_x, pin_y = port.getFirstPinLocation()
fillers_removed = place(port_buffer, (pin_x, pin_y))
pending = [inst for inst in created if inst != port_buffer] + [inst for inst, _ in registers]
for _ in range(3):
    left = []
    for inst in pending:
        target = anchor(inst)
        if target is None:
            left.append(inst)
            continue
        fillers_removed += place(inst, target)
    pending = left
if pending:
    fail("no anchor for " + " ".join(inst.getName() for inst in pending))


# clock and scan
# each new flip-flop takes the clock leaf and the scan enable of the nearest flip-flop of its domain whose
# clock is not gated, and follows it in its chain; two clk registers that follow neighbours of one chain
# leave the chains two apart (run 16), and joining the shortest chains far away made the route stop again
# on an access point and not converge (run 17)
def clock_root(terminal):
    found = terminal.getNet()
    gated = False
    for _ in range(32):
        if found is None:
            return None, gated
        if found.getBTerms():
            return found.getBTerms()[0].getName(), gated
        drivers = [other for other in found.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None, gated
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            gated = True
        found = driver.findITerm("A" if driver.findITerm("A") else "CLK").getNet()
    return None, gated


flops = []
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH") and inst not in [item for item, _ in registers]:
        root, gated = clock_root(inst.findITerm("CLK"))
        if not gated and root is not None:
            flops.append((inst, root))


def link_end(flop):
    # the scan input or scan-out port that the flip-flop's chain link reaches, through its buffers
    stack = [flop.findITerm("QN").getNet()]
    seen = set()
    while stack:
        current = stack.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for terminal in current.getITerms():
            owner = terminal.getInst()
            pin = terminal.getMTerm().getName()
            if pin == "SI" and owner.getMaster().getName().startswith("SDFH"):
                return terminal
            if terminal.isInputSignal() and owner.getMaster().getName().startswith(("HB", "BUF")) and \
                    owner.getName().startswith(("hold", "scan", "eco_scan")):
                stack.append(owner.findITerm("Y").getNet())
        for pin in current.getBTerms():
            if pin.getName().startswith("scan_out"):
                return pin
    return None


for inst, register in registers:
    x, y = inst.getLocation()
    domain = register["domain"]
    choices = sorted((abs(other.getLocation()[0] - x) + abs(other.getLocation()[1] - y), other.getName(), other)
                     for other, root in flops if root == domain)
    for distance, _, neighbour in choices:
        end = link_end(neighbour)
        if isinstance(end, odb.dbITerm):
            break
    else:
        fail("no chain neighbour for " + inst.getName())
    connect(inst, "CLK", neighbour.findITerm("CLK").getNet())
    connect(inst, "SE", neighbour.findITerm("SE").getNet())
    link = end.getNet()
    touched.add(link.getName())
    end.disconnect()
    end.connect(inst.findITerm("QN").getNet())
    successor = end.getInst().getName()
    connect(inst, "SI", link)
    say("%s clocked by %s, scan after %s and before %s (%.2f um)" % (
        inst.getName(), neighbour.findITerm("CLK").getNet().getName(), neighbour.getName(), successor,
        distance / 1000))


# chain balance
# both new clk registers join one chain, which then runs two registers longer than the shortest. Registers of
# the long chain move over, one chain at a time, into a link of the neighbouring chain that passes within a few
# microns of them. Only scan inputs are reconnected, so every link keeps its own hold buffers, and no cell moves.
def is_register(inst):
    return inst.getMaster().getName().startswith("SDFH")


def link_target(start):
    # the scan input or scan-out port that a net reaches, through buffers and inverters
    frontier = [start]
    seen = set()
    for _ in range(12):
        following = []
        for current in frontier:
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for terminal in current.getITerms():
                if terminal.getMTerm().getName() == "SI" and is_register(terminal.getInst()):
                    return terminal
            for pin in current.getBTerms():
                if pin.getName().startswith("scan_out"):
                    return pin
            for terminal in current.getITerms():
                owner = terminal.getInst()
                if terminal.isInputSignal() and owner.getMaster().getName().startswith(("HB", "BUF", "INV")):
                    following.append(owner.findITerm("Y").getNet())
        frontier = following
    return None


def walk_chains():
    chains = {}
    for port in block.getBTerms():
        if not port.getName().startswith("scan_in["):
            continue
        members = []
        end = link_target(port.getNet())
        while isinstance(end, odb.dbITerm) and len(members) < 5000:
            members.append(end.getInst())
            end = link_target(end.getInst().findITerm("QN").getNet())
        if not isinstance(end, odb.dbBTerm) or end.getName() != "scan_out" + port.getName()[7:]:
            fail("chain of %s does not end at its own scan output" % port.getName())
        chains[int(port.getName()[8:-1])] = members
    return chains


centres = {}


def centre(inst):
    name = inst.getName()
    if name not in centres:
        box = inst.getBBox()
        centres[name] = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return centres[name]


def span(first, second):
    (x1, y1), (x2, y2) = centre(first), centre(second)
    return abs(x1 - x2) + abs(y1 - y2)


chains = walk_chains()
clock_of = {number: ("apb_clk" if number == 0 else "clk") for number in chains}
say("chains after the joins: " + " ".join("%d:%d" % (number, len(chains[number])) for number in sorted(chains)))
BALANCE_REACH = 5000
leaves_of = {}


def leaf(inst):
    name = inst.getName()
    if name not in leaves_of:
        leaves_of[name] = inst.findITerm("CLK").getNet().getName()
    return leaves_of[name]


settled = {inst.getName() for inst, _ in registers}
moves = []


def best_move(source, target):
    # register of the source chain whose two neighbours join up, and the link of the target chain beside it
    grid = {}
    members = chains[target]
    for index in range(len(members) - 1):
        x, y = centre(members[index])
        grid.setdefault((x // BALANCE_REACH, y // BALANCE_REACH), []).append(index)
    best = None
    for index in range(1, len(chains[source]) - 1):
        before, moved, after = chains[source][index - 1:index + 2]
        if {before.getName(), moved.getName(), after.getName()} & settled:
            continue
        x, y = centre(moved)
        for cell in [(x // BALANCE_REACH + dx, y // BALANCE_REACH + dy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)]:
            for place_index in grid.get(cell, []):
                upstream, downstream = members[place_index], members[place_index + 1]
                if {upstream.getName(), downstream.getName()} & settled:
                    continue
                if span(upstream, moved) > BALANCE_REACH or span(moved, downstream) > BALANCE_REACH:
                    continue
                added = (span(before, after) + span(upstream, moved) + span(moved, downstream)
                         - span(before, moved) - span(moved, after) - span(upstream, downstream))
                # a register clocked from another leaf shifts hold on its new links
                leaves = {leaf(inst) for inst in (upstream, moved, downstream, before, after)}
                cost = added + 20000 * (len(leaves) - 1)
                if best is None or cost < best[0]:
                    best = (cost, index, place_index, added, len(leaves))
    return best


def move(source, target, found):
    cost, index, place_index, added, leaf_count = found
    before, moved, after = chains[source][index - 1:index + 2]
    upstream, downstream = chains[target][place_index], chains[target][place_index + 1]
    incoming = moved.findITerm("SI").getNet()
    outgoing = after.findITerm("SI").getNet()
    landing = downstream.findITerm("SI").getNet()
    connect(after, "SI", incoming)
    connect(moved, "SI", landing)
    connect(downstream, "SI", outgoing)
    chains[source].pop(index)
    chains[target].insert(place_index + 1, moved)
    settled.update(inst.getName() for inst in (before, moved, after, upstream, downstream))
    moves.append(moved.getName())
    say("scan: %s from chain %d (after %s) to chain %d between %s and %s, %.2f um of link added, %d clock leaves" % (
        moved.getName(), source, before.getName(), target, upstream.getName(), downstream.getName(), added / 1000,
        leaf_count))


for domain in sorted(set(clock_of.values())):
    numbers = [number for number in chains if clock_of[number] == domain]
    for _ in range(4 * len(numbers)):
        lengths = {number: len(chains[number]) for number in numbers}
        longest = max(numbers, key=lambda number: (lengths[number], -number))
        shortest = min(numbers, key=lambda number: (lengths[number], number))
        if lengths[longest] - lengths[shortest] <= 1:
            break
        # cheapest path of moves from the longest chain to the shortest, each move between two chains that meet
        options = {}
        for source in numbers:
            for target in numbers:
                if source != target:
                    found = best_move(source, target)
                    if found is not None:
                        options[(source, target)] = found
        cost = {longest: 0}
        previous = {}
        open_chains = set(numbers)
        while open_chains:
            current = min(open_chains, key=lambda number: cost.get(number, float("inf")))
            open_chains.discard(current)
            if current not in cost or current == shortest:
                break
            for (source, target), found in options.items():
                # a move can shorten the links, but every move counts, so that the path stays short
                step = max(found[0], 0) + 1000
                if source == current and cost[current] + step < cost.get(target, float("inf")):
                    cost[target] = cost[current] + step
                    previous[target] = source
        if shortest not in cost:
            fail("no chain of %s meets chain %d from chain %d" % (domain, shortest, longest))
        path = [shortest]
        while path[-1] != longest:
            path.append(previous[path[-1]])
        path.reverse()
        # the move into the shortest chain first, so that every chain on the way is at most one longer
        for source, target in reversed(list(zip(path, path[1:]))):
            found = best_move(source, target)
            if found is None:
                fail("chains %d and %d no longer meet" % (source, target))
            move(source, target, found)
say("chains after the balance: " + " ".join("%d:%d" % (number, len(chains[number])) for number in sorted(chains)))
lengths = [len(chains[number]) for number in chains if clock_of[number] == "clk"]
if max(lengths) - min(lengths) > 1:
    fail("clk chains still run from %d to %d registers" % (min(lengths), max(lengths)))

if arguments.edit_only:
    design.writeDb(arguments.output)
    sys.exit(0)

# routing of every net whose pins changed
rerouted = 0
for name in sorted(touched | emptied):
    found = block.findNet(name)
    if found is None:
        continue
    if found.getWire() is not None:
        odb.dbWire_destroy(found.getWire())
    rerouted += 1
say("%d nets to route" % rerouted)

# the flow routed before it filled, so the fill is taken off for the route and put back after it
filled = []
for inst in list(block.getInsts()):
    if is_filler(inst):
        filled.append((inst.getName(), inst.getMaster().getName(), inst.getLocation(), inst.getOrient(),
                       inst.getPlacementStatus()))
        odb.dbInst_destroy(inst)
say("%d filler and decap cells taken off for the route" % len(filled))
# the router can stop on a pin without an access point on a net that was not touched (DRT-1231). Its net's
# wires are taken off too, in a new process from the start: a second call of the router in the same process
# starts from a worse state and did not converge (runs 17 and 20)
stuck_nets = open(arguments.stuck).read().split() if os.path.exists(arguments.stuck) else []
for name in stuck_nets:
    found = block.findNet(name)
    if found is None or found.getWire() is None:
        fail("no wire to take off on " + name)
    odb.dbWire_destroy(found.getWire())
    rerouted += 1
    say("wires of %s taken off, as an earlier attempt stopped on it" % name)
tcl("global_route -end_incremental")

transcript = "%s.%d.log" % (arguments.drc, len(stuck_nets))
message = design.evalTclString(
    "if {[catch {tee -file %s {detailed_route -output_drc %s -droute_end_iter 64 -verbose 1}} message]} "
    "{set message} else {set message routed}" % (transcript, arguments.drc))
if message != "routed":
    say("detailed route stopped: %s" % message)
    stuck = re.search(r"Pin (\S+) does not have access point", open(transcript).read())
    if stuck is None:
        fail("detailed route failed")
    instance_name, pin = stuck.group(1).rsplit("/", 1)
    terminal = instance(instance_name).findITerm(pin)
    if terminal is None or terminal.getNet() is None:
        fail("no net at " + stuck.group(1))
    with open(arguments.stuck, "a") as listing:
        listing.write(terminal.getNet().getName() + "\n")
    say("%s listed for the next attempt" % terminal.getNet().getName())
    sys.exit(3)
# every violation stops the ECO, and those on the edit's own nets and cells are counted apart
ours = {name for name in touched | emptied if name not in ("VDD", "VSS")} | \
       {inst.getName() for inst in created} | {inst.getName() for inst, _ in registers}
violations = 0
foreign = 0
for record in open(arguments.drc).read().split("violation type")[1:]:
    sources = re.search(r"srcs:(.*)", record)
    names = {item.split(":", 1)[1] for item in (sources.group(1).split() if sources else [])}
    if names & ours:
        violations += 1
    else:
        foreign += 1
say("router violations: %d on the edit's nets and cells, %d elsewhere" % (violations, foreign))
if violations or foreign:
    fail("%d routing violations, in %s" % (violations + foreign, arguments.drc))

# fill back: the cells taken off return as they were, and the rest of the gaps beside the new cells are filled
# by the flow's filler placement, with the fillers of every threshold voltage, since release 1.2's ECO left
# SLVT and RVT cells whose implants the LVT fillers cannot abut (DPL-0050)
for name, master_name, (x, y), orient, status in filled:
    inst = odb.dbInst_create(block, master(master_name), name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
fillers = " ".join(name + "_ASAP7_75t_" + vt for vt in ("L", "R", "SL") for name in
                   ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"))
before = sum(1 for inst in block.getInsts() if is_filler(inst))
tcl("filler_placement {%s}" % fillers)
added_fill = sum(1 for inst in block.getInsts() if is_filler(inst)) - before
tcl("global_connect")
tcl("check_placement")
say("fill put back: %d cells as before the route, %d new in the gaps beside the new cells" % (len(filled), added_fill))

with open(arguments.nets, "w") as listing:
    for name in sorted(touched | emptied):
        if block.findNet(name) is not None and name not in supplies:
            listing.write(name + "\n")

figures = dict(patch["figures"])
figures["nets_routed"] = rerouted
figures["router_violations_elsewhere"] = foreign
figures["fill_added"] = added_fill
figures["cells_added"] = len(created) + len(registers)
figures["fillers_removed"] = fillers_removed
figures["scan_registers_moved"] = len(moves)
figures["nets_removed"] = destroyed
json.dump({"figures": figures, "log": log}, open(arguments.report, "w"), indent=1)
say(json.dumps(figures))
design.writeDb(arguments.output)
