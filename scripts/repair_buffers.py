# Buffers of sgr_core by cause

import math
import os
import re
import sys
from collections import Counter, defaultdict

import odb

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
FANOUT_LIMIT = 8
STAGES = [("floorplan", "3_pdn.odb"), ("placement", "4_place.odb"), ("clock tree", "5_cts.odb"),
          ("global route", "6_1_grt.odb")]

# Repair reasons by the name that the cell was given
REASONS = [
    (r"fanout\d+$", "fanout limit"),
    (r"fanout_tree_\d+$", "fanout limit"),
    (r"load_slew\d+$", "slew"),
    (r"max_cap\d+$", "capacitance"),
    (r"wire\d+$", "long wire or wire slew"),
    (r"(split|rebuffer)\d+$", "setup"),
    (r"(scan_out_buffer_|input|output)\w*$", "port buffer"),
]


def fail(text):
    sys.exit(f"repair_buffers: {text}")


def functions_of_cells():
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY)
    if not os.path.isfile(path):
        fail(f"missing {path}")
    roles = {}
    cell = None
    output = False
    tristate = set()
    function = {}
    for line in open(path):
        found = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if found:
            cell = found.group(1)
            continue
        if re.match(r"\s*direction\s*:\s*\"?output", line):
            output = True
        elif re.match(r"\s*pin\s*\(", line):
            output = False
        found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if found and output and cell:
            function.setdefault(cell, []).append(found.group(1).replace(" ", ""))
        if re.match(r"\s*three_state\s*:", line) and cell:
            tristate.add(cell)
    for cell, outputs in function.items():
        if len(outputs) != 1 or cell in tristate:
            continue
        if outputs[0] in ("A", "(A)"):
            roles[cell] = "delay cell" if "dly" in cell else "buffer"
        elif outputs[0] in ("!A", "!(A)"):
            roles[cell] = "inverter"
    if not {"buffer", "inverter"} <= set(roles.values()):
        fail(f"no buffer or inverter function read from {path}")
    return roles


