"""Tables of the worst paths from the timing reports, and their worst slack against a sign-off run."""

import argparse
import hashlib
import json
import re
import sys

SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
POINT = re.compile(r"^(?P<numbers>[-\d.\s]*?)\s(?P<edge>[\^v])\s(?P<pin>\S+)\s\((?P<cell>[^)]+)\)\s*$")
STEP = re.compile(r"^(?P<numbers>[-\d.\s]+?)\s+(?:[\^v]\s+)?(?P<text>clock \S+ \((rise|fall) edge\)|"
                  r"clock network delay \((propagated|ideal)\)|clock source latency|input external delay|"
                  r"data arrival time)\s*$")
REQUIRED = re.compile(r"^(?P<numbers>[-\d.\s]+?)\s+(?:[\^v]\s+)?(?P<text>[a-z][a-z_ ]*(\((rise|fall) edge\)|"
                      r"\((propagated|ideal)\))?)\s*$")


def fail(message):
    print(f"worst_paths: FAIL {message}")
    sys.exit(1)


def numbers(text, where, line):
    try:
        values = [float(value) for value in text.split()]
    except ValueError:
        fail(f"unparsed line in {where}: {line!r}")
    if not values:
        fail(f"unparsed line in {where}: {line!r}")
    return values


def read_paths(path):
    """The paths of a full timing report with input pins, each with its data path, the worst first."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not any(line.strip() for line in lines):
        fail(f"{path} is empty")
    paths = []
    path_entry = None
    section = None
    for number, line in enumerate(lines, start=1):
        where = f"{path}, line {number}"
        if line.startswith("Startpoint: "):
            if path_entry is not None:
                fail(f"{where}: a path begins before the last one ended with its slack")
            path_entry = {"start": line.split()[1], "end": None, "points": [], "slack": None, "latency": {}}
            section = "header"
            continue
        if path_entry is None:
            if line.strip() and not re.match(r"^\[(INFO|WARNING) [A-Z]+-\d+\]", line):
                fail(f"unparsed line outside a path in {where}: {line!r}")
            continue
        if section == "header":
            if line.startswith("Endpoint: "):
                path_entry["end"] = line.split()[1]
            elif line.startswith("----"):
                section = "data"
            continue
        if section == "data":
            point = POINT.match(line)
            step = STEP.match(line)
            if point:
                values = numbers(point.group("numbers"), where, line)
                if len(values) < 2:
                    fail(f"unparsed line in {where}: {line!r}")
                path_entry["points"].append({"pin": point.group("pin"), "cell": point.group("cell"),
                                             "delay": values[-2], "time": values[-1]})
            elif step:
                values = numbers(step.group("numbers"), where, line)
                if step.group("text").startswith("clock network delay"):
                    path_entry["latency"]["launch"] = values[-2]
                if step.group("text") == "input external delay":
                    path_entry["points"].append({"pin": "input external delay", "cell": "", "delay": values[-2],
                                                 "time": values[-1]})
                elif step.group("text") == "data arrival time":
                    section = "required"
            else:
                fail(f"unparsed line in {where}: {line!r}")
            continue
        match = SLACK_LINE.match(line)
        required = REQUIRED.match(line)
        if not match and line.strip() and not line.startswith("----") and not POINT.match(line) and not required:
            fail(f"unparsed line in {where}: {line!r}")
        if required and required.group("text").startswith("clock network delay"):
            path_entry["latency"].setdefault("capture", numbers(required.group("numbers"), where, line)[-2])
        if match:
            path_entry["slack"] = float(match.group(1))
            if not path_entry["end"] or not path_entry["points"]:
                fail(f"{where}: a path without its endpoint or data path")
            paths.append(path_entry)
            path_entry = None
    if path_entry is not None:
        fail(f"{path} ends inside a path")
    if not paths:
        fail(f"{path} holds no path")
    return sorted(paths, key=lambda entry: entry["slack"])


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def kind(point):
    if point["cell"] in ("in", "out"):
        return "port"
    if point["cell"].startswith("RM_"):
        return "SRAM"
    return "register"


def stages(path):
    """Each step of the data path with its delay and a label, and whether it is a wire."""
    steps = []
    points = path["points"]
    for index, point in enumerate(points):
        previous = points[index - 1] if index else None
        if point["pin"] == "input external delay":
            steps.append((point["delay"], "input delay", False))
        elif point["cell"] == "in":
            steps.append((point["delay"], f"port {point['pin']}", False))
        elif point["cell"] == "out":
            steps.append((point["delay"], f"wire to {point['pin']}", True))
        elif previous and instance(previous["pin"]) == instance(point["pin"]):
            steps.append((point["delay"], f"{point['cell']} {point['pin']}", False))
        elif previous:
            steps.append((point["delay"], f"wire to {point['pin']}", True))
    return steps


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, help="folder of the reports paths.MODE.CORNER.CHECK.rpt")
    parser.add_argument("--list", action="append", required=True, metavar="MODE:CORNER:CHECK:COUNT")
    parser.add_argument("--signoff-report", help="report.json of the sign-off run whose parasitics were read")
    parser.add_argument("--corner", action="append", default=[], metavar="CORNER=NAME",
                        help="the sign-off run's name of a corner, such as slow=slow_1p08V_125C")
    parser.add_argument("--def", dest="layout", help="DEF of the layout that was timed")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference from sign-off, in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = []
    worst = []
    for item in arguments.list:
        try:
            mode, corner, check, count = item.split(":")
            count = int(count)
        except ValueError:
            fail(f"unparsed list {item!r}")
        name = f"{arguments.reports}/paths.{mode}.{corner}.{check}.rpt"
        paths = read_paths(name)
        if len(paths) < count:
            fail(f"{name} holds {len(paths)} paths, {count} asked for")
        worst.append((mode, corner, check, paths[0]["slack"]))

        rows = []
        for rank, path in enumerate(paths[:count], start=1):
            steps = stages(path)
            total = sum(delay for delay, label, _ in steps if label != "input delay")
            wire = sum(delay for delay, _, is_wire in steps if is_wire)
            largest = sorted(steps, key=lambda step: -step[0])[:3]
            first = next(point for point in path["points"] if point["pin"] != "input external delay")
            latency = path["latency"]
            skew = f"{latency['capture'] - latency['launch']:+.3f}" if len(latency) == 2 else "none"
            rows.append([rank, f"{path['start']} ({kind(first)})", f"{path['points'][-1]['pin']} ({kind(path['points'][-1])})",
                         f"{path['slack']:.4f}", "; ".join(f"{delay:.3f} {label}" for delay, label, _ in largest),
                         f"{100 * wire / total:.0f}" if total > 0 else "0", skew])
        text.append(f"{check.capitalize()}, mode {mode}, {corner} corner, the {count} worst of {len(paths)} read:")
        text.append("")
        text.append(table(["#", "Start", "End", "Slack (ns)", "Largest stages (ns)", "Wire %", "Skew (ns)"], rows))
        text.append("")

    # AGAINST SIGN-OFF
    problems = []
    if arguments.signoff_report:
        try:
            signoff = json.load(open(arguments.signoff_report))
            figures, inputs = signoff["figures"], signoff["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the figures of {arguments.signoff_report}: {error}")
        layouts = [digest for path, digest in inputs.items() if path.endswith(".def")]
        if not arguments.layout or not layouts:
            fail("no layout to compare with the sign-off run's")
        if sha256(arguments.layout) not in layouts:
            problems.append(f"{arguments.layout} is not the layout that {arguments.signoff_report} judged")
        names = dict(entry.split("=", 1) for entry in arguments.corner)
        rows = []
        for mode, corner, check, slack in worst:
            key = f"{check}_slack_{mode}_{names.get(corner, corner)}_ns"
            if key not in figures:
                fail(f"{arguments.signoff_report} has no figure {key}")
            difference = slack - figures[key]
            rows.append([mode, check, names.get(corner, corner), f"{slack:.4f}", f"{figures[key]:.4f}",
                         f"{difference * 1000:+.1f}"])
            if abs(difference) > arguments.tolerance:
                problems.append(f"{key}: {slack:.4f} ns here, {figures[key]:.4f} ns at sign-off")
        text.append(f"Worst slack against {arguments.signoff_report}:")
        text.append("")
        text.append(table(["Mode", "Check", "Corner", "Here (ns)", "Sign-off (ns)", "Difference (ps)"], rows))
    else:
        text.append("Worst slack not compared with a sign-off run: none was named.")

    report = "\n".join(text) + "\n"
    open(arguments.out, "w").write(report)
    print(report, end="")
    for problem in problems:
        print(f"worst_paths: FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
