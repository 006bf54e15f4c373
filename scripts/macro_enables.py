#!/usr/bin/env python3
# SRAM enables in the power window

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 8.695
WORKLOAD = "+test=workload +fe_period_ns=488.28 +watchdog_us=30000"

CLOCK = 0x01
ENABLE = 0x02
WRITE = 0x04
READ = 0x08
WRITE_READ = 0x20
READ_USED = 0x40

LIBERTY = {
    "1P": "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "2P": "RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
}


class Failure(Exception):
    pass


def say(message):
    print(f"macro_enables: {message}", flush=True)


def run(command, log_name, cwd=ROOT):
    say(f"running {' '.join(command[:3])} ... (log {log_name})")
    with open(log_name, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_name) as log:
            tail = log.readlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}:\n" + "".join(tail))


# Build the locked bench with the monitor beside it
def build(out, threads):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(ROOT, name) for name in design["files"] + design["bench"]["files"]]
    models = [os.path.join(ROOT, "tb", name + ".sv") for name in design["macros"] if name.startswith("RM_")]
    script_dir = os.path.join(ROOT, "scripts")
    files = [os.path.join(script_dir, "macro_enables_cells.sv")] + models + sources
    files.append(os.path.join(script_dir, "macro_enables_monitor.sv"))
    for name in files:
        if not os.path.exists(name):
            raise Failure(f"missing source {name}")
    obj = os.path.join(out, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "--top-module", "sgr_chip_tb", "--Mdir", obj,
               "-o", "bench", "-j", str(threads), "--x-initial", "unique", "--x-assign", "unique",
               "-I" + os.path.join(ROOT, "rtl"), "-I" + os.path.join(ROOT, "tb")] + files
    run(command, os.path.join(out, "build.log"))
    return os.path.join(obj, "bench")


# Run one bench test with the monitor writing its record
def simulate(binary, out, plusargs):
    dump = os.path.join(out, "enables.txt")
    if os.path.exists(dump):
        os.remove(dump)
    log_name = os.path.join(out, "bench.log")
    command = [binary, "+verilator+seed+1"] + shlex.split(plusargs) + [f"+period_ns={PERIOD_NS}",
                                                                        f"+monitor_out={dump}"]
    begun = time.time()
    run(command, log_name)
    say(f"bench ran in {time.time() - begun:.0f} s")
    return log_name, dump


# Read the bench's verdict and window
def read_log(log_name):
    with open(log_name) as handle:
        lines = [line.rstrip("\n") for line in handle]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if verdicts != ["BENCH PASS"] or any("%Error" in line or "$error" in line for line in lines):
        raise Failure(f"{log_name}: the bench did not pass ({verdicts or 'no verdict'})")
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    for name in ("peak_begin_ns", "peak_end_ns", "cycles_per_hypothesis"):
        if name not in figures:
            raise Failure(f"{log_name}: no FIGURE {name}")
    if figures["peak_end_ns"] <= figures["peak_begin_ns"]:
        raise Failure(f"{log_name}: empty window {figures['peak_begin_ns']} to {figures['peak_end_ns']} ns")
    irq = [line for line in lines if "hypothesis" in line and ("done after" in line or "intervals" in line)]
    return figures, irq


