"""Floorplan check of the placed layout"""

import os
import re
import sys

import odb

MACRO_NAMES = ("fakeram7_256x256", "fakeram_256x128", "fakeram_256x64")
LEGAL_ORIENTATIONS = ("R0", "MY", "MX", "R180")
PINS_WEST = ("R0", "MX")
CHANNEL_UM = 10.0
HALO_UM = 2.0
CORRIDOR_UM = 5.0
CHAINS = 16
GROWTH_POINTS = 10.0
BUFFER_REACH_UM = 20.0
# Leave out the reset tree, whose leaves sit in the region of the unit that they reset
REGIONS = {
    "u_input": "input", "u_config": "input",
    "u_line_store": "line_store", "u_census": "line_store",
    "u_forward": "core", "u_reverse": "core", "u_check": "core",
    "u_cost_store.g_station[0].u_station": "station_0", "u_cost_store.g_station[1].u_station": "station_1",
    "u_cost_store.g_station[2].u_station": "station_2", "u_cost_store.g_station[3].u_station": "station_3",
    "u_view_disparity": "synthesis", "u_synthesis": "synthesis", "u_output": "synthesis",
}

failures = []


def fail(message):
    failures.append(message)
    print("  FAIL " + message)


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def load(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
    lefs += [name + ".lef" for name in MACRO_NAMES]
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, os.path.join(platform, lef))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None or chip.getBlock() is None:
        raise RuntimeError("cannot read " + def_path)
    return chip.getBlock()


def plain(name):
    return name.replace("\\", "")


def check_utilization(block, config, um):
    print("Utilization")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / um / um
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / um / um
    utilization = 100.0 * area / core_area
    target = float(config["CORE_UTILIZATION"])
    print("  core %.1f x %.1f um, cells and macros %.0f of %.0f um2: %.1f%% (outline target %.0f%%)"
          % (core.dx() / um, core.dy() / um, area, core_area, utilization, target))
    if core.dy() / um < 2 * 84.0 + 10.0:
        fail("core height %.2f um leaves no 10 um gap between stacked macros" % (core.dy() / um))
    if utilization > target + GROWTH_POINTS:
        fail("utilization %.1f%% is over the outline target plus %.0f points of placement growth"
             % (utilization, GROWTH_POINTS))


def check_macros(block, um):
    print("Macros")
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    print("  %d macros" % len(macros))
    if len(macros) != 24:
        fail("%d macros, not 24" % len(macros))
    for inst in macros:
        name = plain(inst.getName())
        box = inst.getBBox()
        orientation = inst.getOrient()
        if orientation not in LEGAL_ORIENTATIONS:
            fail("%s has orientation %s" % (name, orientation))
            continue
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            fail("%s lies outside the core" % name)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("%s is %s, not fixed" % (name, inst.getPlacementStatus()))
        # Check for a free channel at the pin edge against every macro beside it in height
        pins_west = orientation in PINS_WEST
        for other in macros:
            if other is inst:
                continue
            other_box = other.getBBox()
            if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            if other_box.xMax() > box.xMin() and other_box.xMin() < box.xMax():
                fail("%s overlaps %s" % (name, plain(other.getName())))
            elif pins_west and box.xMin() - CHANNEL_UM * um < other_box.xMax() <= box.xMin():
                fail("%s faces its pins west into %s" % (name, plain(other.getName())))
            elif not pins_west and box.xMax() <= other_box.xMin() < box.xMax() + CHANNEL_UM * um:
                fail("%s faces its pins east into %s" % (name, plain(other.getName())))


