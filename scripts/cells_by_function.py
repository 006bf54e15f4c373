# Cells of sgr_core by function, stage and unit

import collections
import json
import os
import re
import sys

import odb

# Stages in flow order, each with the databases that it writes
STAGES = [
    ("floorplan", ["2_floorplan.odb", "3_pdn.odb"]),
    ("placement", ["4_place.odb"]),
    ("clock tree", ["5_1_cts.odb", "5_cts.odb"]),
    ("global route", ["6_1_grt.odb"]),
    ("detailed route", ["6_2_route.odb"]),
    ("routed repair", ["6_4_eco.odb"]),
    ("last fixes", ["6_7_fix_shift.odb", "6_9_fix.odb"]),
    ("antenna buffers", ["6_final.odb"]),
]

FUNCTIONS = ["buffer", "inverter", "delay", "tie", "clock gate", "register", "logic", "diode", "fill", "macro"]

# Function of a master, tested in this order
MASTER_FUNCTIONS = [
    (r"sg13g2_(fill|decap)_", "fill"),
    (r"sg13g2_antennanp$", "diode"),
    (r"sg13g2_tie(hi|lo)$", "tie"),
    (r"sg13g2_s?l?gcp_", "clock gate"),
    (r"sg13g2_dly", "delay"),
    (r"sg13g2_(buf|clkbuf)_", "buffer"),
    (r"sg13g2_(inv|clkinv)_", "inverter"),
    (r"sg13g2_(s?dfr|s?dfb|sdf|dlh|dll)", "register"),
    (r"sg13g2_", "logic"),
]


def fail(message):
    print(f"cells_by_function: FAIL: {message}")
    sys.exit(1)


def function_of(master_name, is_block=False):
    if is_block:
        return "macro"
    for pattern, function in MASTER_FUNCTIONS:
        if re.match(pattern, master_name):
            return function
    fail(f"master {master_name} has no function")


