import argparse
import os
import pathlib
import subprocess
import sys

try:
    import odb
except ImportError:
    # The database API lives inside OpenROAD's own Python, so the check runs again there. OpenROAD
    # aborts on a file that is not a database, which must still read as a failed check.
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])
    if result.returncode not in (0, 1):
        print(f"FAIL  input: OpenROAD stopped with code {result.returncode} while reading {sys.argv[1]}")
        print("CLOCK CHECK FAIL")
        sys.exit(1)
    sys.exit(result.returncode)

ROOT = pathlib.Path(__file__).resolve().parents[1]

# TARGETS
MAX_CLOCK_SLEW_NS = 0.5
TRUNK_LAYERS = ("met4", "met5")
TRUNK_WIDTH_FACTOR = 2
SIGNAL_TOP_LAYER = "met4"
KEEPOUT_FRACTION = 0.2
# Lower-layer wire of a trunk net is a pin-access stub when it lies within this distance of one of
# the net's pins. Two routing cells cover the climb from a cell pin to a free met4 track, and the
# run on the pin's own layer from a met3 port at the die edge to its input buffer at the core edge.
STUB_REACH_UM = 13.8
REGISTER_SLEW_TYPICAL_NS = 0.15
MODES = {"func": ROOT / "constraints/func.sdc", "shift": ROOT / "constraints/shift.sdc"}

# CORNERS
# Each corner reads its own Liberty and the kit's matching extraction rules, as sign-off does.
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELLS = PDK / "libs.ref/sky130_fd_sc_hd/lib"
RULES = PDK / "libs.tech/openlane"
SRAM_LIB = PDK / "libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CORNERS = {
    "slow": (CELLS / "sky130_fd_sc_hd__ss_100C_1v60.lib", RULES / "rules.openrcx.sky130A.max.calibre"),
    "typical": (CELLS / "sky130_fd_sc_hd__tt_025C_1v80.lib", RULES / "rules.openrcx.sky130A.nom.calibre"),
    "fast": (CELLS / "sky130_fd_sc_hd__ff_n40C_1v95.lib", RULES / "rules.openrcx.sky130A.min.calibre"),
}

# Every pin that a clock reaches as a clock is a pin of a clock tree: buffers, gates, muxes and the
# register and macro clock pins. The first mode of a corner extracts to a SPEF, and every mode reads it.
SLEW_SESSION = """
read_liberty $env(CELL_LIB)
read_liberty $env(SRAM_LIB)
read_db $env(DATABASE)
# The SPEF is read back in every mode, since the first mode's session timed the extracted
# parasitics without them (0.250 ns worst at ss where the SPEF gives 1.262 ns).
# The technology LEF has no cut resistances, so the kit's are set first.
if {![file exists $env(SPEF)]} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(RULES)
    write_spef $env(SPEF)
}
read_spef $env(SPEF)
read_sdc $env(SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            puts "CLOCK_PORT [get_full_name $source]"
        }
    }
}

set pins 0
set worst 0.0
set worst_pin none
set over {}
foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} {
        continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $env(LIMIT)} {
        lappend over [get_full_name $pin]
    }
}
puts "CLOCK_SLEW $pins $worst $worst_pin [llength $over] [lindex $over 0]"

set registers 0
set worst 0.0
set worst_pin none
foreach pin [all_registers -clock_pins] {
    incr registers
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts "REGISTER_SLEW $registers $worst $worst_pin"
"""


