# Tile view arcs against the layout

import argparse
import sys


def read_arcs(path):
    arcs = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, check, edge, slack = line.split()
            arcs[(port, direction, check, edge)] = None if slack == "none" else float(slack)
    return arcs


def main():
    parser = argparse.ArgumentParser(description="Compares the port slacks of the tile's view with those of its layout.")
    parser.add_argument("--view", required=True, help="port slacks of the Liberty view")
    parser.add_argument("--layout", required=True, help="port slacks of the final DEF and SPEF")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--bound", type=float, default=2.0, help="largest difference allowed, ps")
    args = parser.parse_args()

    print(f"tile arcs check: {args.corner}, {args.view} against {args.layout}", flush=True)
    view, layout = read_arcs(args.view), read_arcs(args.layout)
    failures = []

    # Compare the sets of arcs, so that the view neither loses nor invents one
    only_view = sorted(key for key in view if key not in layout)
    only_layout = sorted(key for key in layout if key not in view)
    untimed = sorted(key for key in layout if key in view and (view[key] is None) != (layout[key] is None))
    timed = [key for key in layout if key in view and layout[key] is not None and view[key] is not None]
    print(f"{'PASS' if not (only_view or only_layout or untimed) else 'FAIL'}  arcs: {len(timed)} timed arcs in both,"
          f" {len(only_view)} only in the view, {len(only_layout)} only in the layout, {len(untimed)} timed in one only"
          + (f"; first {(only_view + only_layout + untimed)[0]}" if only_view or only_layout or untimed else ""), flush=True)
    if only_view or only_layout or untimed or not timed:
        failures.append("arcs")

    # Find the largest difference for each kind of arc
    worst_overall = (0.0, None)
    for direction, check, label in (("input", "setup", "setup at inputs"), ("input", "hold", "hold at inputs"),
                                    ("output", "setup", "clock to output, late"), ("output", "hold", "clock to output, early")):
        keys = [key for key in timed if key[1] == direction and key[2] == check]
        if not keys:
            continue
        worst = max(keys, key=lambda key: abs(view[key] - layout[key]))
        difference = view[worst] - layout[worst]
        print(f"      {label}: {len(keys)} arcs, largest difference {difference:+.3f} ps at {worst[0]} {worst[3]}", flush=True)
        if abs(difference) > abs(worst_overall[0]):
            worst_overall = (difference, worst)
    difference, worst = worst_overall
    where = f" at {worst[0]} {worst[2]} {worst[3]}" if worst else ""
    passed = abs(difference) <= args.bound
    print(f"{'PASS' if passed else 'FAIL'}  difference: largest {abs(difference):.3f} ps{where}, bound {args.bound:.1f} ps", flush=True)
    if not passed:
        failures.append("difference")

    print(f"tile arcs check: {args.corner} largest difference {abs(difference):.3f} ps, {len(failures)} failed"
          + (f" ({', '.join(failures)})" if failures else ""), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