def unit_of_name(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spares"
    match = re.match(r"(u_\w+)[./]", name)
    return match.group(1) if match else None


def read_block(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    print(f"cells_by_function: reading {path}", file=sys.stderr)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return database, block


def synthesis_counts(folder):
    """Count the synthesised netlist by function, flat and by unit from Yosys's statistics."""
    netlist = f"{folder}/1_synth.v"
    statistics = f"{folder}/synth/stat.json"
    for path in (netlist, statistics):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    flat = collections.Counter()
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
            if match:
                master = match.group(1)
                flat[function_of(master, master.startswith("RM_IHPSG13"))] += 1

    with open(statistics) as source:
        modules = json.load(source)["modules"]

    def count(module):
        found = collections.Counter()
        for cell_type, number in modules[module]["num_cells_by_type"].items():
            inner = cell_type if cell_type in modules else "\\" + cell_type
            if inner in modules:
                for function, cells in count(inner).items():
                    found[function] += number * cells
            else:
                found[function_of(cell_type, cell_type.startswith("RM_IHPSG13"))] += number
        return found

    top = "\\sgr_core"
    if top not in modules:
        fail(f"{statistics} has no module sgr_core")
    by_unit = collections.defaultdict(collections.Counter)
    for cell_type, number in modules[top]["num_cells_by_type"].items():
        inner = cell_type if cell_type in modules else "\\" + cell_type
        if inner in modules:
            unit = re.sub(r"^\$paramod\\(\w+)\\.*", r"\1", inner).lstrip("\\")
            for function, cells in count(inner).items():
                by_unit[unit][function] += number * cells
        else:
            by_unit["sgr_core"][function_of(cell_type, cell_type.startswith("RM_IHPSG13"))] += number

    total = collections.Counter()
    for counts in by_unit.values():
        total.update(counts)
    # Yosys writes its statistics before it maps constants to the two shared tie cells
    ties = flat["tie"] - total["tie"]
    if 0 < ties <= 2:
        by_unit["sgr_core"]["tie"] += ties
        total["tie"] += ties
    if total != flat:
        fail(f"{netlist} ({dict(flat)}) and {statistics} ({dict(total)}) disagree")
    return flat, by_unit


def assign_units(block):
    """Unit of each instance: from its name, else from the net it drives, else from the cells that net drives."""
    units = {}
    outputs = {}
    for inst in block.getInsts():
        name = inst.getName()
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if not nets:
            # A diode drives nothing: take the net that it guards
            nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        outputs[name] = nets
        unit = unit_of_name(name)
        if unit is None:
            for net in nets:
                unit = unit_of_name(net.getName())
                if unit:
                    break
        if unit:
            units[name] = unit

    # Take the commonest unit among the loads, repeated until nothing changes
    changed = True
    while changed:
        changed = False
        for inst in block.getInsts():
            name = inst.getName()
            if name in units:
                continue
            votes = collections.Counter()
            for net in outputs[name]:
                for iterm in net.getITerms():
                    if iterm.isInputSignal():
                        load = iterm.getInst().getName()
                        if load in units:
                            votes[units[load]] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                changed = True
    return units


def write_table(path, header, rows):
    with open(path, "w") as table:
        table.write(",".join(header) + "\n")
        for row in rows:
            table.write(",".join(str(value) for value in row) + "\n")
    print(f"cells_by_function: wrote {path}", file=sys.stderr)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit scripts/cells_by_function.py FLOW_FOLDER OUT_FOLDER")
    folder, out = sys.argv[1:]
    os.makedirs(out, exist_ok=True)

    synthesis, synthesis_units = synthesis_counts(folder)

    # Name each cell by the stage whose database first holds it
    first_stage = {}
    for stage, files in STAGES:
        for file_name in files:
            database, block = read_block(f"{folder}/{file_name}")
            for inst in block.getInsts():
                first_stage.setdefault(inst.getName(), stage)
            if file_name != "6_final.odb":
                odb.dbDatabase.destroy(database)
    final = block
    units = assign_units(final)
    dbu = final.getDbUnitsPerMicron()

    # Count the final cells by stage first, then by master function
    stage_names = [stage for stage, files in STAGES]
    by_stage = collections.defaultdict(collections.Counter)
    area_by_stage = collections.defaultdict(float)
    by_unit = collections.defaultdict(collections.Counter)
    unit_stage = collections.defaultdict(collections.Counter)
    for inst in final.getInsts():
        name = inst.getName()
        stage = first_stage[name]
        master = inst.getMaster()
        function = function_of(master.getName(), master.isBlock())
        by_stage[function][stage] += 1
        area_by_stage[(function, stage)] += master.getWidth() * master.getHeight() / dbu**2
        if function not in ("fill", "macro"):
            unit = units.get(name, "unassigned")
            by_unit[unit][function] += 1
            unit_stage[unit][stage] += 1

    # Table by function: the synthesised netlist, then the final cells by their first stage
    header = ["function", "synthesis netlist"] + stage_names + ["final total", "final area um2"]
    rows = []
    totals = collections.Counter()
    for function in FUNCTIONS:
        counts = [by_stage[function][stage] for stage in stage_names]
        area = sum(area_by_stage[(function, stage)] for stage in stage_names)
        rows.append([function, synthesis[function]] + counts + [sum(counts), f"{area:.1f}"])
        if function not in ("fill", "macro"):
            totals["synthesis netlist"] += synthesis[function]
            for stage in stage_names:
                totals[stage] += by_stage[function][stage]
            totals["area"] += area
    rows.append(["cells without fill and macros", totals["synthesis netlist"]] + [totals[stage] for stage in stage_names]
                + [sum(totals[stage] for stage in stage_names), f"{totals['area']:.1f}"])
    write_table(f"{out}/by_function.csv", header, rows)
    print("== cells by function: synthesised netlist, and final cells by the stage that first holds them")
    for row in [header] + rows:
        print(" ".join(f"{value:>14}" if index else f"{value:<30}" for index, value in enumerate(row)))

    # Table by unit and function on the final database
    counted = FUNCTIONS[:-2]
    header = ["unit"] + counted + ["total", "added after floorplan"]
    rows = []
    for unit in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
        counts = [by_unit[unit][function] for function in counted]
        added = sum(unit_stage[unit][stage] for stage in stage_names[1:])
        rows.append([unit] + counts + [sum(counts), added])
    write_table(f"{out}/by_unit.csv", header, rows)
    with open(f"{out}/unassigned.txt", "w") as listing:
        for inst in final.getInsts():
            master = inst.getMaster()
            if inst.getName() not in units and function_of(master.getName(), master.isBlock()) not in ("fill", "macro"):
                listing.write(f"{inst.getName()} {master.getName()} {first_stage[inst.getName()]}\n")
    print("== final cells by unit (fill and macros left out); unassigned cells drive no unit's cell")
    for row in [header] + rows:
        print(" ".join(f"{value:>10}" if index else f"{value:<22}" for index, value in enumerate(row)))

    # Table by module of the synthesised netlist, from Yosys's statistics
    header = ["module"] + counted + ["total"]
    rows = []
    for module in sorted(synthesis_units, key=lambda key: -sum(synthesis_units[key].values())):
        counts = [synthesis_units[module][function] for function in counted]
        rows.append([module] + counts + [sum(counts)])
    write_table(f"{out}/synthesis_by_module.csv", header, rows)
    print("== synthesised netlist by module")
    for row in [header] + rows:
        print(" ".join(f"{value:>10}" if index else f"{value:<22}" for index, value in enumerate(row)))


main()
