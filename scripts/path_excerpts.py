import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*(?:\d+\s+{NUMBER}\s+)?(?:{NUMBER}\s+){{2,3}}"
                     r"[\^v] (?:(?P<pin>\S+) \(\S+\)|(?:input|output) external delay)$")
LABEL_ROW = re.compile(rf"^\s*(?:{NUMBER}\s+){{1,2}}(?P<label>[A-Za-z][\w ]*?(?: \([\w ]+\))?)$")
SLACK_ROW = re.compile(rf"^\s*(?P<slack>{NUMBER})\s+slack \((?:MET|VIOLATED)\)$")
OTHER_LINES = [
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^\[(?:WARNING|INFO) [A-Z]+-\d+\] .*$"),
    re.compile(r"^\s+\(.*\)$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^Time Borrowing Information$"),
    re.compile(rf"^[A-Za-z][\w ]*?\s+{NUMBER}$"),
]
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): (.+)$")

# excerpt, report, path type, path group (None for the worst of every group)
EXCERPTS = [
    ("Worst setup path, func mode, SS corner", "timing/func/SS/setup.rpt", "max", None),
    ("Worst hold path, func mode, FF corner", "timing/func/FF/hold.rpt", "min", None),
    ("Worst hold path, shift mode, FF corner", "timing/shift/FF/hold.rpt", "min", None),
    ("Worst window_read path (setup), func mode, SS corner", "timing/func/SS/setup.rpt", "max",
     "window_read"),
]


class ReportError(Exception):
    pass


def read_paths(report):
    if not report.is_file():
        raise ReportError(f"{report}: report missing")
    paths = []
    path = None
    for number, line in enumerate(report.read_text().splitlines(), start=1):
        header = HEADER.match(line)
        if header:
            key, value = header.groups()
            if key == "Startpoint":
                if path is not None:
                    raise ReportError(f"{report}:{number}: path of line {path['line']} has no slack")
                path = {"line": number, "lines": [], "rows": []}
            elif path is None:
                raise ReportError(f"{report}:{number}: {key} outside a path")
            path[key] = value
            path["lines"].append(line)
            continue
        row = SLACK_ROW.match(line) or PIN_ROW.match(line) or LABEL_ROW.match(line)
        if row is None and not any(pattern.match(line) for pattern in OTHER_LINES):
            raise ReportError(f"{report}:{number}: cannot parse: {line!r}")
        if path is None:
            continue
        if row is None:
            if not path["rows"] and line.startswith(" ") and line.strip():
                path["lines"].append(line)
            else:
                path["rows"].append((line, {}))
            continue
        path["rows"].append((line, row.groupdict()))
        if "slack" in row.groupdict():
            path["slack"] = float(row["slack"])
            for key in ("Endpoint", "Path Group", "Path Type"):
                if key not in path:
                    raise ReportError(f"{report}:{path['line']}: path without {key}")
            paths.append(path)
            path = None
    if path is not None:
        raise ReportError(f"{report}:{path['line']}: path has no slack")
    if not paths:
        raise ReportError(f"{report}: no path")
    return paths


# The clock network rows ahead of the launch and capture register are left out, since the arrival at the
# register's clock pin carries their sum.
def excerpt_rows(path, report):
    rows = path["rows"]
    labels = [fields.get("label") for _, fields in rows]
    if "data arrival time" not in labels:
        raise ReportError(f"{report}:{path['line']}: path without data arrival time")
    arrival = labels.index("data arrival time")
    sections = [(rows[:arrival + 1], path["Startpoint"].split()[0], True),
                (rows[arrival + 1:], path["Endpoint"].split()[0], False)]
    kept = []
    for section, instance, required in sections:
        pins = [i for i, (_, fields) in enumerate(section)
                if fields.get("pin") == instance or (fields.get("pin") or "").startswith(instance + "/")]
        if not pins:
            if required:
                raise ReportError(f"{report}:{path['line']}: startpoint {instance} not in the path")
            kept.extend(line for line, _ in section)
            continue
        left_out = [i for i in range(pins[0]) if section[i][1].get("pin")]
        if left_out:
            kept.extend(line for line, _ in section[:left_out[0]])
            kept.append(f"{'':>40}({len(left_out)} clock network rows left out)")
            kept.extend(line for i, (line, _) in enumerate(section) if left_out[0] < i and i not in left_out)
        else:
            kept.extend(line for line, _ in section)
    return kept