# Count the flags of every port over the window
def count(dump, begin_ns, end_ns):
    with open(dump) as handle:
        header = handle.readline().split()
        if not header or header[0] != "ports":
            raise Failure(f"{dump}: no port list on the first line")
        ports = header[1:]
        totals = {port: {"states": {}, "idle_states": {}} for port in ports}
        keys = ("clock", "enable", "write", "read", "write_read", "read_used", "idle_enable", "clock_only",
                "din_enabled", "din_idle", "addr_enabled", "addr_idle")
        for port in ports:
            totals[port].update({key: 0 for key in keys})
        first = None
        last = None
        ended = None
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if fields and fields[0] == "end":
                if len(fields) != 4:
                    raise Failure(f"{dump}:{number}: unreadable end line")
                ended = [int(field) for field in fields[1:]]
                continue
            if ended is not None or len(fields) != 2 + len(ports):
                raise Failure(f"{dump}:{number}: unparsed line '{line.strip()}'")
            try:
                cycle = int(fields[0])
                edge_ps = int(fields[1])
                values = [[int(part, 16) for part in field.split(":")] for field in fields[2:]]
                if any(len(value) != 3 for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{dump}:{number}: unparsed line '{line.strip()}'")
            if first is None:
                first = (cycle, edge_ps)
            last = (cycle, edge_ps)
            if not begin_ns * 1000 <= edge_ps < end_ns * 1000:
                continue
            for port, (value, din_changes, addr_changes) in zip(ports, values):
                total = totals[port]
                enabled = "enabled" if value & ENABLE else "idle"
                total["din_" + enabled] += din_changes
                total["addr_" + enabled] += addr_changes
                total["clock"] += bool(value & CLOCK)
                total["enable"] += bool(value & ENABLE)
                total["write"] += bool(value & WRITE)
                total["read"] += bool(value & READ)
                total["write_read"] += bool(value & WRITE_READ)
                total["read_used"] += bool(value & READ_USED)
                total["idle_enable"] += bool(value & ENABLE) and not value & (WRITE_READ | READ_USED)
                total["clock_only"] += bool(value & CLOCK) and not value & ENABLE
                if value & CLOCK:
                    state = (bool(value & ENABLE), bool(value & WRITE), bool(value & READ))
                    total["states"][state] = total["states"].get(state, 0) + 1
                    if value & ENABLE and not value & (WRITE_READ | READ_USED):
                        total["idle_states"][state] = total["idle_states"].get(state, 0) + 1
    if ended is None:
        raise Failure(f"{dump}: no end line, the record is cut short")
    if ended[2]:
        raise Failure(f"{dump}: the monitor ran out of cycles")
    if first is None or last[0] == first[0]:
        raise Failure(f"{dump}: too few cycles to place the window")
    period_ps = (last[1] - first[1]) / (last[0] - first[0])
    # The bench rounds each half period to the picosecond, so 8.695 ns runs as 8.696 ns
    if abs(period_ps - PERIOD_NS * 1000) > 2:
        raise Failure(f"{dump}: clock period {period_ps:.1f} ps, expected {PERIOD_NS * 1000:.0f} ps")
    window = sum(1 for cycle in range(ended[0])
                 if begin_ns * 1000 <= first[1] + (cycle - first[0]) * period_ps < end_ns * 1000)
    if window == 0:
        raise Failure(f"{dump}: no core cycle inside {begin_ns} to {end_ns} ns")
    if not any(total["enable"] for total in totals.values()):
        raise Failure(f"{dump}: no macro enabled in the window, so the monitor's taps see nothing")
    return ports, totals, window, period_ps / 1000


# Read each clock pin's energy per state from the Liberty
def read_energies(kind):
    name = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", LIBERTY[kind])
    if not os.path.exists(name):
        raise Failure(f"missing Liberty {name}")
    with open(name) as handle:
        text = handle.read()
    match = re.search(r"pin\(A_CLK\)\s*\{", text)
    if not match:
        raise Failure(f"{name}: no pin A_CLK")
    depth = 1
    position = match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = text[match.end():position]
    energies = {}
    for group in re.finditer(r'when\s*:\s*"([^"]*)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)', body):
        terms = [term.strip() for term in group.group(1).split("&")]
        state = []
        for pin in ("A_MEN", "A_WEN", "A_REN"):
            if pin in terms:
                state.append(True)
            elif "!" + pin in terms:
                state.append(False)
            else:
                raise Failure(f"{name}: unread condition '{group.group(1)}'")
        energies[tuple(state)] = float(group.group(2))
    if len(energies) != 8:
        raise Failure(f"{name}: {len(energies)} of 8 clock states read")

    # Take a data or address pin's energy per change as the mean of its rise and fall
    for pin in ("A_DIN", "A_ADDR"):
        match = re.search(r"pin\(" + pin + r"\[[0-9]+:0\]\)\s*\{", text)
        if not match:
            raise Failure(f"{name}: no pin {pin}")
        groups = re.findall(r'when\s*:\s*"(!?)A_MEN";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\);\s*\}'
                            r'\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([^)]*)\)', text[match.end():match.end() + 2000])
        if len(groups) < 2:
            raise Failure(f"{name}: unread internal power of {pin}")
        for negated, rise, fall in groups[:2]:
            key = pin[2:].lower() + ("_idle" if negated else "_enabled")
            energies[key] = (float(rise) + float(fall)) / 2
    return energies


def report(ports, totals, window, period_ns, figures, json_name):
    energies = {"1P": read_energies("1P"), "2P": read_energies("2P")}
    window_ns = window * period_ns
    say(f"window {figures['peak_begin_ns']:.0f} to {figures['peak_end_ns']:.0f} ns, {window} core cycles")
    header = ("port", "clock", "enable", "write", "read", "write read", "read used", "idle enable", "mW", "idle mW",
              "duty mW", "din", "din idle", "pins mW")
    rows = []
    summary = {"window_cycles": window, "period_ns": period_ns, "peak_begin_ns": figures["peak_begin_ns"],
               "peak_end_ns": figures["peak_end_ns"], "ports": {}}
    for port in ports:
        total = totals[port]
        energy = energies["2P" if port.startswith("period") else "1P"]

        # Energy of every clocked cycle, and of enabled cycles with no access that the window needs
        picojoules = sum(count * energy[state] for state, count in total["states"].items())
        power_mw = picojoules / window_ns
        pins_mw = sum(total[key] * energy[key] for key in ("din_enabled", "din_idle", "addr_enabled", "addr_idle"))
        pins_mw /= window_ns
        needed = total["write_read"] + total["read_used"]
        idle_mw = sum(count * energy[state] for state, count in total["idle_states"].items()) / window_ns

        # Power as a tool that takes each pin's duty as independent of the others would give it
        duties = [total["enable"] / window, total["write"] / window, total["read"] / window]
        product_mw = 0.0
        for state, picojoule in energy.items():
            if not isinstance(state, tuple):
                continue
            chance = 1.0
            for high, duty in zip(state, duties):
                chance *= duty if high else 1.0 - duty
            product_mw += picojoule * chance * total["clock"] / window / period_ns
        rows.append((port, total["clock"], total["enable"], total["write"], total["read"], total["write_read"],
                     total["read_used"], total["idle_enable"], f"{power_mw:.3f}", f"{idle_mw:.3f}", f"{product_mw:.3f}",
                     total["din_enabled"] + total["din_idle"], total["din_idle"], f"{pins_mw:.3f}"))
        summary["ports"][port] = {key: value for key, value in total.items() if "states" not in key}
        summary["ports"][port]["power_mw"] = power_mw
        summary["ports"][port]["idle_mw"] = idle_mw
        summary["ports"][port]["duty_product_mw"] = product_mw
        summary["ports"][port]["pins_mw"] = pins_mw
        summary["ports"][port]["needed"] = needed
        summary["ports"][port]["duty_enable"] = total["enable"] / window
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))))
    print(rule)
    for row in rows:
        print("  ".join(str(row[i]).rjust(widths[i]) if i else str(row[i]).ljust(widths[i])
                        for i in range(len(header))))
    print(rule)
    total_mw = sum(item["power_mw"] for item in summary["ports"].values())
    idle_mw = sum(item["idle_mw"] for item in summary["ports"].values())
    summary["power_mw"] = total_mw
    summary["idle_mw"] = idle_mw
    product_mw = sum(item["duty_product_mw"] for item in summary["ports"].values())
    summary["duty_product_mw"] = product_mw
    say(f"clock-pin power of the ten macros {total_mw:.3f} mW, of enables without a needed access {idle_mw:.3f} mW")
    say(f"the same from independent pin duties {product_mw:.3f} mW")
    pins_mw = sum(item["pins_mw"] for item in summary["ports"].values())
    summary["pins_mw"] = pins_mw
    say(f"data and address pins {pins_mw:.3f} mW")
    with open(json_name, "w") as handle:
        json.dump(summary, handle, indent=1)
    say(f"figures written to {json_name}")


