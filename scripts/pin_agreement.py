"""Block views against flat timing, pin by pin"""

import argparse
import sys

# Clock pins lie on no data path in flat timing, while a view's clock-to-output arcs start at them
CLOCK_PINS = {"u_core/clk", "u_core/hl_rx_clk", "u_core/fe_clk", "u_core/hl_tx_clk"}


def read(path):
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"pin_agreement: cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"pin_agreement: {path}:{number}: cannot read '{line.rstrip()}'")
            pin, edge, clock, setup, hold = fields
            try:
                values = tuple(None if value == "none" else float(value) for value in (setup, hold))
            except ValueError:
                sys.exit(f"pin_agreement: {path}:{number}: cannot read '{line.rstrip()}'")
            if (pin, edge, clock) in slacks:
                sys.exit(f"pin_agreement: {path}:{number}: {pin} {edge} {clock} given twice")
            slacks[(pin, edge, clock)] = values
    if not slacks:
        sys.exit(f"pin_agreement: {path} holds no pin")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat", help="pin slacks of flat timing (scripts/pin_slacks.tcl)")
    parser.add_argument("views", help="pin slacks of the chip timed on the block's view")
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest amount in ns by which the view may be kinder than flat timing")
    arguments = parser.parse_args()
    flat, views = read(arguments.flat), read(arguments.views)

    # Compare each pin, edge at the pin and endpoint clock. A difference is the view's slack minus flat timing's,
    # so a positive one means the view is kinder.
    problems = []
    worst = {"setup": [0.0, ""], "hold": [0.0, ""]}
    keys = sorted(key for key in set(flat) | set(views) if key[0] not in CLOCK_PINS)
    print(f"{'pin':20} {'edge':4} {'clock':9} {'setup flat':>10} {'view':>8} {'diff':>7}   {'hold flat':>9} {'view':>8} {'diff':>7}")
    for key in keys:
        pin, edge, clock = key
        label = f"{pin} {edge} {clock}"
        if key not in flat or key not in views:
            problems.append(f"{label}: paths in {'flat timing' if key in flat else 'the view'} only")
            continue
        text = [f"{pin:20} {edge:4} {clock:9}"]
        for index, kind in enumerate(("setup", "hold")):
            a, b = flat[key][index], views[key][index]
            if (a is None) != (b is None):
                problems.append(f"{label}: {kind} slack in {'flat timing' if b is None else 'the view'} only")
            difference = None if a is None or b is None else b - a
            if difference is not None:
                if difference > worst[kind][0]:
                    worst[kind] = [difference, label]
                if difference > arguments.tolerance:
                    problems.append(f"{label}: {kind} view kinder than flat timing by {difference:.3f} ns")
            show = lambda value: "-" if value is None else f"{value:.3f}"
            text.append(f"{show(a):>10} {show(b):>8} {show(difference):>7}  ")
        print(" ".join(text))

    for kind, (difference, label) in worst.items():
        if label:
            print(f"pin_agreement: view kindest in {kind} by {difference:+.3f} ns at {label}")
        else:
            print(f"pin_agreement: view nowhere kinder in {kind}")
    for problem in problems:
        print(f"pin_agreement: {problem}")
    if problems:
        print(f"pin_agreement: FAIL, {len(problems)} problems at a tolerance of {arguments.tolerance:.3f} ns")
        sys.exit(1)
    print(f"pin_agreement: PASS, no view kinder than flat timing by more than {arguments.tolerance:.3f} ns")


main()
