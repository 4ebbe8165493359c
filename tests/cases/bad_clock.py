import os
import pathlib
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])

CHECK = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_clock.py"


def microns(block, value):
    return int(value * block.getDbUnitsPerMicron())


def trunk_net(block):
    # A trunk net inside the block, driven by a tree buffer rather than a port.
    return next(net for net in block.getNets() if net.getNonDefaultRule() is not None and net.getWire() is not None
                and not net.getBTerms())


def signal_net(block):
    return next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and not net.isSpecial()
                and net.getNonDefaultRule() is None and net.getWire() is not None)


def add_wire(block, net, layer_name, length):
    # A straight run near the south-west corner, away from the net's pins, joins the net's wire. The
    # net keeps its own wire and pins, so that its extraction stays readable and the slew sessions
    # still run: replacing the whole wire left the net without connections in the SPEF, the slew
    # sessions stopped on it, and the layer checks then found no trunk to judge.
    die = block.getDieArea()
    x = die.xMin() + microns(block, 4.0)
    y = die.yMin() + microns(block, 4.0)
    scratch = odb.dbNet_create(block, "damage_scratch")
    wire = odb.dbWire_create(scratch)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(block.getDataBase().getTech().findLayer(layer_name), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + microns(block, length), y)
    encoder.end()
    net.getWire().append(wire)
    odb.dbNet_destroy(scratch)


def trunk_on_met3(block):
    add_wire(block, trunk_net(block), "met3", 30.0)


def narrow_trunk(block):
    add_wire(block, trunk_net(block), "met5", 30.0)


def signal_on_met5(block):
    add_wire(block, signal_net(block), "met5", 30.0)


def diode_trunk_on_met3(block):
    # An antenna diode joins a trunk net beside its driver, and the net gains a met3 run: the diode
    # must not turn the net into a signal net that the trunk rule no longer judges.
    net = trunk_net(block)
    driver = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal())
    diode = odb.dbInst_create(block, block.getDataBase().findMaster("sky130_fd_sc_hd__diode_2"), "damage_diode")
    diode.setLocation(*driver.getInst().getLocation())
    diode.setPlacementStatus("PLACED")
    diode.findITerm("DIODE").connect(net)
    add_wire(block, net, "met3", 30.0)


def cell_in_keepout(block):
    die = block.getDieArea()
    cell = next(inst for inst in block.getInsts() if inst.getPlacementStatus() == "PLACED")
    cell.setLocation(die.xMax() - die.dx() // 10, die.yMax() - die.dx() // 10)


def weak_clock_driver(block):
    # The trunk net with the most loads gets the kit's smallest clock buffer as its driver, and its
    # loads the largest clock buffer.
    database = block.getDataBase()
    nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None and not net.getBTerms()]
    root = max(nets, key=lambda net: sum(iterm.isInputSignal() for iterm in net.getITerms()))
    for iterm in root.getITerms():
        size = "1" if iterm.isOutputSignal() else "16"
        iterm.getInst().swapMaster(database.findMaster(f"sky130_fd_sc_hd__clkbuf_{size}"))


CASES = {
    "trunk segment on met3": (trunk_on_met3, "FAIL  trunk layers"),
    "trunk segment on met3 behind a diode": (diode_trunk_on_met3, "FAIL  trunk layers"),
    "trunk at minimum width": (narrow_trunk, "FAIL  trunk width"),
    "signal wire on met5": (signal_on_met5, "FAIL  signal layers"),
    "cell in the keep-out": (cell_in_keepout, "FAIL  keep-out"),
    "weak clock driver": (weak_clock_driver, "FAIL  clock slew"),
}


def run_check(database, folder, modes):
    result = subprocess.run(["python3", str(CHECK), str(database), str(folder), *modes], capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    failed = [line for line in lines if line.startswith("FAIL")]
    return result.returncode, failed, lines[-1] if lines else result.stderr.strip(), checks(lines)


def checks(lines):
    # Each check's verdict and line, by the check's name.
    found = {}
    for line in lines:
        if line.startswith(("PASS  ", "FAIL  ")) and ":" in line:
            found[line[6:].split(":", 1)[0]] = line
    return found


def figures(line):
    return line.split(", first ")[0]


def judge(expected, clean, damaged):
    # A case is caught when the expected check fails with figures other than the undamaged
    # database's (a new failure, or another count where that check already fails), and every other
    # check gives the undamaged database's verdict, so that the failure comes from the damage itself
    # and not from a session that could not run.
    # The first net that a line names may differ from one reading to the next, so it is not compared.
    family = expected[6:]
    hit = [line for name, line in damaged.items() if name.startswith(family) and line.startswith("FAIL")]
    new = [line for line in hit if figures(clean.get(line[6:].split(":", 1)[0], "")) != figures(line)]
    others = {name for name in set(clean) | set(damaged) if not name.startswith(family)
              and (clean.get(name, "missing")[:4] != damaged.get(name, "missing")[:4])}
    return bool(new), new[0] if new else (hit[0] if hit else "no failure of the expected check"), sorted(others)


def main():
    source, folder = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    modes = [f"--mode={mode}" for mode in sys.argv[3:]]
    folder.mkdir(parents=True, exist_ok=True)
    missed = []

    # The undamaged database may already fail a check (the layer rules are open); a case on that
    # check then counts only if the damage changes its figures.
    code, clean_failures, verdict, clean_checks = run_check(source, folder / "clean", modes)
    print(f"{'PASSED' if code == 0 else 'FAILED'}  undamaged database: {verdict}")
    for line in clean_failures:
        print(f"        {line}")
    if not clean_checks:
        missed.append("undamaged database")

    for name, (damage, expected) in CASES.items():
        database = odb.dbDatabase.create()
        odb.read_db(database, str(source))
        damage(database.getChip().getBlock())
        path = folder / (name.replace(" ", "_") + ".odb")
        odb.write_db(database, str(path))
        code, failures, verdict, damaged_checks = run_check(path, folder / name.replace(" ", "_"), modes)
        new, line, others = judge(expected, clean_checks, damaged_checks)
        caught = code != 0 and new and not others
        print(f"{'CAUGHT' if caught else 'MISSED'}  {name}: {line}"
              + (f" (other checks changed: {', '.join(others)})" if others else ""))
        if not caught:
            missed.append(name)

    garbage = folder / "not_a_database.odb"
    garbage.write_text("routing\n")
    for name, path in (("missing database", folder / "missing.odb"), ("unreadable database", garbage)):
        code, failures, verdict, _ = run_check(path, folder / "input", modes)
        found = [line for line in failures if line.startswith("FAIL  input")]
        caught = code != 0 and bool(found)
        print(f"{'CAUGHT' if caught else 'MISSED'}  {name}: {found[0] if found else verdict}")
        if not caught:
            missed.append(name)

    print(f"CLOCK CASES {'FAIL' if missed else 'PASS'}" + (f": {', '.join(missed)}" if missed else ""))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