def clock_pin_time(section, instance):
    for line, fields in section:
        pin = fields.get("pin") or ""
        if pin.startswith(instance + "/"):
            return float(re.findall(NUMBER, re.split(r" [\^v] ", line)[0])[-1])
    return None


# Launch and capture clock arrival of each listed setup path at SS, with the capture edge's period taken
# off, so that a positive difference is skew that works against setup.
def skew_rows(paths, report):
    rows = []
    for path in paths:
        labels = [fields.get("label") for _, fields in path["rows"]]
        arrival = labels.index("data arrival time")
        launch = clock_pin_time(path["rows"][:arrival + 1], path["Startpoint"].split()[0])
        capture_rows = path["rows"][arrival + 1:]
        capture = clock_pin_time(capture_rows, path["Endpoint"].split()[0])
        edges = [float(re.findall(NUMBER, line)[-1]) for line, fields in capture_rows
                 if (fields.get("label") or "").startswith("clock ")]
        if launch is None or capture is None or not edges:
            raise ReportError(f"{report}:{path['line']}: no clock pin time at start or end")
        capture -= edges[0]
        rows.append((path["slack"], path["Path Group"], path["Startpoint"].split()[0],
                     path["Endpoint"].split()[0], launch, capture))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("signoff_out")
    parser.add_argument("excerpt_file")
    arguments = parser.parse_args()
    folder = Path(arguments.signoff_out)

    text = [f"Worst paths of run {arguments.run} from its sign-off reports, excerpted by make path-excerpts "
            "(scripts/path_excerpts.py). Times are in ns, capacitances in fF."]
    reports = {}
    try:
        for title, name, kind, group in EXCERPTS:
            if name not in reports:
                reports[name] = read_paths(folder / name)
            paths = [path for path in reports[name] if group is None or path["Path Group"] == group]
            if not paths:
                raise ReportError(f"{folder / name}: no path in group {group}")
            for path in paths:
                if path["Path Type"] != kind:
                    raise ReportError(f"{folder / name}:{path['line']}: path type {path['Path Type']}, "
                                      f"expected {kind}")
            worst = min(paths, key=lambda path: path["slack"])
            text += ["", "", title,
                     f"run {arguments.run}, {folder / name}, line {worst['line']}, "
                     f"path group {worst['Path Group']}, worst of {len(paths)} paths listed", ""]
            text += worst["lines"] + excerpt_rows(worst, folder / name)
        name = "timing/func/SS/setup.rpt"
        listed = [path for path in reports[name] if path["Path Group"] in ("clk", "window_read")]
        text += ["", "", "Clock skew on the worst setup paths, func mode, SS corner",
                 f"run {arguments.run}, {folder / name}, the {len(listed)} paths listed in groups clk and "
                 "window_read; launch and capture are the clock arrivals at the start and end register, the "
                 "capture edge's period taken off; a positive skew works against setup, and one over 0.050 ns "
                 "is marked", "",
                 f"{'slack':>8} {'launch':>8} {'capture':>8} {'skew':>8}  group        startpoint -> endpoint"]
        for slack, group, start, end, launch, capture in sorted(skew_rows(listed, folder / name)):
            mark = "  over 0.050" if launch - capture > 0.050 else ""
            text.append(f"{slack:8.4f} {launch:8.4f} {capture:8.4f} {launch - capture:8.4f}  {group:<12} "
                        f"{start} -> {end}{mark}")
    except ReportError as error:
        print(f"path-excerpts: {error}", file=sys.stderr)
        return 1

    Path(arguments.excerpt_file).write_text("\n".join(text) + "\n")
    print(f"path-excerpts: {len(EXCERPTS)} paths of run {arguments.run} written to {arguments.excerpt_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
