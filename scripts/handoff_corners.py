# Usage: handoff_corners.py WORK ROUTER_TIMING --levels .. --modes .. --corners ..: the hand-off SDC against the project's

import argparse
import os
import sys

# Both SDCs count each port budget from a reference register, and differ only in which register that
# is. Without pessimism removal every path through a port then moves by the difference in clock
# arrival between the two registers, early or late, and no other path moves. That difference, plus
# the rounding of the printed slacks, is the tolerance.
ROUNDING = 0.002


def read_timing(path):
    pairs, endpoints, unconstrained = {}, {}, set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "unconstrained" and len(fields) == 2:
                unconstrained.add(fields[1])
            elif len(fields) == 3 and fields[1] == "endpoints":
                endpoints[fields[0]] = int(fields[2])
            elif len(fields) == 4 and fields[0] in ("max", "min"):
                pairs[tuple(fields[:3])] = float(fields[3])
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
    if set(endpoints) != {"max", "min"}:
        raise ValueError(f"{path}: no endpoint counts")
    return pairs, endpoints, unconstrained


def read_references(path):
    references = {}
    with open(path) as file:
        for line in file:
            fields = line.replace("{", "").replace("}", "").split()
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            references[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if not references:
        raise ValueError(f"{path}: no reference register")
    return references


# Clock pairs and ports timed without pessimism removal
def read_compared(path):
    pairs, ports = {}, {}
    with open(path) as file:
        for line in file:
            fields = line.replace("{", "").replace("}", "").split()
            if len(fields) == 5 and fields[0] == "port" and fields[2] in ("input", "output"):
                ports[fields[1]] = tuple(None if value == "none" else float(value) for value in fields[3:])
            elif len(fields) == 4 and fields[0] in ("max", "min"):
                pairs[tuple(fields[:3])] = float(fields[3])
            elif not (len(fields) == 3 and fields[1] == "endpoints"):
                raise ValueError(f"{path}: unparsed line {line.strip()}")
    if not pairs or not ports:
        raise ValueError(f"{path}: no clock pairs or no ports")
    return pairs, ports


def within_clk(pairs, side, path):
    if (side, "clk", "clk") not in pairs:
        raise ValueError(f"{path}: no {dict(max='setup', min='hold')[side]} figure within clk")
    return pairs[(side, "clk", "clk")]


def compare_corner(work, level, mode, corner):
    stem = os.path.join(work, f"{level}.{mode}.{corner}")
    project_path, handoff_path = f"{stem}.project.timing", f"{stem}.handoff.timing"
    project, project_endpoints, project_unconstrained = read_timing(project_path)
    handoff, handoff_endpoints, handoff_unconstrained = read_timing(handoff_path)
    project_references = read_references(f"{stem}.project.reference")
    handoff_references = read_references(f"{stem}.handoff.reference")
    project_compared, project_ports = read_compared(f"{stem}.project.compared")
    handoff_compared, handoff_ports = read_compared(f"{stem}.handoff.compared")
    misses = []

    if set(project_references) != set(handoff_references):
        misses.append(f"reference clocks differ: project {sorted(project_references)}, hand-off {sorted(handoff_references)}")
    shift = 0.0
    moved = []
    for clock in sorted(set(project_references) & set(handoff_references)):
        pin, early, late = project_references[clock]
        handoff_pin, handoff_early, handoff_late = handoff_references[clock]
        shift = max(shift, abs(early - handoff_early), abs(late - handoff_late))
        if pin != handoff_pin:
            moved.append(f"{clock} from {handoff_pin} to {pin}, {early - handoff_early:+.3f} ps early, "
                         f"{late - handoff_late:+.3f} ps late")
    tolerance = shift + ROUNDING

    one_only = (set(project) ^ set(handoff)) | (set(project_compared) ^ set(handoff_compared))
    if one_only:
        misses.append(f"clock pairs in one only: {sorted(one_only)}")
    for key in sorted(set(project_compared) & set(handoff_compared)):
        if abs(project_compared[key] - handoff_compared[key]) > tolerance:
            misses.append(f"{' '.join(key)} without pessimism removal, project {project_compared[key]:.3f} ps, "
                          f"hand-off {handoff_compared[key]:.3f} ps")
    if project_endpoints != handoff_endpoints:
        misses.append(f"endpoints project {project_endpoints}, hand-off {handoff_endpoints}")
    if project_unconstrained != handoff_unconstrained:
        names = sorted(project_unconstrained ^ handoff_unconstrained)
        misses.append(f"{len(names)} endpoints unconstrained under one only: {' '.join(names[:6])}")

    if set(project_ports) != set(handoff_ports):
        misses.append(f"ports in one only: {sorted(set(project_ports) ^ set(handoff_ports))[:6]}")
    largest = (0.0, "none", "")
    over = []
    for name in sorted(set(project_ports) & set(handoff_ports)):
        for index, side in enumerate(("setup", "hold")):
            ours, theirs = project_ports[name][index], handoff_ports[name][index]
            if (ours is None) != (theirs is None):
                over.append(f"{name} {side} timed under one only")
                continue
            if ours is None:
                continue
            difference = theirs - ours
            if abs(difference) > abs(largest[0]):
                largest = (difference, name, side)
            if abs(difference) > tolerance:
                over.append(f"{name} {side} {difference:+.3f} ps")
    if over:
        misses.append(f"{len(over)} port slacks beyond {tolerance:.3f} ps: {', '.join(over[:6])}")

    setup = (within_clk(project, "max", project_path), within_clk(handoff, "max", handoff_path))
    hold = (within_clk(project, "min", project_path), within_clk(handoff, "min", handoff_path))
    print(f"corners {level} {mode} {corner}: within clk, project and hand-off, setup {setup[0]:.3f} and {setup[1]:.3f} ps, "
          f"hold {hold[0]:.3f} and {hold[1]:.3f} ps; without pessimism removal {len(project_ports)} ports, largest "
          f"difference {largest[0]:+.3f} ps ({largest[1]} {largest[2]}), tolerance {tolerance:.3f} ps; reference registers "
          + ("; ".join(moved) if moved else "the same"))
    return misses


def describe(pairs, endpoints, unconstrained):
    return (", ".join(f"{dict(max='setup', min='hold')[side]} {launch} to {capture} {slack:.3f} ps"
                      for (side, launch, capture), slack in sorted(pairs.items()))
            + f"; {endpoints['max']} setup and {endpoints['min']} hold endpoints, {len(unconstrained)} unconstrained")


def compare_timers(work, router_dir, level, mode):
    router_path = os.path.join(router_dir, f"{level}.{mode}.timing")
    router, router_endpoints, router_unconstrained = read_timing(router_path)
    for side in ("max", "min"):
        within_clk(router, side, router_path)
    print(f"sta {level} {mode}: router, as in the read-back, {describe(router, router_endpoints, router_unconstrained)}")
    for constraints, name in (("handoff", "hand-off SDC"), ("project", "project's SDC")):
        sta_path = os.path.join(work, f"{level}.{mode}.sta.{constraints}.timing")
        sta, sta_endpoints, sta_unconstrained = read_timing(sta_path)
        for side in ("max", "min"):
            within_clk(sta, side, sta_path)
        common = sorted(set(router) & set(sta))
        largest = max(common, key=lambda key: abs(sta[key] - router[key]))
        print(f"sta {level} {mode}: sta, {name}, {describe(sta, sta_endpoints, sta_unconstrained)}; largest difference "
              f"from the router {sta[largest] - router[largest]:+.3f} ps ({dict(max='setup', min='hold')[largest[0]]} "
              f"{largest[1]} to {largest[2]})"
              + (f"; pairs in one timer only: {sorted(set(router) ^ set(sta))}" if set(router) != set(sta) else ""))
        if mode == "shift":
            registers = read_timing(os.path.join(work, f"{level}.{mode}.sta.{constraints}.registers.timing"))
            print(f"sta {level} {mode}: sta, {name}, scan_en held at the registers alone, {describe(*registers)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("router_timing")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()
    failed = []
    for level in arguments.levels:
        for mode in arguments.modes:
            for corner in arguments.corners:
                try:
                    misses = compare_corner(arguments.work, level, mode, corner)
                except (OSError, ValueError) as error:
                    misses = [str(error)]
                for text in misses:
                    print(f"MISS corners {level} {mode} {corner}: {text}")
                if misses:
                    failed.append(f"{level} {mode} {corner}")
            try:
                compare_timers(arguments.work, arguments.router_timing, level, mode)
            except (OSError, ValueError) as error:
                print(f"MISS sta {level} {mode}: {error}")
                failed.append(f"sta {level} {mode}")
    print(f"corners: {'passed' if not failed else 'failed at ' + ', '.join(failed)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