def main():
    parser = argparse.ArgumentParser(description="Count SRAM clocks, enables and needed accesses in the power window")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "macro_enables"))
    parser.add_argument("--plusargs", default=WORKLOAD)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="count the record of the last run in --out again")
    parser.add_argument("--whole", action="store_true", help="count the whole run instead of the power window")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        if arguments.reuse:
            log_name = os.path.join(arguments.out, "bench.log")
            dump = os.path.join(arguments.out, "enables.txt")
        else:
            binary = build(arguments.out, arguments.threads)
            log_name, dump = simulate(binary, arguments.out, arguments.plusargs)
        if not os.path.exists(dump):
            raise Failure(f"the monitor wrote no record {dump}")
        figures, notes = read_log(log_name)
        for note in notes:
            say("bench: " + note.strip())
        say(f"cycles per hypothesis {figures['cycles_per_hypothesis']:.0f}")
        if arguments.whole:
            figures["peak_begin_ns"] = 0.0
            figures["peak_end_ns"] = 1e12
            say("counting the whole run")
        ports, totals, window, period_ns = count(dump, figures["peak_begin_ns"], figures["peak_end_ns"])
        json_name = os.path.join(arguments.out, "enables_whole.json" if arguments.whole else "enables.json")
        report(ports, totals, window, period_ns, figures, json_name)
    except Failure as failure:
        say(str(failure))
        print("MACRO ENABLES FAIL")
        return 1
    print("MACRO ENABLES DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