class Report:
    def __init__(self):
        self.failures = 0
        self.figures = []
        self.registers = {}

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def measure_slew(report, database, folder, modes):
    script = folder / "clock_slew.tcl"
    script.write_text(SLEW_SESSION)
    clock_ports = set()
    for corner, (cell_lib, rules) in CORNERS.items():
        spef = folder / f"{corner}.spef"
        spef.unlink(missing_ok=True)
        for mode, sdc in modes.items():
            name = f"clock slew {mode} {corner}"
            missing = [str(path) for path in (cell_lib, rules, SRAM_LIB, sdc) if not path.is_file()]
            if missing:
                report.check(name, False, f"cannot read {missing[0]}")
                continue
            environment = dict(os.environ, DATABASE=str(database), CELL_LIB=str(cell_lib), SRAM_LIB=str(SRAM_LIB),
                               RULES=str(rules), SPEF=str(spef), SDC=str(sdc), SIGNOFF_ROLE=corner,
                               LIMIT=str(MAX_CLOCK_SLEW_NS))
            log = folder / f"clock_slew_{mode}_{corner}.log"
            with log.open("w") as output:
                result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                        stdout=output, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
            lines = log.read_text().splitlines()
            clock_ports.update(line.split()[1] for line in lines if line.startswith("CLOCK_PORT "))
            figures = [line.split() for line in lines if line.startswith("CLOCK_SLEW ")]
            errors = [line for line in lines if line.startswith(("Error", "[ERROR"))]
            if result.returncode != 0 or errors or not figures or int(figures[0][1]) == 0:
                report.check(name, False, f"no clock slew measured, see {log}"
                             + (f" ({errors[0]})" if errors else ""))
                continue
            pins, worst, worst_pin, over = int(figures[0][1]), float(figures[0][2]), figures[0][3], int(figures[0][4])
            report.figures.append((mode, corner, pins, worst, worst_pin, over))
            registers = [line.split() for line in lines if line.startswith("REGISTER_SLEW ")]
            if registers:
                report.registers[(mode, corner)] = (float(registers[0][2]), registers[0][3])
            report.check(name, over == 0 and worst <= MAX_CLOCK_SLEW_NS,
                         f"{pins} clock pins, worst {worst:.3f} ns at {worst_pin}, {over} over {MAX_CLOCK_SLEW_NS} ns"
                         + (f", first {figures[0][5]}" if over else ""))
    return clock_ports


def is_repeater(master):
    directions = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return not master.isBlock() and directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


def is_diode(master):
    return master.getType() == "CORE_ANTENNACELL"


def trunk_nets(block, clock_ports):
    # A clock net that drives only tree buffers and clock gates lies above the leaf drivers. Antenna
    # diodes on it are no loads of the tree: counted as loads, they made 9 trunk nets of run 18 read
    # as signal nets, whose met5 then failed the signal rule and whose lower wire escaped this one.
    pending = [block.findBTerm(port).getNet() for port in clock_ports if block.findBTerm(port) is not None]
    seen = set()
    trunk = []
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal() and not is_diode(iterm.getInst().getMaster())]
        repeaters = 0
        for iterm in loads:
            inst = iterm.getInst()
            gated = inst.findITerm("GCLK")
            if gated is not None and iterm.getMTerm().getName() == "CLK":
                repeaters += 1
                pending.append(gated.getNet())
            elif is_repeater(inst.getMaster()):
                repeaters += 1
                pending.append(inst.getFirstOutput().getNet())
        if loads and repeaters == len(loads):
            trunk.append(net)
    return trunk


