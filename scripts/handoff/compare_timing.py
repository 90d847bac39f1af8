import argparse
import math
import sys

# slack beyond this is an unconstrained port
UNCONSTRAINED = 1e20

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True)
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--show", type=int, default=3, help="ports shown each way")
parser.add_argument("--netlists", action="store_true",
                    help="both sides are netlists under two sets of constraints, and bounded inputs compare as any other")
parser.add_argument("flat")
parser.add_argument("view")
options = parser.parse_args()
left, right = ("project", "plain") if options.netlists else ("netlist", "view")
prefix = "handoff_check:"


def fail(message):
    print(f"{prefix} FAIL timing: {options.label}: {message}")
    sys.exit(1)


def read(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[1] == "untimed":
            ports[words[0]] = ("untimed", math.inf, math.inf)
        elif len(words) == 4:
            ports[words[0]] = (words[1], float(words[2]), float(words[3]))
        else:
            fail(f"{path}: unreadable line '{line}'")
    if not ports:
        fail(f"{path} lists no port")
    return ports


flat = read(options.flat)
view = read(options.view)
missing = sorted(set(flat) - set(view))
extra = sorted(set(view) - set(flat))
problems = []
if missing:
    problems.append(f"{len(missing)} ports missing from the view ({' '.join(missing[:5])})")
if extra:
    problems.append(f"{len(extra)} ports only in the view ({' '.join(extra[:5])})")

# An input bounded by a delay without clock latency (an asynchronous reset)
# has no arc in a view: the netlist must meet the bound and the view must
# leave the port untimed.
bounded = [] if options.netlists else sorted(
    name for name in set(flat) & set(view) if "bounded" in (flat[name][0], view[name][0]))
for name in bounded:
    if flat[name][0] != "bounded":
        problems.append(f"{name} is bounded in the view's constraints only")
    elif view[name][0] not in ("untimed", "bounded") or abs(view[name][1]) < UNCONSTRAINED:
        problems.append(f"{name} is bounded without clock latency but the view times it (setup {view[name][1]:.1f} ps)")
    elif not flat[name][1] >= 0:
        problems.append(f"{name} misses its bound in the netlist by {-flat[name][1]:.1f} ps")
    else:
        print(f"{prefix} timing: {options.label} bounded input {name}: netlist setup {flat[name][1]:.1f} ps, "
              f"no arc in the view")

compared = {"setup": [], "hold": []}
one_side = []
for name in sorted((set(flat) & set(view)) - set(bounded)):
    direction = flat[name][0] if flat[name][0] != "untimed" else view[name][0]
    for column, check in ((1, "setup"), (2, "hold")):
        netlist_slack = flat[name][column]
        view_slack = view[name][column]
        if (abs(netlist_slack) > UNCONSTRAINED) != (abs(view_slack) > UNCONSTRAINED):
            one_side.append(f"{name} {check} ({left} {netlist_slack:.1f}, {right} {view_slack:.1f})")
            continue
        if abs(netlist_slack) > UNCONSTRAINED:
            continue
        compared[check].append((view_slack - netlist_slack, name, direction, netlist_slack, view_slack))

if one_side:
    problems.append(f"{len(one_side)} checks timed on one side only: {', '.join(one_side[:5])}")

# a few ports each way, the tightest by the netlist
for check, rows in compared.items():
    for direction in ("input", "output"):
        chosen = sorted((row for row in rows if row[2] == direction), key=lambda row: row[3])[:options.show]
        for difference, name, _, netlist_slack, view_slack in chosen:
            print(f"{prefix} timing: {options.label} {check} {direction} {name}: "
                  f"{left} {netlist_slack:.1f} ps, {right} {view_slack:.1f} ps, difference {difference:+.1f} ps")

for check, rows in compared.items():
    if not rows:
        problems.append(f"no port has a {check} path")
        continue
    worst = max(rows, key=lambda row: abs(row[0]))
    over = [row for row in rows if abs(row[0]) > options.tolerance]
    summary = (f"{check} at {len(rows)} ports, largest difference {worst[0]:+.1f} ps at {worst[1]}, "
               f"tolerance {options.tolerance:g} ps")
    if over:
        worst_over = sorted(over, key=lambda row: -abs(row[0]))[:5]
        listing = ", ".join(f"{row[1]} {left} {row[3]:.1f} {right} {row[4]:.1f}" for row in worst_over)
        problems.append(f"{summary}: {len(over)} ports over ({listing})")
    else:
        print(f"{prefix} PASS timing: {options.label} {summary}")

for problem in problems:
    print(f"{prefix} FAIL timing: {options.label}: {problem}")
sys.exit(1 if problems else 0)
