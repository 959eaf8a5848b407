#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py  Placed design against floorplan and scan targets
# =============================================================================

import argparse
import os
import re
import sys
import traceback

# =============================================================================
# Targets
# =============================================================================

UTIL_TARGET_PCT    = 56.0
UTIL_TOLERANCE_PCT = 1.5
ASPECT_MAX         = 1.3
REGION_DENSITY_MAX = 60.0
CHAIN_COUNT        = 16
CFG_CHAIN          = 15
TOP_LAYER          = "M7"

WEST_PINS  = ("op_", "cpl_", "reg_")
WEST_EXACT = ("clk", "rst_n", "cfg_clk", "cfg_rst_n")
NORTH_PINS = ("l2_fill_", "l2_store_")
SOUTH_PINS = ("scan_",)
PIN_LAYERS = {"west": ("M4", "M6"), "north": ("M5", "M7")}

WEST_BANKS  = ("u_bank0", "u_bank2")
EAST_BANKS  = ("u_bank1", "u_bank3")
BANK_ORIENT = {"west": "MY", "east": "R0"}

ASYNC_PINS = ("rst_n", "cfg_rst_n")

ROUTING_COMMANDS = ("set_routing_layers", "set_global_routing_layer_adjustment", "global_route",
                    "detailed_route", "set_global_routing_region_adjustment", "repair_antennas")

FLOP_RE     = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
SPARE_RE    = re.compile(r"^spare_[a-z]+_\d+_[a-z]+$")
SCAN_RE     = re.compile(r"^SDFH")
BUFFER_RE   = re.compile(r"^(BUF|HB\d|INV|CKINV)")
GATE_RE     = re.compile(r"^ICG")
PHYSICAL_RE = re.compile(r"^(TAPCELL|FILLER|DECAP)")

try:
    import odb
except ImportError:
    print("FAIL floorplan: the odb module is missing; run under 'openroad -python'")
    sys.exit(1)


class CheckError(Exception):
    pass


# =============================================================================
# Database helpers
# =============================================================================

