import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--stuck", required=True,
                    help="nets of pins without an access point in earlier attempts, one a line; a stop adds one")
arguments = parser.parse_args()

# cells that run 24's sign-off found short, with the master that each takes
# four leaf clock gates of the scheduler drive registers up to 85 um apart, and their pins saw 69 to 105 ps of
# clock slew at TT (limit 60); an SLVT ICGx5 gave 48 ps on the extracted routes
# the far-sink buffer of output_side/read_bank put that port register 50.5 ps after the mean clock arrival at
# SS (limit 45.5); an SLVT BUFx6f is 13 ps faster there
CHANGES = {
    "front/scheduler/_09680_": ("ICGx2_ASAP7_75t_L", "ICGx5_ASAP7_75t_SL"),
    "front/scheduler/_09680__leaf_1": ("ICGx2_ASAP7_75t_L", "ICGx5_ASAP7_75t_SL"),
    "front/scheduler/_09679__leaf_2": ("ICGx2_ASAP7_75t_L", "ICGx5_ASAP7_75t_SL"),
    "front/scheduler/_09681__leaf_1": ("ICGx2_ASAP7_75t_L", "ICGx5_ASAP7_75t_SL"),
    "clkbuf_far_9": ("BUFx12_ASAP7_75t_L", "BUFx6f_ASAP7_75t_SL"),
}

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
database = block.getDataBase()


def say(text):
    print("clock_fix: " + text)


def fail(text):
    say(text)
    sys.exit(1)


def tcl(command):
    say(command)
    result = design.evalTclString("if {[catch {%s} message]} {set message \"error: $message\"} else {set message ok}"
                                  % command)
    if result != "ok":
        fail("%s failed, %s" % (command.split()[0], result))


def is_filler(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


# the SLVT and RVT cells, which the base variant's database does not hold
for vt in ("SL", "R"):
    tcl("read_lef %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % (arguments.platform, vt))
tcl("set_thread_count %d" % arguments.threads)
tcl("set_global_routing_layer_adjustment M2-M7 0.25")
tcl("set_routing_layers -clock M4-M7")
tcl("set_routing_layers -signal M2-M7")
tcl("global_route -start_incremental")

# the fill comes off for the edit and the route
filled = []
for inst in list(block.getInsts()):
    if is_filler(inst):
        filled.append(inst.getName())
        odb.dbInst_destroy(inst)
say("%d filler and decap cells taken off" % len(filled))

# the edit: each cell takes its new master where it stands, and only the changed cells may move to legalise
changed = []
touched = set()
for name, (old, new) in sorted(CHANGES.items()):
    inst = block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail("no instance " + name)
    if inst.getMaster().getName() != old:
        fail("%s is %s, not %s" % (name, inst.getMaster().getName(), old))
    master = database.findMaster(new)
    if master is None:
        fail("no master " + new)
    if not inst.swapMaster(master):
        fail("%s does not take %s" % (name, new))
    changed.append(inst)
    for terminal in inst.getITerms():
        if terminal.getNet() is not None and terminal.getNet().getName() not in ("VDD", "VSS"):
            touched.add(terminal.getNet().getName())
    say("%s: %s to %s" % (name, old, new))

kept = []
for inst in block.getInsts():
    if inst not in changed and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        kept.append(inst)
tcl("detailed_placement")
for inst in kept:
    inst.setPlacementStatus("PLACED")
for inst in changed:
    say("%s at %s" % (inst.getName(), inst.getLocation()))

# routing of every net on a changed cell
for name in sorted(touched):
    found = block.findNet(name)
    if found.getWire() is not None:
        odb.dbWire_destroy(found.getWire())
say("%d nets to route" % len(touched))
# the router can stop on a pin without an access point on a net that was not touched (DRT-1231); that net's
# wires come off too, in a new process, as release 1.3's ECO does
# the list is kept while the stage's input stays the same, and a listed net that this database lacks is skipped
stuck_nets = open(arguments.stuck).read().split() if os.path.exists(arguments.stuck) else []
for name in stuck_nets:
    found = block.findNet(name)
    if found is None or found.getWire() is None:
        say("no wire on %s, listed by an earlier attempt" % name)
        continue
    odb.dbWire_destroy(found.getWire())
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
    inst = block.findInst(instance_name)
    terminal = inst.findITerm(pin) if inst is not None else None
    if terminal is None or terminal.getNet() is None:
        fail("no net at " + stuck.group(1))
    with open(arguments.stuck, "a") as listing:
        listing.write(terminal.getNet().getName() + "\n")
    say("%s listed for the next attempt" % terminal.getNet().getName())
    sys.exit(3)
violations = open(arguments.drc).read().count("violation type")
say("router violations: %d" % violations)
if violations:
    fail("%d routing violations, in %s" % (violations, arguments.drc))

# fill: the flow's filler placement fills every gap again, since the placer's grid still holds the rows as
# the legalisation left them, without the fill that was taken off
fillers = " ".join(name + "_ASAP7_75t_" + vt for vt in ("L", "R", "SL") for name in
                   ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"))
tcl("filler_placement {%s}" % fillers)
added = sum(1 for inst in block.getInsts() if is_filler(inst))
tcl("global_connect")
tcl("check_placement")
say("fill: %d cells, %d before the edit" % (added, len(filled)))
design.writeDb(arguments.output)