def check_keepouts(block, config, um):
    print("Keep-outs")
    halo_x = float(config.get("MACRO_ROWS_HALO_X", HALO_UM)) * um
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", HALO_UM)) * um
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMax() > macro.xMin() - halo_x and box.xMin() < macro.xMax() + halo_x
                    and box.yMax() > macro.yMin() - halo_y and box.yMin() < macro.yMax() + halo_y):
                inside += 1
                if inside <= 5:
                    fail("%s lies in the keep-out of a macro" % plain(inst.getName()))
                break
    print("  %d cells in macro keep-outs" % inside)
    if inside > 5:
        fail("%d cells in macro keep-outs in all" % inside)

    # Check the units against their regions. A cell belongs to the longest unit name that begins its own.
    regions = {region.getName(): region.getBoundaries() for region in block.getRegions()}
    for region in sorted(set(REGIONS.values()) - set(regions)):
        fail("region %s is missing" % region)
    members = dict.fromkeys(REGIONS, 0)
    outside = dict.fromkeys(REGIONS, 0)
    for inst in block.getInsts():
        # Skip macros, which are placed by column, and tie cells, which sit at the pin that they tie
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TIE"):
            continue
        name = plain(inst.getName())
        units = [unit for unit in REGIONS if name.startswith(unit + ".")]
        if not units:
            continue
        unit = max(units, key=len)
        if REGIONS[unit] not in regions:
            continue
        members[unit] += 1
        x, y = inst.getLocation()
        if not any(box.xMin() <= x < box.xMax() for box in regions[REGIONS[unit]]):
            outside[unit] += 1
    for unit in sorted(REGIONS):
        print("  %s: %d cells, %d outside region %s" % (unit, members[unit], outside[unit], REGIONS[unit]))
        if members[unit] == 0:
            fail("no cells of %s" % unit)
        elif outside[unit]:
            fail("%d cells of %s lie outside region %s" % (outside[unit], unit, REGIONS[unit]))


def side_of(bterm, block):
    die = block.getDieArea()
    found, x, y = bterm.getFirstPinLocation()
    if not found:
        return None, 0, 0
    if x == die.xMin():
        return "west", x, y
    if x == die.xMax():
        return "east", x, y
    if y == die.yMax():
        return "north", x, y
    if y == die.yMin():
        return "south", x, y
    return "inside", x, y


def check_pins(block, um):
    print("Pins")
    core = block.getCoreArea()
    wanted = [
        (r"^(clk|rst_n|vin_.*|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$", "west"),
        (r"^vout_.*$", "east"),
        (r"^gfx_plane_in\[\d+\]$", "north"),
        (r"^gfx_plane_out\[\d+\]$", "south"),
    ]
    counts = {}
    north_x = {}
    south_x = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, x, y = side_of(bterm, block)
        expected = next((edge for pattern, edge in wanted if re.match(pattern, name)), None)
        if expected is None:
            fail("port %s has no planned edge" % name)
            continue
        counts[expected] = counts.get(expected, 0) + 1
        if side != expected:
            fail("port %s is on the %s edge, not the %s edge" % (name, side, expected))
        bit = re.search(r"\[(\d+)\]$", name)
        if expected == "north":
            north_x[int(bit.group(1))] = x
        elif expected == "south":
            south_x[int(bit.group(1))] = x
        if expected in ("north", "south") and x < core.xMin() + 2 * core.dx() / 3:
            fail("port %s lies west of the east third" % name)
    print("  " + ", ".join("%s %d" % item for item in sorted(counts.items())))
    for bit in sorted(north_x):
        if south_x.get(bit) != north_x[bit]:
            fail("gfx_plane_in[%d] is not straight above gfx_plane_out[%d]" % (bit, bit))
    if len(north_x) != 64 or len(south_x) != 64:
        fail("plane bus has %d north and %d south pins" % (len(north_x), len(south_x)))
    return north_x