def load_block(path):
    if not os.path.isfile(path):
        raise CheckError(f"database {path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"database {path} holds no block")
    return db, chip.getBlock()


def under(name, unit):
    return name.startswith(unit + "/") or name.startswith(unit + ".")


def is_physical(master):
    kind = master.getType()
    if kind in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or kind.startswith("ENDCAP"):
        return True
    return bool(PHYSICAL_RE.match(master.getName()))


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or inst.isPhysicalOnly() or is_physical(master):
            continue
        yield inst


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def bank(block, unit):
    found = [inst for inst in macros(block) if under(inst.getName(), unit)]
    if len(found) != 1:
        raise CheckError(f"{len(found)} macro instances under {unit}, expected 1")
    return found[0]


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def output_iterm(inst):
    outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
    return outputs[0] if outputs else None


def input_iterm(inst):
    inputs = [it for it in inst.getITerms() if it.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def net_driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def trace_back(iterm, through_gates):
    """Follow a pin back through buffers, inverters and (optionally) clock
    gates. Returns the driving port name or the driving instance."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = net_driver(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if through_gates and GATE_RE.match(name):
            net = inst.findITerm("CLK").getNet()
        elif BUFFER_RE.match(name) and input_iterm(inst) is not None:
            net = input_iterm(inst).getNet()
        else:
            return inst
    return None


def loads_through_buffers(net):
    """Scan inputs and scan outputs reached from a net through buffers and
    inverters only."""
    scan_inputs, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                ports.append(bterm.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                scan_inputs.append(iterm)
            elif BUFFER_RE.match(master) and input_iterm(inst) is not None:
                pending.append(output_iterm(inst).getNet())
    return scan_inputs, ports


# =============================================================================
# Results
# =============================================================================

class Report:
    def __init__(self):
        self.items = []
        self.notes = []

    def add(self, name, ok, figure):
        self.items.append((name, ok, figure))

    def note(self, text):
        self.notes.append(text)

    def failed(self):
        return [item for item in self.items if not item[1]]


def run_item(report, name, function, *args):
    try:
        function(report, *args)
    except CheckError as error:
        report.add(name, False, str(error))
    except Exception:
        report.add(name, False, "crashed: " + traceback.format_exc().strip().splitlines()[-1])
        report.note(traceback.format_exc())


# =============================================================================
# Utilization and outline (floorplan database)
# =============================================================================

def scan_counterpart(db, master):
    name = master.getName()
    if SCAN_RE.match(name):
        return master
    match = re.match(r"^DFFHQN?x(\d)_(ASAP7_75t_\w+)$", name)
    if not match:
        raise CheckError(f"flop {name} has no SDFH counterpart")
    counterpart = db.findMaster(f"SDFHx{match.group(1)}_{match.group(2)}")
    if counterpart is None:
        raise CheckError(f"SDFHx{match.group(1)}_{match.group(2)} is not in the libraries")
    return counterpart


def check_utilization(report, floorplan_path):
    db, block = load_block(floorplan_path)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        raise CheckError("core area is empty")

    cell_area = 0.0
    scan_extra = 0.0
    inserted = 0
    flops = 0
    for inst in std_cells(block):
        master = inst.getMaster()
        if inst.getSourceType() == "TIMING":
            inserted += 1
            continue
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if FLOP_RE.match(master.getName()):
            flops += 1
            scan = scan_counterpart(db, master)
            scan_extra += (scan.getWidth() * scan.getHeight()) / dbu ** 2 - area
        cell_area += area
    macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight()
                     for m in macros(block)) / dbu ** 2
    if flops == 0:
        raise CheckError("no flops in the floorplan database")

    utilization = 100.0 * (cell_area + scan_extra + macro_area) / core_area
    low = UTIL_TARGET_PCT - UTIL_TOLERANCE_PCT
    high = UTIL_TARGET_PCT + UTIL_TOLERANCE_PCT
    report.add("utilization", low <= utilization <= high,
               f"{utilization:.2f}% (limit {low:.1f} to {high:.1f}); cells {cell_area:.0f} um2 "
               f"+ scan {scan_extra:.0f} um2 + macros {macro_area:.0f} um2 over core {core_area:.0f} um2; "
               f"{flops} flops, {inserted} inserted cells left out")
    report.utilization = utilization
    report.floorplan_flops = flops


def check_outline(report, block):
    die = block.getDieArea()
    width, height = die.dx(), die.dy()
    if min(width, height) <= 0:
        raise CheckError("die area is empty")
    aspect = max(width, height) / min(width, height)
    dbu = block.getDbUnitsPerMicron()
    report.add("aspect ratio", aspect <= ASPECT_MAX,
               f"{aspect:.3f} (limit {ASPECT_MAX}); die {width / dbu:.2f} x {height / dbu:.2f} um")
    report.aspect = aspect


# =============================================================================
# Macros: corners, orientation, keep-outs
# =============================================================================

def site_width(block):
    rows = list(block.getRows())
    if not rows:
        raise CheckError("the database has no rows")
    return rows[0].getSite().getWidth()


def check_macro_places(report, block):
    core = block.getCoreArea()
    tolerance = site_width(block)
    dbu = block.getDbUnitsPerMicron()
    problems = []
    for side, units in (("west", WEST_BANKS), ("east", EAST_BANKS)):
        insts = sorted((bank(block, unit) for unit in units), key=lambda i: i.getBBox().yMin())
        for inst in insts:
            name = inst.getName()
            box = inst.getBBox()
            if inst.getOrient() != BANK_ORIENT[side]:
                problems.append(f"{name} is {inst.getOrient()}, expected {BANK_ORIENT[side]}")
            edge_gap = box.xMin() - core.xMin() if side == "west" else core.xMax() - box.xMax()
            if abs(edge_gap) > tolerance:
                problems.append(f"{name} is {edge_gap / dbu:.3f} um off the {side} core edge")
        lower, upper = insts
        south_gap = lower.getBBox().yMin() - core.yMin()
        if abs(south_gap) > tolerance:
            problems.append(f"{lower.getName()} is {south_gap / dbu:.3f} um off the south core edge")
        if upper.getBBox().yMin() < lower.getBBox().yMax():
            problems.append(f"{upper.getName()} overlaps {lower.getName()}")
        if abs(upper.getBBox().xMin() - lower.getBBox().xMin()) > tolerance:
            problems.append(f"{upper.getName()} is not stacked on {lower.getName()}")
    report.add("macro places", not problems,
               "; ".join(problems) if problems else
               "banks 0 and 2 MY flush south-west, banks 1 and 3 R0 flush south-east")


def pin_face(inst):
    """Side of the macro on which its signal pins lie."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        xs.append(center(iterm.getBBox())[0])
    if not xs:
        raise CheckError(f"{inst.getName()} has no signal pins")
    middle = sum(xs) / len(xs)
    return "west" if middle < center(box)[0] else "east"


def row_free_strip(block, inst, face):
    """Strip between a macro face and the nearest row beside it, where no
    cell can be placed."""
    box = inst.getBBox()
    depth = None
    for row in block.getRows():
        shape = row.getBBox()
        if shape.yMin() >= box.yMax() or shape.yMax() <= box.yMin():
            continue
        if face == "east" and shape.xMax() > box.xMax():
            gap = max(0, shape.xMin() - box.xMax())
        elif face == "west" and shape.xMin() < box.xMin():
            gap = max(0, box.xMin() - shape.xMax())
        else:
            continue
        depth = gap if depth is None else min(depth, gap)
    if not depth:
        return None
    if face == "east":
        return (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax(), False)
    return (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax(), False)


def keepout_boxes(block, inst, face):
    """Keep-out boxes of one macro: its halo, the placement blockages that
    touch its outline and the row-free strip on its pin face, each with a
    flag for a soft blockage."""
    box = inst.getBBox()
    boxes = []
    halo = inst.getHalo()
    if halo is not None:
        boxes.append((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax(), False))
    for blockage in block.getBlockages():
        if blockage.getMaxDensity() > 0:
            continue
        shape = blockage.getBBox()
        if (shape.xMin() <= box.xMax() and shape.xMax() >= box.xMin()
                and shape.yMin() <= box.yMax() and shape.yMax() >= box.yMin()):
            boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), blockage.isSoft()))
    strip = row_free_strip(block, inst, face)
    if strip is not None:
        boxes.append(strip)
    return boxes