def wire_shapes(net):
    # Each path segment becomes a rectangle of its wire width. Patches and vias are left out.
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, width, previous = None, 0, None
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in paths:
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            width = layer.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            if previous is not None and (x, y) != previous:
                half = width // 2
                shapes.append((layer.getName(), min(x, previous[0]) - half, min(y, previous[1]) - half,
                               max(x, previous[0]) + half, max(y, previous[1]) + half, width))
            previous = (x, y)
    return shapes


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [box for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes


def near(shape, boxes, reach):
    return any(shape[1] >= box.xMin() - reach and shape[3] <= box.xMax() + reach
               and shape[2] >= box.yMin() - reach and shape[4] <= box.yMax() + reach for box in boxes)


def check_trunk(report, block, nets):
    tech = block.getDataBase().getTech()
    reach = int(STUB_REACH_UM * block.getDbUnitsPerMicron())
    widths = {name: TRUNK_WIDTH_FACTOR * tech.findLayer(name).getWidth() for name in TRUNK_LAYERS}
    unrouted, low, narrow = [], [], []
    length = 0
    for net in nets:
        shapes = wire_shapes(net)
        if not shapes:
            unrouted.append(net.getName())
            continue
        boxes = pin_boxes(net)
        for shape in shapes:
            layer, dx, dy, width = shape[0], shape[3] - shape[1], shape[4] - shape[2], shape[5]
            if layer in TRUNK_LAYERS:
                length += max(dx, dy) - width
                if width < widths[layer]:
                    narrow.append(f"{net.getName()} on {layer}")
            elif not near(shape, boxes, reach):
                low.append(f"{net.getName()} on {layer}")
    microns = length / block.getDbUnitsPerMicron()
    report.check("trunk nets", bool(nets) and not unrouted,
                 f"{len(nets)} clock nets above the leaf buffers, {len(unrouted)} without wires"
                 + (f", first {unrouted[0]}" if unrouted else ""))
    report.check("trunk layers", bool(nets) and not low,
                 f"{microns:.0f} um on {' and '.join(TRUNK_LAYERS)}, {len(low)} wires elsewhere beyond the pin stubs"
                 + (f", first {low[0]}" if low else ""))
    report.check("trunk width", bool(nets) and not narrow,
                 f"{len(narrow)} wires narrower than {TRUNK_WIDTH_FACTOR} x minimum" + (f", first {narrow[0]}" if narrow else ""))
    return microns


def check_signal_layers(report, block, trunk):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    names = {net.getName() for net in trunk}
    high = []
    routed = 0
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in names:
            continue
        shapes = wire_shapes(net)
        routed += bool(shapes)
        if any(tech.findLayer(shape[0]).getRoutingLevel() > top for shape in shapes):
            high.append(net.getName())
    report.check("signal layers", routed > 0 and not high,
                 f"{routed} routed nets outside the trunk, {len(high)} above {SIGNAL_TOP_LAYER}"
                 + (f", first {high[0]}" if high else ""))


def overlaps(box, area):
    return box[2] > area[0] and box[3] > area[1] and box[0] < area[2] and box[1] < area[3]


def check_keepout(report, block):
    die = block.getDieArea()
    side = int(die.dx() * KEEPOUT_FRACTION)
    area = (die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())
    found = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area):
            found.append(f"instance {inst.getName()}")
    for net in block.getNets():
        if any(overlaps(shape[1:5], area) for shape in wire_shapes(net)):
            found.append(f"wire of {net.getName()}")
        for swire in net.getSWires():
            if any(overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area) for box in swire.getWires()):
                found.append(f"supply wire of {net.getName()}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if any(overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area) for box in bpin.getBoxes()):
                found.append(f"pin {bterm.getName()}")
    for fill in block.getFills():
        box = fill.getRect()
        if overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area):
            found.append("metal fill")
    report.check("keep-out", not found,
                 f"{len(found)} objects inside the {side / block.getDbUnitsPerMicron():.1f} um square"
                 + (f", first {found[0]}" if found else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="a mode and its constraints, in place of the project's func and shift")
    args = parser.parse_args()
    modes = {name: pathlib.Path(sdc).resolve() for name, sdc in (item.split("=", 1) for item in args.mode)} \
        if args.mode else MODES

    if not args.database.is_file():
        print(f"FAIL  input: {args.database} does not exist")
        print("CLOCK CHECK FAIL")
        sys.exit(1)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, str(args.database))
    except Exception as error:
        print(f"FAIL  input: {args.database} could not be read ({error})")
        print("CLOCK CHECK FAIL")
        sys.exit(1)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  input: {args.database} holds no design")
        print("CLOCK CHECK FAIL")
        sys.exit(1)
    block = chip.getBlock()
    args.folder.mkdir(parents=True, exist_ok=True)

    report = Report()
    clock_ports = measure_slew(report, args.database.resolve(), args.folder.resolve(), modes)
    report.check("clock ports", bool(clock_ports), f"trunks traced from {' '.join(sorted(clock_ports)) or 'no port'}")
    trunk = trunk_nets(block, clock_ports)
    trunk_length = check_trunk(report, block, trunk)
    check_signal_layers(report, block, trunk)
    check_keepout(report, block)

    print()
    print(f"{'mode':<8}{'corner':<9}{'clock pins':>11}{'worst slew (ns)':>17}  worst pin")
    for mode, corner, pins, worst, worst_pin, over in report.figures:
        print(f"{mode:<8}{corner:<9}{pins:>11}{worst:>17.3f}  {worst_pin}")
    print(f"trunk nets {len(trunk)}, {trunk_length:.0f} um on {' and '.join(TRUNK_LAYERS)}")
    # Sign-off judges register clock pins at the typical corner, so the figure is shown, not checked.
    for (mode, corner), (worst, worst_pin) in report.registers.items():
        if corner == "typical":
            print(f"register clock pins {mode} typical: worst {worst * 1000:.0f} ps at {worst_pin}, "
                  f"sign-off allows {REGISTER_SLEW_TYPICAL_NS * 1000:.0f} ps")
    print(f"CLOCK CHECK {'FAIL' if report.failures else 'PASS'}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