def check_plane_bus(block, north_x, um):
    print("Plane bus")
    if not north_x:
        fail("no plane bus pins")
        return
    left = min(north_x.values()) - CORRIDOR_UM * um
    right = max(north_x.values()) + CORRIDOR_UM * um
    straps = 0
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == "M7" and box.xMax() > left and box.xMin() < right:
                    straps += 1
    print("  corridor %.1f to %.1f um, %d M7 supply shapes in it" % (left / um, right / um, straps))
    if straps:
        fail("%d M7 supply shapes in the plane bus corridor" % straps)

    # Check each bit for a strong buffer by each pin and one wire between them
    for bit in sorted(north_x):
        port_in = block.findBTerm("gfx_plane_in[%d]" % bit)
        loads = [iterm for iterm in port_in.getNet().getITerms() if iterm.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().getName().startswith("BUFx12f"):
            fail("gfx_plane_in[%d] does not drive one strong buffer" % bit)
            continue
        north = loads[0].getInst()
        crossing = north.findITerm("Y").getNet()
        ends = [iterm for iterm in crossing.getITerms() if iterm.isInputSignal()]
        if len(ends) != 1 or not ends[0].getInst().getMaster().getName().startswith("BUFx12f"):
            fail("gfx_plane_in[%d] crosses to %d loads, not to one strong buffer" % (bit, len(ends)))
            continue
        south = ends[0].getInst()
        if south.findITerm("Y").getNet().getBTerms()[0].getName() != "gfx_plane_out[%d]" % bit:
            fail("the south buffer of bit %d does not drive gfx_plane_out[%d]" % (bit, bit))
        die = block.getDieArea()
        for inst, edge_y in ((north, die.yMax()), (south, die.yMin())):
            x, y = inst.getLocation()
            if abs(x - north_x[bit]) > BUFFER_REACH_UM * um or abs(y - edge_y) > BUFFER_REACH_UM * um:
                fail("the buffer %s of bit %d is not by its pin" % (plain(inst.getName()), bit))


# Follow the cells that repair may put into a chain (buffers, inverters, clock inverters and the kit's delay buffers HB*)
CHAIN_REPEATERS = ("BUF", "INV", "CKINV", "HB")


def next_in_chain(net, seen):
    """Scan flop whose SI the net reaches through buffers, or the scan_out port."""
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return bterm
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(CHAIN_REPEATERS) and iterm.getInst() not in seen:
            seen.add(iterm.getInst())
            found = next_in_chain(iterm.getInst().getFirstOutput().getNet(), seen)
            if found is not None:
                return found
    return None


def check_scan(block):
    print("Scan chains")
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    # Spare flip-flops stay out of the chains (Specification, Spare cells); make check-spares checks them
    plain_flops = [inst for inst in block.getInsts() if re.match(r"^(DFF|ASYNC_DFF)", inst.getMaster().getName())
                   and not inst.getName().startswith("spare_")]
    spare_flops = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")
                   and re.match(r"^(DFF|SDF)", inst.getMaster().getName())]
    print("  %d spare flip-flops left out of the chains" % len(spare_flops))
    if plain_flops:
        fail("%d flip-flops are not scan flip-flops" % len(plain_flops))
    stitched = set()
    lengths = []
    for chain in range(CHAINS):
        scan_in = block.findBTerm("scan_in[%d]" % chain)
        if scan_in is None:
            fail("scan_in[%d] is missing" % chain)
            continue
        step = next_in_chain(scan_in.getNet(), set())
        length = 0
        while isinstance(step, odb.dbInst):
            if step.getName() in stitched:
                fail("chain %d runs into a flop already stitched" % chain)
                break
            stitched.add(step.getName())
            length += 1
            step = next_in_chain(step.findITerm("QN").getNet(), set())
        if step is None or not isinstance(step, odb.dbBTerm) or step.getName() != "scan_out[%d]" % chain:
            fail("chain %d does not reach scan_out[%d]" % (chain, chain))
        lengths.append(length)
    if lengths:
        print("  %d chains of %d to %d flops, %d of %d scan flops stitched"
              % (len(lengths), min(lengths), max(lengths), len(stitched), len(flops)))
        if max(lengths) - min(lengths) > 1:
            fail("chain lengths differ by more than one flop")
    if len(stitched) != len(flops):
        fail("%d scan flops are in no chain" % (len(flops) - len(stitched)))


def check_layers(block, config):
    print("Routing layers")
    low = config.get("MIN_ROUTING_LAYER", "")
    high = config.get("MAX_ROUTING_LAYER", "")
    print("  signal routing %s to %s" % (low, high))
    if high != "M7" or low not in ("M1", "M2"):
        fail("signal routing layers %s to %s leave M1 to M7" % (low, high))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if not re.match(r"^M[1-7]$", layer):
                    fail("port %s has a pin on %s" % (bterm.getName(), layer))


def main(arguments):
    if len(arguments) != 2:
        print("usage: openroad -python -no_init -exit check_floorplan.py -- PLACED.def CONFIG.mk")
        return 2
    def_path, config_path = arguments
    print("Reading %s" % def_path)
    config = settings(config_path)
    block = load(def_path)
    um = block.getDefUnits()
    check_utilization(block, config, um)
    check_macros(block, um)
    check_keepouts(block, config, um)
    north_x = check_pins(block, um)
    check_plane_bus(block, north_x, um)
    check_scan(block)
    check_layers(block, config)
    if failures:
        print("FLOORPLAN CHECK FAILED: %d findings" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if "--" in arguments:
        arguments = arguments[arguments.index("--") + 1:]
    try:
        status = main(arguments)
    except Exception as error:
        print("FLOORPLAN CHECK FAILED: cannot run: %s" % error)
        status = 2
    sys.stdout.flush()
    os._exit(status)
