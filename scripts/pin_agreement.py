"""Compare the worst slack through each signal pin of u_core in flat timing with the chip timed on the block's view.

Usage: python3 scripts/pin_agreement.py FLAT.txt VIEWS.txt
Each file has one line per pin, "pin max_slack min_slack" in ns or "none" (scripts/pin_slacks.tcl). A difference is the
view's slack minus flat timing's, so a positive one means the view is optimistic. Pins that carry a clock are left out,
since a clock pin lies on no data path in flat timing. Exits 1 on a missing pin, an unreadable line or a pin with a
slack on one side only.
"""

import sys

CLOCK_PINS = {"u_core/clk", "u_core/hl_rx_clk", "u_core/fe_clk", "u_core/hl_tx_clk"}


def read(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"pin_agreement: {path}:{number}: cannot read '{line.rstrip()}'")
            pin, setup, hold = fields
            try:
                slacks[pin] = tuple(None if value == "none" else float(value) for value in (setup, hold))
            except ValueError:
                sys.exit(f"pin_agreement: {path}:{number}: cannot read '{line.rstrip()}'")
    if not slacks:
        sys.exit(f"pin_agreement: {path} holds no pin")
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    flat, views = read(sys.argv[1]), read(sys.argv[2])
    if set(flat) != set(views):
        sys.exit(f"pin_agreement: pins differ: {sorted(set(flat) ^ set(views))}")
    problems = []
    worst = {"setup": [0.0, ""], "hold": [0.0, ""]}
    print(f"{'pin':24} {'setup flat':>10} {'view':>8} {'diff':>7}   {'hold flat':>9} {'view':>8} {'diff':>7}")
    for pin in sorted(flat):
        if pin in CLOCK_PINS:
            continue
        cells = []
        for index, kind in enumerate(("setup", "hold")):
            a, b = flat[pin][index], views[pin][index]
            if (a is None) != (b is None):
                problems.append(f"{pin}: {kind} slack in one analysis only")
                cells.append((a, b, None))
                continue
            difference = None if a is None else b - a
            if difference is not None and abs(difference) > abs(worst[kind][0]):
                worst[kind] = [difference, pin]
            cells.append((a, b, difference))
        text = [f"{pin:24}"]
        for a, b, difference in cells:
            show = lambda value: "-" if value is None else f"{value:.3f}"
            text.append(f"{show(a):>10} {show(b):>8} {show(difference):>7}  ")
        print(" ".join(text))
    for kind, (difference, pin) in worst.items():
        print(f"pin_agreement: largest {kind} difference {difference:+.3f} ns at {pin}")
    for problem in problems:
        print(f"pin_agreement: {problem}")
    sys.exit(1 if problems else 0)


main()
