import argparse
import fnmatch
import math
import os
import re
import sys

import odb

PARTITION_UTILIZATION = (56.0, 60.0)
PARTITION_ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
TOP_ASPECT = (2.7, 3.3)
CHANNEL_MAX_UM = 12.0
CHAIN_LIMIT = 400
PARTITIONS = 8
TOP_LAYER = {"sch_port": "M5", "sch_top": "M7"}
MEMORIES = {"fakeram7_256x34": 8, "fakeram_256x64": 4}
MEMORY_ORIENTATIONS = {"R0", "MY"}
PORT_ROW_GAP_UM = 2.5
PORT_BUFFER = re.compile(r"^(BUF|HB)")

PARTITION_SIDES = [
    ("north", ["req_*", "gnt_*", "gcl_*", "time_*", "core_clk", "ring_clk", "scan_clk",
               "core_rst_n", "ring_rst_n", "test_mode", "scan_en"]),
    ("south", ["mac_*", "port_clk", "port_rst_n", "scan_in", "scan_out"]),
    ("west", ["ring_in_*"]),
    ("east", ["ring_out_*"]),
]
TOP_CENTRE_PINS = {"gnt_ready", "core_clk", "ring_clk", "scan_clk", "core_rst_n", "ring_rst_n",
                   "test_mode", "scan_en"}
TOP_LANE_WIDTH = {"req_data": 64, "gnt_data": 16, "mac_status_length": 14, "mac_status_time": 24,
                  "mac_status_valid": 1, "mac_status_express": 1, "mac_status_empty": 1,
                  "mac_hold": 1, "port_clk": 1, "port_rst_n": 1}

PENDING_PREFIX = "check_floorplan/"

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PASS_THROUGH = {"BUF": "A", "INV": "A", "HB": "A", "ICG": "CLK"}


class Report:
    def __init__(self, pending=(), quiet=False):
        self.failures = []
        self.listed = []
        self.pending = set(pending)
        self.quiet = quiet

    def item(self, ok, name, text, details=()):
        listed = f"{PENDING_PREFIX}{name}" in self.pending
        if not ok and listed:
            self.listed.append(name)
        elif not ok:
            self.failures.append(name)
        if self.quiet and ok:
            return
        print(f"{'PASS' if ok else 'OPEN' if listed else 'FAIL'} {name:<30} {text}")
        for line in list(details)[:8]:
            print(f"     {line}")

    def stale(self):
        # a pending row whose check passes must be removed
        for key in sorted(self.pending):
            name = key[len(PENDING_PREFIX):]
            if name not in self.listed:
                self.failures.append(name)
                print(f"FAIL {name:<30} passes or was not checked, so its row in signoff/pending must go")