def read_block(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no block")
    return database, block


def signal_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def reason_of(name):
    for pattern, reason in REASONS:
        if re.match(pattern, name):
            return reason
    return "other"


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: openroad -python -exit scripts/repair_buffers.py FLOW/sgr_core [CSV]")
    folder = sys.argv[1]
    roles = functions_of_cells()

    # Count buffers and inverters by function at every stage
    print("repair_buffers: buffers and inverters by function", file=sys.stderr)
    by_function = []
    for stage, file_name in STAGES:
        path = f"{folder}/{file_name}"
        if not os.path.isfile(path):
            print(f"repair_buffers: {path} not built, stage left out", file=sys.stderr)
            continue
        print(f"repair_buffers: reading {path}", file=sys.stderr)
        _, block = read_block(path)
        counts = Counter(roles.get(inst.getMaster().getName(), "other") for inst in block.getInsts()
                         if not inst.getMaster().isBlock() and not re.match(r"sg13g2_(fill|decap)", inst.getMaster().getName()))
        ties = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_tie"))
        spare_ties = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_tie")
                         and inst.getName().startswith("spare_"))
        by_function.append((stage, counts, ties, spare_ties))
        del block

    # Name the cells that placement added
    _, floorplan = read_block(f"{folder}/3_pdn.odb")
    before = {inst.getName() for inst in floorplan.getInsts()}
    nets_before = {}
    for net in floorplan.getNets():
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                nets_before[(iterm.getInst().getName(), iterm.getMTerm().getName())] = net.getName()
        for bterm in net.getBTerms():
            nets_before[("PORT", bterm.getName())] = net.getName()
    del floorplan
    _, placed = read_block(f"{folder}/4_place.odb")

    def added(inst):
        return (inst.getName() not in before and not inst.getName().startswith("spare_")
                and roles.get(inst.getMaster().getName()) in ("buffer", "inverter"))

    def output_of(inst):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return outputs[0] if outputs else None

    # Trace each added cell back through added cells to the net's own driver
    def root_of(inst):
        while True:
            inputs = [iterm for iterm in signal_pins(inst) if iterm.isInputSignal()]
            net = inputs[0].getNet()
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
                if not ports:
                    fail(f"no driver found above {inst.getName()}")
                return ("PORT", ports[0].getName()), None
            driver = drivers[0].getInst()
            if not added(driver):
                return (driver.getName(), drivers[0].getMTerm().getName()), driver
            inst = driver

    # Loads at the end of a repair tree, below a net
    def leaves(net):
        found = []
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if added(iterm.getInst()):
                found += leaves(output_of(iterm.getInst()).getNet())
            else:
                found.append(iterm)
        found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        return found

    # Name the signal by its driver and its loads
    def signal_of(key, driver, loads):
        name = nets_before.get(key, "")
        pins = Counter(load.getMTerm().getName() if isinstance(load, odb.dbITerm) else "port" for load in loads)
        share = lambda pin: pins[pin] / max(1, sum(pins.values()))
        if name == "scan_en" or share("SCE") > 0.5:
            return "scan enable"
        if name == "test_mode":
            return "test mode"
        if re.search(r"rst_n|reset", name) or share("RESET_B") > 0.5:
            return "reset"
        if driver is not None and driver.getMaster().getName().startswith("sg13g2_tie"):
            return "tie"
        if key[0] == "PORT":
            return "input port"
        if driver is not None and driver.getMaster().isBlock():
            return "SRAM read data"
        if any(not isinstance(load, odb.dbITerm) for load in loads):
            return "output port"
        if share("GATE") > 0.5:
            return "clock-gate enable"
        enables = 0
        for load in loads:
            if not isinstance(load, odb.dbITerm) or load.getMTerm().getName() != "S":
                continue
            output = output_of(load.getInst())
            flops = [iterm for iterm in output.getNet().getITerms() if iterm.getMTerm().getName() == "D"]
            if flops:
                enables += 1
        if enables > 0.5 * len(loads):
            return "register enable"
        if driver is not None and re.search(r"sdfrbp|dfrbp", driver.getMaster().getName()):
            return "register output, data or control"
        return "logic, data or control"

    print("repair_buffers: tracing the cells that placement added", file=sys.stderr)
    trees = defaultdict(list)
    drivers = {}
    for inst in placed.getInsts():
        if added(inst):
            key, driver = root_of(inst)
            trees[key].append(inst)
            drivers[key] = driver

    table = Counter()
    reasons = Counter()
    signals = Counter()
    bound = Counter()
    largest = []
    for key, cells in trees.items():
        driver = drivers[key]
        if key[0] == "PORT":
            net = placed.findBTerm(key[1]).getNet()
        else:
            net = driver.findITerm(key[1]).getNet()
        loads = leaves(net)
        signal = signal_of(key, driver, loads)
        for inst in cells:
            reason = reason_of(inst.getName())
            table[(reason, signal)] += 1
            reasons[reason] += 1
            signals[signal] += 1
        bound[signal] += max(0, math.ceil((len(loads) - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        largest.append((len(cells), nets_before.get(key, key[1]), len(loads), signal))

    # Report
    lines = ["table,row,column,value"]
    print("\nBuffers and inverters by function")
    print(f"{'stage':14} {'buffers':>8} {'delay':>6} {'inverters':>9} {'ties':>5} {'spare ties':>10} {'cells':>7}")
    for stage, counts, ties, spare_ties in by_function:
        cells = sum(counts.values())
        print(f"{stage:14} {counts['buffer']:8} {counts['delay cell']:6} {counts['inverter']:9} {ties:5} {spare_ties:10} {cells:7}")
        for column in ("buffer", "delay cell", "inverter"):
            lines.append(f"function,{stage},{column},{counts[column]}")
        lines.append(f"function,{stage},tie,{ties}")
        lines.append(f"function,{stage},spare tie,{spare_ties}")
        lines.append(f"function,{stage},cells,{cells}")

    columns = sorted(reasons, key=lambda reason: -reasons[reason])
    print(f"\nCells added by placement, by reason and by signal ({sum(reasons.values())} in all)")
    print(f"{'signal':36}" + "".join(f"{column[:14]:>15}" for column in columns) + f"{'all':>7}{'bound':>7}")
    for signal in sorted(signals, key=lambda signal: -signals[signal]):
        row = "".join(f"{table[(column, signal)]:15}" for column in columns)
        print(f"{signal:36}{row}{signals[signal]:7}{bound[signal]:7}")
        for column in columns:
            lines.append(f"cause,{signal},{column},{table[(column, signal)]}")
        lines.append(f"cause,{signal},fanout bound,{bound[signal]}")
    print(f"{'all':36}" + "".join(f"{reasons[column]:15}" for column in columns)
          + f"{sum(reasons.values()):7}{sum(bound.values()):7}")
    print("\nbound: the fewest buffers that keep every pin of the net's original loads within the fanout limit")

    print("\nLargest trees (cells, net, loads, signal)")
    for cells, name, loads, signal in sorted(largest, reverse=True)[:12]:
        print(f"{cells:6} {name:50} {loads:6}  {signal}")

    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"repair_buffers: wrote {sys.argv[2]}", file=sys.stderr)


main()