def face_depth(inst, boxes, face):
    box = inst.getBBox()
    depth = 0
    for x0, y0, x1, y1, _ in boxes:
        if y1 <= box.yMin() or y0 >= box.yMax():
            continue
        if face == "east" and x1 > box.xMax() and x0 <= box.xMax():
            depth = max(depth, x1 - box.xMax())
        if face == "west" and x0 < box.xMin() and x1 >= box.xMin():
            depth = max(depth, box.xMin() - x0)
    return depth


def check_keepouts(report, block):
    dbu = block.getDbUnitsPerMicron()
    problems = []
    figures = []
    zones = []
    for unit in WEST_BANKS + EAST_BANKS:
        inst = bank(block, unit)
        face = pin_face(inst)
        boxes = keepout_boxes(block, inst, face)
        depth = face_depth(inst, boxes, face)
        figures.append(f"{unit} {face} {depth / dbu:.2f} um")
        if depth <= 0:
            problems.append(f"{unit} has no keep-out on its {face} pin face")
        zones += [(unit,) + entry for entry in boxes]

    # Taps and fill may sit in a keep-out. A soft blockage is drawn to admit
    # the buffers that repair and hold fixing insert, so only netlist cells
    # count against it.
    intruders = []
    admitted = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or inst.isPhysicalOnly() or is_physical(master):
            continue
        box = inst.getBBox()
        for unit, x0, y0, x1, y1, soft in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                if soft and inst.getSourceType() == "TIMING":
                    admitted += 1
                else:
                    intruders.append(f"{inst.getName()} in the keep-out of {unit}")
                break
    if intruders:
        problems.append(f"{len(intruders)} cells inside keep-outs, first {intruders[0]}")
    report.add("macro keep-outs", not problems,
               "; ".join(problems) if problems else "pin-face depth " + ", ".join(figures)
               + f"; no netlist cell inside, {admitted} inserted buffers in soft keep-outs")


# =============================================================================
# Pins
# =============================================================================

def expected_side(name):
    if name in WEST_EXACT or name.startswith(WEST_PINS):
        return "west"
    if name.startswith(NORTH_PINS):
        return "north"
    if name.startswith(SOUTH_PINS):
        return "south"
    return None


