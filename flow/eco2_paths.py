# Slack table of the nets that a metal-only change taps

import sys


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise SystemExit(f"paths: FAIL cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("# net pin slack_ps"):
        raise SystemExit(f"paths: FAIL {path} has no header")
    worst = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            raise SystemExit(f"paths: FAIL {path} line {number}: cannot read {line!r}")
        net, pin, slack, start, end = fields
        if slack == "untimed":
            worst.setdefault(net, None)
            continue
        value = float(slack)
        if worst.get(net) is None or value < worst[net][0]:
            worst[net] = (value, pin, start, end)
    if not worst:
        raise SystemExit(f"paths: FAIL {path} lists no net")
    return worst


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco2_paths.py SETUP_REPORT HOLD_REPORT")
    setup = read_report(sys.argv[1])
    hold = read_report(sys.argv[2])
    if set(setup) != set(hold):
        raise SystemExit("paths: FAIL the setup and hold reports list different nets")
    print(f"{'net':<10} {'setup SS':>9} {'hold FF':>8}  worst setup path")
    for net in setup:
        rise = setup[net]
        fall = hold[net]
        setup_text = f"{rise[0]:9.1f}" if rise else f"{'untimed':>9}"
        hold_text = f"{fall[0]:8.1f}" if fall else f"{'untimed':>8}"
        path = f"{rise[2]} -> {rise[3]}" if rise else "-"
        print(f"{net:<10} {setup_text} {hold_text}  {path}")


main()
