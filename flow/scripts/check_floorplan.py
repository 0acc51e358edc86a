import fnmatch
import os
import re
import sys
import tomllib

import odb

import pin_layout

UTILIZATION_MAX_PCT = 60
ASPECT = 1.6
CHAINS = 16
STAGING_BANKS = 4
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def settings(path):
    # export NAME = value lines of the flow's configuration, with $(NAME) of earlier lines filled in
    found = {"PROJECT_DIR": os.path.dirname(os.path.dirname(os.path.abspath(path)))}
    for line in open(path):
        match = re.match(r"^(?:export\s+)?(\w+)\s*(\??)=\s*(.*)$", line.strip())
        if match and not (match.group(2) and match.group(1) in found):
            value = re.sub(r"\$\((\w+)\)", lambda ref: found.get(ref.group(1), ""), match.group(3))
            found[match.group(1)] = value.strip()
    return found


def load(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: {path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), path)
    return db.getChip().getBlock()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def master(inst):
    return inst.getMaster().getName()


# settings
if len(sys.argv) != 4:
    sys.exit("usage: check_floorplan.py CONFIG_MK FLOORPLAN_ODB PLACED_ODB")
config = settings(sys.argv[1])
limits = tomllib.load(open(os.path.join(config["PROJECT_DIR"], "signoff", "hyrax_rxdp.limits.toml"), "rb"))
for name, want in [("SCAN_CHAINS", CHAINS)]:
    if float(config.get(name, "nan")) != want:
        fail(f"settings: {name} is {config.get(name)}, the plan has {want}")
low, high = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
if low not in ROUTING_LAYERS or high != ROUTING_LAYERS[-1] or high != limits["routing"]["top_layer"]:
    fail(f"settings: routing layers {low} to {high}, the plan has M1 to M7")
halo = (float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"]))
skip_pattern = config["SCAN_SKIP"]

# floorplan: outline and utilization
floorplan = load(sys.argv[2])
dbu = floorplan.getDbUnitsPerMicron()
core = box_um(floorplan.getCoreArea(), dbu)
width, height = core[2] - core[0], core[3] - core[1]
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()) / dbu / dbu
utilization = 100 * used / (width * height)
die_area = (floorplan.getDieArea().dx() / dbu) * (floorplan.getDieArea().dy() / dbu)
outline_goal = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
print(f"floorplan: core {width:.3f} x {height:.2f} um, die {die_area:.0f} um2, utilization {utilization:.1f}%")
if not outline_goal:
    fail("floorplan: the limits give no die_area_um2 goal")
elif die_area > outline_goal[0]:
    fail(f"floorplan: die area {die_area:.0f} um2 is over the fixed outline's {outline_goal[0]} um2")
if abs(width - float(config["CORE_WIDTH"])) > 0.001 or abs(height - float(config["CORE_HEIGHT"])) > 0.001:
    fail(f"floorplan: core {width:.3f} x {height:.2f} um differs from the fixed outline")
if utilization > UTILIZATION_MAX_PCT:
    fail(f"floorplan: utilization {utilization:.1f}% is over {UTILIZATION_MAX_PCT}%")
if abs(height / width - ASPECT) > 0.02:
    fail(f"floorplan: north-south to east-west is {height / width:.3f}, not {ASPECT}")

# placed design
block = load(sys.argv[3])
dbu = block.getDbUnitsPerMicron()
die = box_um(block.getDieArea(), dbu)
core = box_um(block.getCoreArea(), dbu)
insts = block.getInsts()

# macros
macros = [inst for inst in insts if inst.getMaster().isBlock()]
staging = [inst for inst in macros if master(inst) == "fakeram_256x128"]
control = [inst for inst in macros if master(inst) in ("fakeram_256x64", "fakeram7_128x64")]
counts = {name: sum(master(inst) == name for inst in macros) for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_128x64")}
if counts != {"fakeram_256x128": 16, "fakeram_256x64": 1, "fakeram7_128x64": 2} or len(macros) != 19:
    fail(f"macros: found {counts}")
boxes = {}
for inst in macros:
    box = box_um(inst.getBBox(), dbu)
    boxes[inst.getName()] = box
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macros: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
        fail(f"macros: {inst.getName()} lies outside the core")
names = sorted(boxes)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        a, b = boxes[names[first]], boxes[names[second]]
        if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
            fail(f"macros: {names[first]} overlaps {names[second]}")

# staging array: six columns, three rows, pairs face to face, bank 3 in the south row of pairs B and C
columns = sorted({round(boxes[inst.getName()][0], 3) for inst in staging})
rows = sorted({round(boxes[inst.getName()][1], 3) for inst in staging}, reverse=True)
if len(columns) != 6 or len(rows) != 3:
    fail(f"staging: {len(columns)} columns and {len(rows)} rows, the plan has 6 and 3")
else:
    sram_width = boxes[staging[0].getName()][2] - boxes[staging[0].getName()][0]
    for pair in range(3):
        west, east = columns[2 * pair], columns[2 * pair + 1]
        channel = east - west - sram_width
        if abs(channel - float(config["STAGING_CHANNEL"])) > 0.5:
            fail(f"staging: pin channel of pair {'ABC'[pair]} is {channel:.2f} um")
        if pair < 2 and abs(columns[2 * pair + 2] - east - sram_width) > 1e-3:
            fail(f"staging: pairs {'ABC'[pair]} and {'ABC'[pair + 1]} do not abut back to back")
    if abs(columns[-1] + sram_width - core[2]) > 0.5:
        fail("staging: the array does not reach the core's east edge")
    for inst in staging:
        column = columns.index(round(boxes[inst.getName()][0], 3))
        row = rows.index(round(boxes[inst.getName()][1], 3))
        want = "MY" if column % 2 == 0 else "R0"
        if inst.getOrient() != want:
            fail(f"staging: {inst.getName()} is {inst.getOrient()}, its column faces the channel as {want}")
        bank = int(re.findall(r"\d+", inst.getName())[0])
        planned = (row == 2 and column >= 2) if bank == 3 else (row < 2 and column // 2 == bank)
        if not planned or bank >= STAGING_BANKS:
            fail(f"staging: bank {bank} macro {inst.getName()} at row {row}, column {column}")
    array_west = columns[0]
    for inst in control:
        box = boxes[inst.getName()]
        if inst.getOrient() != "R0":
            fail(f"control: {inst.getName()} is {inst.getOrient()}, its pins must face west")
        if box[2] > array_west + 1e-3:
            fail(f"control: {inst.getName()} is not west of the staging array")
    stack = [boxes[inst.getName()] for inst in control]
    middle = (min(box[1] for box in stack) + max(box[3] for box in stack)) / 2
    if abs(middle - (core[1] + core[3]) / 2) > 0.05 * (core[3] - core[1]):
        fail(f"control: macros centred at {middle:.1f} um, not at mid height")

# keep-outs: no row, and so no legal cell, within a macro's halo
halos = {name: [box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]] for name, box in boxes.items()}
for row in block.getRows():
    box = box_um(row.getBBox(), dbu)
    for name, keep_out in halos.items():
        if box[0] < keep_out[2] - 1e-3 and keep_out[0] < box[2] - 1e-3 and box[1] < keep_out[3] - 1e-3 and keep_out[1] < box[3] - 1e-3:
            fail(f"keep-out: row {row.getName()} reaches into the halo of {name}")
            break

# pins: the rules of check_pins.py (flow/scripts/pin_layout.py), here on the placed database
try:
    pin_failures = pin_layout.check(pin_layout.read_order(config["PIN_ORDER_FILE"]), pin_layout.placed_pins(block))
except pin_layout.PinError as error:
    pin_failures = [f"pins: {error}"]
for message in pin_failures:
    fail(message)
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}