def pin_side(die, box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(report, block):
    die = block.getDieArea()
    west_top = max(bank(block, unit).getBBox().yMax() for unit in WEST_BANKS)
    scan_left = max(bank(block, unit).getBBox().xMax() for unit in WEST_BANKS)
    scan_right = min(bank(block, unit).getBBox().xMin() for unit in EAST_BANKS)
    problems = []
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = expected_side(name)
        if side is None:
            problems.append(f"{name} has no assigned edge")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} is not placed")
            continue
        for box in boxes:
            actual = pin_side(die, box)
            layer = box.getTechLayer().getName() if box.getTechLayer() else "none"
            if actual != side:
                problems.append(f"{name} on the {actual} edge, expected {side}")
            elif side in PIN_LAYERS and layer not in PIN_LAYERS[side]:
                problems.append(f"{name} on {layer}, expected {'/'.join(PIN_LAYERS[side])}")
            elif side == "west" and box.yMin() < west_top:
                problems.append(f"{name} lies beside the west bank column")
            elif side == "south" and (box.xMin() < scan_left or box.xMax() > scan_right):
                problems.append(f"{name} lies under a bank column")
        counts[side] = counts.get(side, 0) + 1
    figure = ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))
    if problems:
        report.add("pins", False, f"{len(problems)} misplaced, first: " + "; ".join(problems[:4]))
    else:
        report.add("pins", True, figure + "; all on their edges and layers")
    report.pin_misses = len(problems)


# =============================================================================
# Register file region
# =============================================================================

def check_region(report, block):
    dbu = block.getDbUnitsPerMicron()
    # Found by name, else as the region that holds the most of the unit's
    # netlist cells. Repair buffers take the unit's name wherever they land.
    regions = list(block.getRegions())
    candidates = [region for region in regions if "opreg" in region.getName().lower()]
    if not candidates:
        counts = []
        for region in regions:
            members = list(region.getRegionInsts())
            for group in region.getGroups():
                members += list(group.getInsts())
            count = sum(1 for inst in members
                        if under(inst.getName(), "u_opreg") and inst.getSourceType() != "TIMING")
            if count:
                counts.append((count, region))
        candidates = [max(counts, key=lambda entry: entry[0])[1]] if counts else []
    if not candidates:
        raise CheckError("no register file region in the placed database")
    if len(candidates) > 1:
        raise CheckError("several regions are named for the register file: "
                         + ", ".join(r.getName() for r in candidates))
    region = candidates[0]
    boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in region.getBoundaries()]
    if not boxes:
        raise CheckError(f"region {region.getName()} has no boundary")
    # Only the rows inside the region count, since its boxes may reach over
    # a bank or into a bank's pin face, which hold no rows.
    region_area = 0
    for row in block.getRows():
        row_box = row.getBBox()
        for x0, y0, x1, y1 in boxes:
            width = min(x1, row_box.xMax()) - max(x0, row_box.xMin())
            height = min(y1, row_box.yMax()) - max(y0, row_box.yMin())
            if width > 0 and height > 0:
                region_area += width * height
    if region_area == 0:
        raise CheckError(f"region {region.getName()} holds no rows")

    def inside(inst):
        x, y = center(inst.getBBox())
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)

    opreg_area = 0
    all_area = 0
    outside = 0
    for inst in std_cells(block):
        area = inst.getMaster().getWidth() * inst.getMaster().getHeight()
        member = under(inst.getName(), "u_opreg")
        if inside(inst):
            all_area += area
            if member:
                opreg_area += area
        elif member and inst.getSourceType() != "TIMING":
            outside += 1
    if opreg_area == 0:
        raise CheckError(f"no u_opreg cell lies in region {region.getName()}")
    density = 100.0 * opreg_area / region_area
    report.add("register file region", density <= REGION_DENSITY_MAX,
               f"{density:.1f}% u_opreg density (limit {REGION_DENSITY_MAX:.0f}%) in "
               f"{region.getName()} of {region_area / dbu ** 2:.0f} um2; all cells "
               f"{100.0 * all_area / region_area:.1f}%; {outside} u_opreg netlist cells outside")
    report.region_density = density


# =============================================================================
# Scan
# =============================================================================