def pending_rows(path):
    if not os.path.exists(path):
        return set()
    with open(path) as rows:
        keys = {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}
    return {key for key in keys if key.startswith(PENDING_PREFIX)}


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def bus_name(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def routing_level(database, name):
    return database.getTech().findLayer(name).getRoutingLevel()


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
    return sides


def pin_centre_x(block, bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return microns(block, sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes))


def encloses(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def covers(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def area(block, instances):
    return sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in instances)


def master_prefix(inst):
    name = inst.getMaster().getName()
    for prefix in PASS_THROUGH:
        if name.startswith(prefix):
            return prefix
    return None


def clock_domain(inst, known={}):
    start = inst.findITerm("CLK").getNet()
    if start is None:
        return "unconnected"
    if start.getName() in known:
        return known[start.getName()]
    net = start
    domain = "loop"
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        prefix = master_prefix(drivers[0].getInst()) if drivers else None
        if prefix is None:
            domain = net.getName()
            break
        net = drivers[0].getInst().findITerm(PASS_THROUGH[prefix]).getNet()
        if net is None:
            domain = "unconnected"
            break
    known[start.getName()] = domain
    return domain


def scan_sinks(net, seen):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getMaster().getName().startswith("SDF") and pin == "SI":
            found.append(("flop", inst))
        elif master_prefix(inst) in ("BUF", "INV", "HB") and pin == "A" and inst.getName() not in seen:
            seen.add(inst.getName())
            output = [term for term in inst.getITerms() if term.isOutputSignal()][0].getNet()
            if output is not None:
                found.extend(scan_sinks(output, seen))
        elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
            found.append(("block", inst))
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    return found


def trace_chains(block, first_ports):
    chains = []
    for bterm in first_ports:
        flops = []
        end = None
        problem = None
        net = bterm.getNet()
        seen = set()
        while net is not None and problem is None:
            sinks = scan_sinks(net, set())
            if len(sinks) != 1:
                problem = f"{len(sinks)} scan loads after {flops[-1].getName() if flops else bterm.getName()}"
                break
            kind, target = sinks[0]
            if kind == "port":
                end = target
                break
            if kind == "block":
                problem = f"reaches partition {target.getName()}"
                break
            if target.getName() in seen:
                problem = "loops"
                break
            seen.add(target.getName())
            flops.append(target)
            net = target.findITerm("QN").getNet()
        chains.append({"start": bterm, "flops": flops, "end": end, "problem": problem})
    return chains


def check_scan(report, block, level, chain_setting, partition_chains):
    sequential = [inst for inst in block.getInsts() if SEQUENTIAL.match(inst.getMaster().getName())]
    scan = [inst for inst in sequential if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in sequential if not inst.getMaster().getName().startswith("SDF")]
    outside = [inst.getName() for inst in plain if not re.search(r"reset\.stage_(first|second)", inst.getName())]
    report.item(not outside, f"{level}/full_scan",
                f"{len(scan)} scan flops, {len(plain)} plain flops, {len(outside)} of them outside the reset synchronizers",
                outside)

    domains = {}
    for inst in scan:
        domains.setdefault(clock_domain(inst), []).append(inst)
    needed = sum(math.ceil(len(members) / CHAIN_LIMIT) for members in domains.values())
    counts = ", ".join(f"{name} {len(members)}" for name, members in sorted(domains.items()))
    report.item(needed <= chain_setting, f"{level}/chain_setting",
                f"{chain_setting} chains set in the flow, {needed} needed at {CHAIN_LIMIT} flops ({counts})")

    first_ports = []
    indirect = []
    for bterm in block.getBTerms():
        name, index = bus_name(bterm.getName())
        if name != "scan_in":
            continue
        net = bterm.getNet()
        if level == "sch_top" and index < PARTITIONS * partition_chains:
            sinks = scan_sinks(net, set()) if net is not None else []
            if len(sinks) != 1 or sinks[0][0] != "block":
                indirect.append(bterm.getName())
            continue
        first_ports.append(bterm)
    if level == "sch_top":
        report.item(not indirect, f"{level}/partition_scan",
                    f"{len(indirect)} partition scan inputs reach no partition, or more than one load, through their buffers",
                    indirect)
    report.item(len(first_ports) == chain_setting, f"{level}/chain_ports",
                f"{len(first_ports)} scan inputs of this level's own chains, {chain_setting} set in the flow")

    stitched = all(bterm.getNet() is not None and bterm.getNet().getITerms() for bterm in first_ports)
    if not stitched:
        report.item(False, f"{level}/chains", "chains are not stitched in this database, so they were not traced")
        return
    chains = trace_chains(block, first_ports)
    problems = []
    chained = set()
    for chain in chains:
        name = chain["start"].getName()
        flops = chain["flops"]
        chained.update(inst.getName() for inst in flops)
        if chain["problem"]:
            problems.append(f"{name}: {chain['problem']}")
            continue
        if len(flops) > CHAIN_LIMIT:
            problems.append(f"{name}: {len(flops)} flops")
        chain_domains = {clock_domain(inst) for inst in flops}
        if len(chain_domains) > 1:
            problems.append(f"{name}: clock domains {', '.join(sorted(chain_domains))}")
        if flops and "stage_first" in flops[-1].getName():
            problems.append(f"{name}: ends on the synchronizer stage {flops[-1].getName()}")
    ends = [chain["end"].getName() for chain in chains if chain["end"] is not None]
    if len(set(ends)) != len(ends):
        problems.append("two chains end on one scan output")
    missing = [inst.getName() for inst in scan if inst.getName() not in chained]
    longest = max((len(chain["flops"]) for chain in chains), default=0)
    report.item(not problems and not missing, f"{level}/chains",
                f"{len(chains)} chains, longest {longest} flops, {len(missing)} scan flops in no chain",
                problems + missing)


def check_layers(report, database, block, level):
    top = routing_level(database, TOP_LAYER[level])
    high_pins = sorted({bterm.getName() for bterm in block.getBTerms() for pin in bterm.getBPins()
                        for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top})
    report.item(not high_pins, f"{level}/pin_layers", f"{len(high_pins)} pins above {TOP_LAYER[level]}", high_pins)

    grid_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    grid_layers.add(wire.getTechLayer().getName())
    high_grid = sorted(name for name in grid_layers if routing_level(database, name) > top)
    report.item(not high_grid, f"{level}/grid_layers",
                f"grid on {', '.join(sorted(grid_layers)) or 'no layer'}", high_grid)

    names = {layer.getRoutingLevel(): layer.getName() for layer in database.getTech().getLayers()
             if layer.getType() == "ROUTING"}
    signal = block.getMaxRoutingLayer()
    clock = block.getMaxLayerForClock()
    report.item(0 < signal <= top and clock <= top, f"{level}/routing_layers",
                f"the flow routes signals up to {names.get(signal, signal)} and clocks up to "
                f"{names.get(clock, 'the signal limit')}, the limit is {TOP_LAYER[level]}")


def check_partition(report, database, block, chains):
    level = "sch_port"
    die = block.getDieArea()
    core = block.getCoreArea()
    instances = list(block.getInsts())

    utilization = 100.0 * area(block, instances) / (microns(block, core.dx()) * microns(block, core.dy()))
    low, high = PARTITION_UTILIZATION
    report.item(low <= utilization <= high, f"{level}/utilization",
                f"{utilization:.1f}% of the core (cells and taps), target {low:.0f} to {high:.0f}%")

    for name, box in (("die", die), ("core", core)):
        ratio = box.dy() / box.dx()
        report.item(abs(ratio / PARTITION_ASPECT - 1) <= ASPECT_TOLERANCE, f"{level}/{name}_shape",
                    f"{microns(block, box.dx()):.3f} x {microns(block, box.dy()):.3f} um, height {ratio:.3f} times the width")

    outside = [inst.getName() for inst in instances if inst.isPlaced() and not encloses(core, inst.getBBox())]
    report.item(not outside, f"{level}/keep_out", f"{len(outside)} cells outside the core, in the pin margin", outside)

    wrong = []
    for bterm in signal_bterms(block):
        name, _ = bus_name(bterm.getName())
        expected = next((side for side, patterns in PARTITION_SIDES
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        sides = pin_side(block, bterm)
        if expected is None or sides != {expected}:
            wrong.append(f"{bterm.getName()} on {'/'.join(sorted(sides)) or 'no edge'}, planned {expected}")
    report.item(not wrong, f"{level}/pin_sides", f"{len(wrong)} pins off their planned edge", wrong)

    check_layers(report, database, block, level)
    check_scan(report, block, level, chains[level], chains["sch_port"])


def check_top(report, database, block, chains):
    level = "sch_top"
    die = block.getDieArea()
    core = block.getCoreArea()
    ratio = die.dx() / die.dy()
    report.item(TOP_ASPECT[0] <= ratio <= TOP_ASPECT[1], f"{level}/outline",
                f"{microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, {ratio:.2f}:1")

    partitions = {}
    memories = {name: [] for name in MEMORIES}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "sch_port":
            partitions[int(re.search(r"(\d+)", inst.getName()).group(1))] = inst
        elif master in memories:
            memories[master].append(inst)

    # partitions
    boxes = [partitions[index].getBBox() for index in sorted(partitions)]
    orientations = {inst.getName(): inst.getOrient() for inst in partitions.values()}
    report.item(len(partitions) == PARTITIONS and set(orientations.values()) == {"R0"}, f"{level}/partition_orientation",
                f"{len(partitions)} partitions, orientations {', '.join(sorted(set(orientations.values())))}")
    row_bottom = min((box.yMin() for box in boxes), default=core.yMin())
    row_top = max((box.yMax() for box in boxes), default=core.yMin())
    port_rows = [row for row in block.getRows() if row.getBBox().yMax() <= row_bottom]
    port_rows_top = max((row.getBBox().yMax() for row in port_rows), default=core.yMin())
    gap = microns(block, row_bottom - port_rows_top)
    one_row = len({box.yMin() for box in boxes}) == 1 and bool(port_rows) and 0 <= gap <= PORT_ROW_GAP_UM
    report.item(one_row, f"{level}/partition_row",
                f"partitions in one row {gap:.2f} um above the port rows at the south edge of the core" if one_row
                else "partitions are not in one row just above the port rows at the south edge of the core")
    channels = [microns(block, right.xMin() - left.xMax()) for left, right in zip(boxes, boxes[1:])]
    good = all(0 < channel <= CHANNEL_MAX_UM for channel in channels)
    report.item(good and bool(channels), f"{level}/channels",
                f"channels {min(channels, default=0):.2f} to {max(channels, default=0):.2f} um, at most {CHANNEL_MAX_UM:.0f}")

    # port rows under every partition
    uncovered = [f"partition {index}" for index, box in zip(sorted(partitions), boxes)
                 if not any(row.getBBox().xMin() <= box.xMin() and box.xMax() <= row.getBBox().xMax()
                            for row in port_rows)]
    report.item(bool(port_rows) and not uncovered and port_rows_top <= row_bottom, f"{level}/port_rows",
                f"{len(port_rows)} port rows below the partitions, {len(uncovered)} partitions without one beneath", uncovered)

    # keep-outs beside the partitions
    low_rows = [row.getName() for row in block.getRows()
                if row.getBBox().yMax() > row_bottom and row.getOrigin()[1] < row_top]
    low_cells = [inst.getName() for inst in block.getInsts()
                 if inst.isPlaced() and not inst.getMaster().isBlock()
                 and inst.getBBox().yMax() > row_bottom and inst.getBBox().yMin() < row_top]
    report.item(not low_rows and not low_cells, f"{level}/keep_out",
                f"{len(low_rows)} rows and {len(low_cells)} cells beside or between the partitions", low_rows + low_cells)

    # a buffer of its own in the port rows for every south port, and port_clk[N] straight into partition N
    check_port_buffers(report, block, partitions, port_rows_top)

    # memories in the band with their pins to the logic
    band_bottom = min((row.getOrigin()[1] for row in block.getRows() if row.getOrigin()[1] >= row_top), default=row_top)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    problems = []
    for master, count in MEMORIES.items():
        if len(memories[master]) != count:
            problems.append(f"{len(memories[master])} {master}, planned {count}")
        for inst in memories[master]:
            box = inst.getBBox()
            if inst.getOrient() not in MEMORY_ORIENTATIONS:
                problems.append(f"{inst.getName()} in {inst.getOrient()}")
            if box.yMin() < row_top or box.yMin() - band_bottom > 2 * block.getDbUnitsPerMicron():
                problems.append(f"{inst.getName()} is not on the south side of the band")
            pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
            pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / max(len(pins), 1)
            facing_west = pin_x - box.xMin() < box.xMax() - pin_x
            probe_x = box.xMin() - 2 * block.getDbUnitsPerMicron() if facing_west else box.xMax() + 2 * block.getDbUnitsPerMicron()
            probe_y = (box.yMin() + box.yMax()) // 2
            blocked = [other.getName() for other in macros if other is not inst and covers(other.getBBox(), probe_x, probe_y)]
            if not covers(core, probe_x, probe_y) or blocked:
                problems.append(f"{inst.getName()} faces {'/'.join(blocked) or 'the core edge'} with its pins")
    report.item(not problems, f"{level}/memories",
                f"{sum(len(value) for value in memories.values())} memories, {len(problems)} off plan", problems)

    # pin sides
    columns = {}
    half_channel = (max(channels) if channels else 0) / 2 * block.getDbUnitsPerMicron()
    for index, inst in partitions.items():
        box = inst.getBBox()
        columns[index] = (microns(block, box.xMin() - half_channel), microns(block, box.xMax() + half_channel))
    centre = microns(block, (die.xMin() + die.xMax()) / 2)
    centre_span = 0.15 * microns(block, die.dx())
    wrong = []
    for bterm in signal_bterms(block):
        name, index = bus_name(bterm.getName())
        lane = None
        if name in TOP_CENTRE_PINS or (name in ("scan_in", "scan_out") and index >= PARTITIONS * chains["sch_port"]):
            expected = "north"
        elif name in ("req_data", "gnt_data"):
            expected, lane = "north", index // TOP_LANE_WIDTH[name]
        elif name in TOP_LANE_WIDTH:
            expected, lane = "south", index // TOP_LANE_WIDTH[name]
        elif name in ("scan_in", "scan_out"):
            expected, lane = "south", index // chains["sch_port"]
        elif name.startswith(("time_", "ring_in_", "ring_out_")):
            expected = "west"
        else:
            expected = None
        sides = pin_side(block, bterm)
        where = ""
        x = pin_centre_x(block, bterm) if bterm.getBPins() else None
        if x is not None and lane is not None and lane in columns:
            low, high = columns[lane]
            if not low <= x <= high:
                where = f", x {x:.1f} outside partition {lane}"
        elif x is not None and expected == "north" and abs(x - centre) > centre_span:
            where = f", x {x:.1f} away from the centre"
        if expected is None or sides != {expected} or where:
            wrong.append(f"{bterm.getName()} on {'/'.join(sorted(sides)) or 'no edge'}{where}, planned {expected}")
    report.item(not wrong, f"{level}/pin_sides", f"{len(wrong)} pins off their planned place", wrong)

    check_layers(report, database, block, level)
    check_scan(report, block, level, chains[level], chains["sch_port"])


def check_port_buffers(report, block, partitions, port_rows_top):
    level = "sch_top"
    problems = []
    buffered = 0
    for bterm in signal_bterms(block):
        if pin_side(block, bterm) != {"south"}:
            continue
        name, index = bus_name(bterm.getName())
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net is not None else []
        if name == "port_clk":
            inst = iterms[0].getInst() if len(iterms) == 1 else None
            target = partitions.get(index)
            if (inst is None or target is None or inst.getName() != target.getName()
                    or iterms[0].getMTerm().getName() != "port_clk"):
                problems.append(f"{bterm.getName()} does not go straight to partition {index}")
            continue
        if len(iterms) != 1:
            problems.append(f"{bterm.getName()} meets {len(iterms)} pins, not one buffer")
            continue
        inst = iterms[0].getInst()
        if inst.getMaster().isBlock() or not PORT_BUFFER.match(inst.getMaster().getName()):
            problems.append(f"{bterm.getName()} meets {inst.getName()} ({inst.getMaster().getName()}), not a buffer")
        elif not inst.isPlaced() or inst.getBBox().yMax() > port_rows_top:
            problems.append(f"{bterm.getName()} has its buffer {inst.getName()} outside the port rows")
        else:
            buffered += 1
    report.item(not problems, f"{level}/port_buffers",
                f"{buffered} south ports with a buffer of their own in the port rows, {len(problems)} without", problems)


def flow_chains(makefile):
    settings = {}
    with open(makefile) as text:
        for line in text:
            match = re.match(r"^chains_(port|top)\s*=\s*(\d+)", line)
            if match:
                settings[f"sch_{match.group(1)}"] = int(match.group(2))
    return settings


def run(port_path, top_path, makefile, report, damage=None, levels=("sch_port", "sch_top")):
    chains = flow_chains(makefile)
    if damage and damage[0] == "settings":
        chains = damage[1](chains)
    for level in ("sch_port", "sch_top"):
        if level not in chains:
            report.item(False, f"{level}/chain_setting", f"{makefile} sets no chain count for {level}")
            chains[level] = 0
    for level, path, check in (("sch_port", port_path, check_partition), ("sch_top", top_path, check_top)):
        if level not in levels:
            continue
        if not path or not os.path.exists(path):
            report.item(False, f"{level}/database", f"{path or 'no database'} does not exist, so nothing was checked")
            continue
        database, block = load(path)
        if not report.quiet:
            print(f"{level}/ {path}")
        if damage and damage[0] == level:
            damage[1](database, block)
        check(report, database, block, chains)


def move_pin_south(database, block):
    bterm = block.findBTerm("req_valid")
    layer = database.getTech().findLayer("M5")
    die = block.getDieArea()
    for pin in list(bterm.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, die.xMin() + 5000, die.yMin(), die.xMin() + 5024, die.yMin() + 84)


def square_die(database, block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + die.dx()))


def turn_partition(database, block):
    partition = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "sch_port")
    partition.setPlacementStatus("PLACED")
    partition.setOrient("MX")


def remove_port_rows(database, block):
    bottom = min(inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().getName() == "sch_port")
    for row in list(block.getRows()):
        if row.getBBox().yMax() <= bottom:
            odb.dbRow_destroy(row)


def lift_port_buffer(database, block):
    bterm = block.findBTerm("mac_hold[3]")
    inst = bterm.getNet().getITerms()[0].getInst()
    inst.setLocation(inst.getBBox().xMin(), block.getCoreArea().yMax() - 2 * round(0.27 * block.getDbUnitsPerMicron()))


def self_test(port_path, top_path, makefile):
    cases = [
        ("a partition pin moved from the north to the south edge", ("sch_port", move_pin_south), "sch_port/pin_sides"),
        ("a square partition outline", ("sch_port", square_die), "sch_port/die_shape"),
        ("a partition turned to MX at the top", ("sch_top", turn_partition), "sch_top/partition_orientation"),
        ("the port rows below the partitions removed", ("sch_top", remove_port_rows), "sch_top/port_rows"),
        ("a south port's buffer moved into the band", ("sch_top", lift_port_buffer), "sch_top/port_buffers"),
        ("four chains set for the partition", ("settings", lambda chains: dict(chains, sch_port=4)), "sch_port/chain_setting"),
    ]
    missed = 0
    for text, damage, expected in cases:
        report = Report(quiet=True)
        print(f"self-test: {text}")
        run(port_path, top_path, makefile, report, damage, levels=(expected.split("/")[0],))
        caught = expected in report.failures
        print(f"{'caught' if caught else 'MISSED'}: {expected} {'fails' if caught else 'passes'}\n")
        missed += not caught
    print(f"self-test: {len(cases) - missed} of {len(cases)} deliberate faults caught")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", default="build/sch_port/place.odb")
    parser.add_argument("--top", default=None)
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--self-test", action="store_true")
    arguments, _ = parser.parse_known_args()
    top = arguments.top
    if top is None:
        top = next((path for path in ("build/sch_top/place.odb", "build/sch_top/floorplan.odb") if os.path.exists(path)),
                   "build/sch_top/floorplan.odb")
    if arguments.self_test:
        return self_test(arguments.port, top, arguments.makefile)
    report = Report(pending_rows(arguments.pending))
    run(arguments.port, top, arguments.makefile, report)
    report.stale()
    print(f"{len(report.failures)} checks failed, {len(report.listed)} open and listed in signoff/pending")
    return 1 if report.failures else 0


sys.exit(main())