# scan: every flop but the synchronizer stages in 16 balanced chains
flops = [inst for inst in insts if re.match(r"(SDFH|DFF)", master(inst))]
stages = {inst.getName() for inst in flops if fnmatch.fnmatchcase(inst.getName(), skip_pattern)}
for inst in flops:
    if inst.getName() in stages:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "QN" and iterm.getNet():
                pending = [iterm.getNet()]
                while pending:
                    for load in pending.pop().getITerms():
                        if not load.isInputSignal():
                            continue
                        if re.match(r"(BUF|INV)", master(load.getInst())):
                            output = load.getInst().findITerm("Y").getNet()
                            if output:
                                pending.append(output)
                        elif re.match(r"(SDFH|DFF)", master(load.getInst())):
                            stages.add(load.getInst().getName())
scan_flops = {inst.getName() for inst in flops if master(inst).startswith("SDFH")}
plain = {inst.getName() for inst in flops if not master(inst).startswith("SDFH")}
if plain - stages:
    fail(f"scan: {len(plain - stages)} flops are neither scan flops nor synchronizer stages, e.g. {sorted(plain - stages)[0]}")
if scan_flops & stages:
    fail(f"scan: synchronizer stage {sorted(scan_flops & stages)[0]} is a scan flop")


def successor(net, chain):
    # the next scan element on a net, through buffers, inverters and the scan_en gate before each scan output
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        found += [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            if master(inst).startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif master(inst).startswith("DLL") and pin == "D":
                found.append(("latch", inst))
            elif re.match(r"(BUF|INV)", master(inst)) or (inst.getName().startswith("scan_tail_") and pin == "A"):
                output = inst.findITerm("Y").getNet()
                if output:
                    pending.append(output)
    scan = [item for item in found if item[0] != "port" or item[1].startswith("scan_out")]
    if len(scan) != 1:
        fail(f"scan: chain {chain} forks or breaks after {len(scan)} successors")
        return None
    return scan[0]


lengths = []
seen = set()
for chain in range(CHAINS):
    port = ports.get(f"scan_in[{chain}]")
    net = port.getNet() if port else None
    members = []
    while net is not None:
        item = successor(net, chain)
        if item is None:
            break
        kind, target = item
        if kind == "port":
            if target != f"scan_out[{chain}]":
                fail(f"scan: chain {chain} ends at {target}")
            break
        if kind == "flop":
            if target.getName() in seen:
                fail(f"scan: {target.getName()} is in two chains")
                break
            seen.add(target.getName())
            members.append(target.getName())
            net = target.findITerm("QN").getNet()
        else:
            net = target.findITerm("Q").getNet()
    lengths.append(len(members))
print(f"scan: {len(seen)} of {len(scan_flops)} scan flops in chains of {min(lengths)} to {max(lengths)}")
if seen != scan_flops:
    fail(f"scan: {len(scan_flops - seen)} scan flops are in no chain")
if max(lengths) - min(lengths) > 1:
    fail("scan: chains are not balanced")

# every clock gate passes scan_clk in shift
scan_enable = ports["scan_en"].getNet() if "scan_en" in ports else None
gates = [inst for inst in insts if master(inst).startswith("ICG")]
held = [inst.getName() for inst in gates if scan_enable is None or inst.findITerm("SE").getNet() != scan_enable]
print(f"scan: {len(gates) - len(held)} of {len(gates)} clock gates opened by scan_en")
if not gates or held:
    fail(f"scan: clock gates whose SE is not scan_en, e.g. {held[:3]}")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} rules broken")
print("check_floorplan: all rules hold")