def read_chain_list(path):
    """Lines of chain, position, instance and clock, as the stitch writes them."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line")
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, {})
            if position in entries:
                raise CheckError(f"{path}:{number}: chain {chain} position {position} listed twice")
            entries[position] = (fields[2], fields[3])
    listed = {}
    for chain, entries in chains.items():
        if sorted(entries) != list(range(len(entries))):
            raise CheckError(f"{path}: chain {chain} has gaps in its positions")
        listed[chain] = [entries[position] for position in range(len(entries))]
    return listed


def clock_domain(inst):
    clock = inst.findITerm("CLK")
    if clock is None:
        return None
    root = trace_back(clock, through_gates=True)
    return root if isinstance(root, str) else None


def first_stage(inst, domains):
    """A flop whose data cone, within a few cells, holds a flop of the
    other clock domain or an asynchronous pin."""
    if "first_stage" in inst.getName():
        return True
    data = inst.findITerm("D")
    frontier = [data.getNet()] if data is not None and data.getNet() is not None else []
    seen = set()
    for _ in range(8):
        following = []
        for net in frontier:
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            if any(bterm.getName() in ASYNC_PINS for bterm in net.getBTerms()):
                return True
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                driver = iterm.getInst()
                if driver.getId() in domains:
                    if domains[driver.getId()] != domains[inst.getId()]:
                        return True
                    continue
                following += [pin.getNet() for pin in driver.getITerms()
                              if pin.isInputSignal() and pin.getNet() is not None]
        frontier = following
    return False


def check_spares(report, block):
    # Spare flops stay off the chains, with every data input tied low
    spares = [inst for inst in block.getInsts() if SPARE_RE.match(inst.getName())]
    untied = []
    for inst in spares:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getMTerm().getName() == "CLK":
                continue
            net = iterm.getNet()
            drivers = [pin.getInst() for pin in net.getITerms() if pin.isOutputSignal()] if net else []
            if len(drivers) != 1 or not drivers[0].getMaster().getName().startswith("TIELO"):
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    flops = sum(1 for inst in spares if FLOP_RE.match(inst.getMaster().getName()))
    report.add("spare cells", bool(spares) and not untied,
               f"{len(spares)} spare cells, {flops} of them flops"
               + (f"; {len(untied)} inputs not tied low, first {untied[0]}" if untied else "")
               + ("" if spares else "; no spare cells"))


def check_scan(report, block, chain_file):
    flops = [inst for inst in block.getInsts()
             if FLOP_RE.match(inst.getMaster().getName()) and not SPARE_RE.match(inst.getName())]
    if not flops:
        raise CheckError("no flops in the placed database")
    plain = [inst for inst in flops if not SCAN_RE.match(inst.getMaster().getName())]
    report.add("scan flops", not plain,
               f"{len(flops) - len(plain)} of {len(flops)} flops are SDFH"
               + (f"; first plain flop {plain[0].getName()} ({plain[0].getMaster().getName()})"
                  if plain else ""))

    domains = {}
    unclocked = []
    for inst in flops:
        domain = clock_domain(inst)
        domains[inst.getId()] = domain
        if domain not in ("clk", "cfg_clk"):
            unclocked.append(inst.getName())
    if unclocked:
        report.add("clock domains", False,
                   f"{len(unclocked)} flops not traced to clk or cfg_clk, first {unclocked[0]}")

    no_enable = []
    for inst in flops:
        enable = inst.findITerm("SE")
        if enable is not None and trace_back(enable, through_gates=False) != "scan_en":
            no_enable.append(inst.getName())

    chains = {}
    problems = []
    for index in range(CHAIN_COUNT):
        head = block.findBTerm(f"scan_in[{index}]")
        tail = f"scan_out[{index}]"
        if head is None or block.findBTerm(tail) is None:
            problems.append(f"chain {index} has no scan_in or scan_out port")
            continue
        members = []
        net = head.getNet()
        visited = set()
        while True:
            scan_inputs, ports = loads_through_buffers(net)
            if len(scan_inputs) > 1:
                problems.append(f"chain {index} forks after {len(members)} flops")
                break
            if scan_inputs and ports:
                problems.append(f"chain {index} drives {ports[0]} and a scan input")
                break
            if ports:
                if ports != [tail]:
                    problems.append(f"chain {index} ends on {', '.join(ports)}")
                break
            if not scan_inputs:
                problems.append(f"chain {index} is open after {len(members)} flops")
                break
            inst = scan_inputs[0].getInst()
            if inst.getId() in visited:
                problems.append(f"chain {index} loops at {inst.getName()}")
                break
            visited.add(inst.getId())
            members.append(inst)
            output = inst.findITerm("QN") or output_iterm(inst)
            net = output.getNet() if output is not None else None
        chains[index] = members

    placement = {}
    for index, members in chains.items():
        for inst in members:
            placement.setdefault(inst.getId(), []).append(index)
    missing = [inst.getName() for inst in flops if inst.getId() not in placement]
    doubled = [i for i, where in placement.items() if len(where) > 1]
    if missing:
        problems.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    if doubled:
        problems.append(f"{len(doubled)} flops on several chains")
    if no_enable:
        problems.append(f"{len(no_enable)} scan enables not driven by scan_en, first {no_enable[0]}")

    cfg_flops = {inst.getId() for inst in flops if domains[inst.getId()] == "cfg_clk"}
    cfg_chain = {inst.getId() for inst in chains.get(CFG_CHAIN, [])}
    if cfg_chain != cfg_flops:
        problems.append(f"chain {CFG_CHAIN} holds {len(cfg_chain)} flops, of which "
                        f"{len(cfg_chain & cfg_flops)} of the {len(cfg_flops)} cfg_clk flops")
    for index, members in chains.items():
        if index == CFG_CHAIN:
            continue
        foreign = [inst for inst in members if domains[inst.getId()] != "clk"]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops not on clk, first {foreign[0].getName()}")
        if members and first_stage(members[-1], domains):
            problems.append(f"chain {index} ends on synchronizer first stage {members[-1].getName()}")
    if chains.get(CFG_CHAIN) and first_stage(chains[CFG_CHAIN][-1], domains):
        problems.append(f"chain {CFG_CHAIN} ends on synchronizer first stage {chains[CFG_CHAIN][-1].getName()}")

    if chain_file is not None:
        if not os.path.isfile(chain_file):
            problems.append(f"chain list {chain_file} does not exist")
        else:
            listed = read_chain_list(chain_file)
            for index in range(CHAIN_COUNT):
                traced = [(inst.getName(), domains[inst.getId()]) for inst in chains.get(index, [])]
                if listed.get(index) != traced:
                    problems.append(f"chain {index} in {os.path.basename(chain_file)} differs from the database")
            extra = sorted(set(listed) - set(range(CHAIN_COUNT)))
            if extra:
                problems.append(f"{os.path.basename(chain_file)} lists chain {extra[0]}")

    lengths = [len(chains.get(index, [])) for index in range(CHAIN_COUNT)]
    figure = (f"{len(chains)} chains, lengths {min(lengths)} to {max(lengths)}, "
              f"{len(cfg_flops)} cfg_clk flops on chain {CFG_CHAIN}")
    report.add("scan chains", not problems,
               (f"{len(problems)} problems, first: " + "; ".join(problems[:4])) if problems else figure)
    report.chain_figure = f"{len(chains)} chains of {sum(lengths)} flops"


# =============================================================================
# Routing layers in the flow settings
# =============================================================================

def read_make_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0]
            match = pattern.match(text)
            if match:
                settings[match.group(1)] = (match.group(3), os.path.basename(path))
    return settings


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def tcl_commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split(";#", 1)[0].strip()
        if line and not line.startswith("#"):
            yield line


def check_routing_layers(report, flow_dir, block):
    config = os.path.join(flow_dir, "config.mk")
    if not os.path.isdir(flow_dir):
        raise CheckError(f"flow directory {flow_dir} does not exist")
    settings = {}
    if os.path.isfile(config):
        settings.update(read_make_settings(config))

    found = []
    for name, (value, source) in settings.items():
        if "ROUTING_LAYER" in name:
            found.append((name, value, source))

    def resolve(value):
        return re.sub(r"\$(?:::)?env\((\w+)\)|\$\((\w+)\)",
                      lambda m: settings.get(m.group(1) or m.group(2), ("?",))[0], value)

    for entry in sorted(os.listdir(flow_dir)):
        if not entry.endswith(".tcl"):
            continue
        path = os.path.join(flow_dir, entry)
        for line in tcl_commands(path):
            words = line.split()
            if words[0] == "set_routing_layers":
                for option in ("-signal", "-clock"):
                    if option in words and words.index(option) + 1 < len(words):
                        span = resolve(words[words.index(option) + 1])
                        low, _, high = span.partition("-")
                        found.append((f"set_routing_layers {option} bottom", low, entry))
                        found.append((f"set_routing_layers {option} top", high, entry))
            for option in ("-bottom_routing_layer", "-top_routing_layer", "-min_routing_layer",
                           "-max_routing_layer", "-max_layer", "-min_layer"):
                if option in words and words.index(option) + 1 < len(words):
                    found.append((f"{words[0]} {option}", resolve(words[words.index(option) + 1]), entry))
            if words[0] in ROUTING_COMMANDS:
                for layer in re.findall(r"\bM(\d+)\b", resolve(line)):
                    if int(layer) > layer_level(TOP_LAYER):
                        found.append((f"{words[0]} layer", f"M{layer}", entry))

    if not found:
        raise CheckError(f"no routing layer setting in {flow_dir}")

    problems = []
    top_set = False
    for name, value, source in found:
        level = layer_level(value)
        if level is None:
            problems.append(f"{name} = {value} in {source} is not a metal layer")
            continue
        if level > layer_level(TOP_LAYER):
            problems.append(f"{name} = {value} in {source} is above {TOP_LAYER}")
        if level < 1:
            problems.append(f"{name} = {value} in {source} is below M1")
        if ("MAX" in name or "top" in name) and "CLK" not in name and value == TOP_LAYER:
            top_set = True
    if not top_set:
        problems.append(f"no signal routing setting tops out at {TOP_LAYER}")

    top = block.getMaxRoutingLayer()
    if top is not None and top > 0:
        limit = block.getTech().findLayer(TOP_LAYER).getRoutingLevel()
        if top > limit:
            problems.append(f"the placed database routes up to level {top}, above {TOP_LAYER}")

    summary = ", ".join(f"{name}={value}" for name, value, _ in found[:6])
    report.add("routing layers", not problems, "; ".join(problems) if problems else summary)


# =============================================================================
# Both databases from one netlist
# =============================================================================

def check_same_netlist(report, block):
    if report.floorplan_flops is None:
        raise CheckError("the floorplan database was not read")
    placed = sum(1 for inst in block.getInsts()
                 if FLOP_RE.match(inst.getMaster().getName()) and not SPARE_RE.match(inst.getName()))
    report.add("one netlist", placed == report.floorplan_flops,
               f"{report.floorplan_flops} flops at the floorplan, {placed} placed besides spares")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed design")
    parser.add_argument("placed", nargs="?", default="build/mxu/place/mxu.odb")
    parser.add_argument("--floorplan", default="build/mxu/floorplan/mxu.odb")
    parser.add_argument("--chains", default=None,
                        help="chain list; default scan_chains.txt beside the placed database")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--report", default="build/checks/floorplan.rpt")
    args = parser.parse_args(sys.argv[1:])

    chain_file = args.chains or os.path.join(os.path.dirname(args.placed), "scan_chains.txt")
    report = Report()
    report.utilization = report.aspect = report.region_density = None
    report.pin_misses = None
    report.floorplan_flops = None
    report.chain_figure = "chains not traced"

    run_item(report, "utilization", check_utilization, args.floorplan)
    try:
        _, block = load_block(args.placed)
    except CheckError as error:
        report.add("placed database", False, str(error))
        block = None
    if block is not None:
        run_item(report, "aspect ratio", check_outline, block)
        run_item(report, "macro places", check_macro_places, block)
        run_item(report, "macro keep-outs", check_keepouts, block)
        run_item(report, "pins", check_pins, block)
        run_item(report, "register file region", check_region, block)
        run_item(report, "scan chains", check_scan, block,
                 chain_file if os.path.exists(chain_file) or args.chains else None)
        if not os.path.exists(chain_file) and not args.chains:
            report.note(f"{chain_file} is absent; chains were traced from the database only")
        run_item(report, "spare cells", check_spares, block)
        run_item(report, "routing layers", check_routing_layers, args.flow, block)
        run_item(report, "one netlist", check_same_netlist, block)

    lines = [f"{'PASS' if ok else 'FAIL'}  {name:<22} {figure}" for name, ok, figure in report.items]
    lines += ["note: " + text for text in report.notes]
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    def figure(value, form):
        return form.format(value) if value is not None else "n/a"

    failed = report.failed()
    verdict = "FAIL" if failed else "PASS"
    summary = (f"utilization {figure(report.utilization, '{:.2f}%')}, "
               f"aspect {figure(report.aspect, '{:.3f}')}, "
               f"opreg region {figure(report.region_density, '{:.1f}%')}, "
               f"{report.chain_figure}, pins off target {figure(report.pin_misses, '{}')}")
    if failed:
        summary += "; missed: " + ", ".join(name for name, _, _ in failed)
    print(f"{verdict} floorplan: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("FAIL floorplan: the check crashed")
        status = 1
    sys.exit(status)
