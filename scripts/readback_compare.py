# Usage: readback_compare.py LEVEL WORK CORNER ...: the slack through each port on the hand-off views beside the flat slack

import os
import statistics
import sys


def read_table(path):
    rows = {}
    with open(path) as table:
        for line in table:
            fields = line.replace("{", "").replace("}", "").split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            name, direction, setup, hold = fields
            rows[name] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


# A view may be at most BOUND ps more optimistic than flat timing through any port, for setup and for
# hold. Its pessimism is recorded, and at SS setup and FF hold, as the levels are signed off, it should
# stay within USEFUL ps.
BOUND = 1.0
USEFUL = 25.0


def bound(level, corner, view, flat):
    summary = []
    misses = []
    for index, side in ((1, "setup"), (2, "hold")):
        names = [name for name in view if name in flat and view[name][index] is not None and flat[name][index] is not None]
        if not names:
            raise ValueError(f"no port with {side} paths in both runs")
        difference = {name: view[name][index] - flat[name][index] for name in names}
        low = min(names, key=difference.get)
        high = max(names, key=difference.get)
        over = sorted((name for name in names if difference[name] > BOUND), key=difference.get, reverse=True)
        summary.append(f"{side} from {difference[low]:+.1f} ps ({low}) to {difference[high]:+.1f} ps ({high})")
        if over:
            misses.append(f"{len(over)} ports where the view's {side} slack is more than {BOUND:g} ps above flat: "
                          + " ".join(f"{name} {difference[name]:+.1f}" for name in over[:8]))
        if (corner, side) in (("ss", "setup"), ("ff", "hold")) and -difference[low] > USEFUL:
            summary.append(f"{side} pessimism {-difference[low]:.1f} ps at {low} beyond {USEFUL:g} ps")
    print(f"readback bound {corner}: {level}, view minus flat slack through the ports, at most {BOUND:+g} ps: "
          + ", ".join(summary) + ("; failed" if misses else "; passed"))
    return misses


def compare(level, work, corner):
    misses = []
    view = read_table(os.path.join(work, f"ports.view.{corner}.txt"))
    flat = read_table(os.path.join(work, f"ports.flat.{corner}.txt"))
    if set(view) != set(flat):
        names = sorted(set(view) ^ set(flat))
        misses.append(f"{len(names)} ports in one run only: {' '.join(names[:10])}")
    summary = []
    for index, side in ((1, "setup"), (2, "hold")):
        one_sided = sorted(name for name in set(view) & set(flat) if (view[name][index] is None) != (flat[name][index] is None))
        if one_sided:
            detail = " ".join(f"{name} ({'view' if view[name][index] is not None else 'flat'})" for name in one_sided[:10])
            misses.append(f"{len(one_sided)} ports with {side} paths in one run only: {detail}")
        timed = sorted(name for name in set(view) & set(flat) if view[name][index] is not None and flat[name][index] is not None)
        untimed = sorted(name for name in set(view) & set(flat) if view[name][index] is None and flat[name][index] is None)
        if not timed:
            misses.append(f"no port with {side} paths in both runs")
            continue
        for direction in ("input", "output"):
            names = [name for name in timed if view[name][0] == direction]
            if not names:
                continue
            difference = {name: view[name][index] - flat[name][index] for name in names}
            low = min(names, key=difference.get)
            high = max(names, key=difference.get)
            median = statistics.median(difference.values())
            summary.append(f"{side} at {len(names)} {direction}s median {median:+.1f} ps, from {difference[low]:+.1f} ps "
                           f"({low}) to {difference[high]:+.1f} ps ({high})")
        flat_worst = min(timed, key=lambda name: flat[name][index])
        view_worst = min(timed, key=lambda name: view[name][index])
        summary.append(f"worst {side} flat {flat[flat_worst][index]:.1f} ps ({flat_worst}), view "
                       f"{view[view_worst][index]:.1f} ps ({view_worst}); no {side} path at {len(untimed)} ports "
                       f"in either run{': ' + ' '.join(untimed[:6]) if untimed else ''}")
    print(f"readback ports {corner}: {level}, view minus flat slack: " + "; ".join(summary))
    misses += bound(level, corner, view, flat)
    for text in misses:
        print(f"MISS ports {corner}: {text}")
    return misses


def main():
    level, work = sys.argv[1:3]
    corners = sys.argv[3:]
    failed = []
    for corner in corners:
        try:
            if compare(level, work, corner):
                failed.append(corner)
        except (OSError, ValueError) as error:
            print(f"MISS ports {corner}: {error}")
            failed.append(corner)
    print(f"readback ports: {level} {'passed' if not failed else 'failed at ' + ' '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
