import argparse
import csv
import subprocess
import sys

try:
    import odb
except ImportError:
    result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]])
    sys.exit(result.returncode)

CLOCK_PORTS = ("clk", "axi_clk", "afe_clk")


def is_repeater(master):
    directions = [mterm.getIoType() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
    return not master.isBlock() and directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1


def name(inst):
    # The database escapes the brackets of instance names, and sign-off's tables do not.
    return inst.getName().replace("\\", "")


def clock_cells(block):
    # Buffers, inverters and clock gates from each clock port down to the register clock pins.
    pending = [block.findBTerm(port).getNet() for port in CLOCK_PORTS]
    seen, cells = set(), {}
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            gated = inst.findITerm("GCLK")
            if gated is not None and iterm.getMTerm().getName() == "CLK":
                cells[name(inst)] = "gate"
                pending.append(gated.getNet())
            elif is_repeater(inst.getMaster()):
                cells[name(inst)] = "repeater"
                pending.append(inst.getFirstOutput().getNet())
    return cells


def main():
    parser = argparse.ArgumentParser(description="Clock network share of standard-cell area and power.")
    parser.add_argument("database")
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off power run")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron() ** 2
    cells = clock_cells(block)

    area = {"clock": 0.0, "all": 0.0}
    count = {"gate": 0, "repeater": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") \
                or master.getName().startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")):
            continue
        cell_area = master.getWidth() * master.getHeight() / units
        area["all"] += cell_area
        if name(inst) in cells:
            area["clock"] += cell_area
            count[cells[name(inst)]] += 1

    power = {"clock": 0.0, "cells": 0.0, "all": 0.0}
    missing = set(cells)
    with open(args.power) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            total = float(row["total_w"])
            power["all"] += total
            if not row["cell"].startswith("sky130_sram"):
                power["cells"] += total
            if row["instance"] in cells:
                power["clock"] += total
                missing.discard(row["instance"])
    if missing:
        print(f"FAIL  {len(missing)} clock cells have no row in {args.power}, first {sorted(missing)[0]}")
        sys.exit(1)

    print(f"clock cells: {count['gate']} clock gates, {count['repeater']} buffers, inverters and delay cells")
    print(f"standard-cell area: {area['all']:.0f} um2, clock network {area['clock']:.0f} um2 "
          f"({100 * area['clock'] / area['all']:.1f}%)")
    print(f"power: {1e3 * power['all']:.2f} mW in all, {1e3 * power['cells']:.2f} mW in standard cells, "
          f"clock network {1e3 * power['clock']:.2f} mW ({100 * power['clock'] / power['all']:.1f}% of all, "
          f"{100 * power['clock'] / power['cells']:.1f}% of the standard cells)")


if __name__ == "__main__":
    main()
