#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ANNOTATED = re.compile(r"^([ %~+\-])(\d+)\s")


def fail(message):
    print(f"error: {message}")
    print("COVERAGE REPORT FAIL")
    sys.exit(1)


def read_points(paths, root):
    # merged over runs and over instances, keyed by source position
    points = {}
    for path in paths:
        with open(path, encoding="latin-1") as handle:
            for line in handle:
                if not line.startswith("C '"):
                    continue
                key, count = line[3:].rstrip("\n").rsplit("' ", 1)
                fields = dict(item.split("\x02", 1) for item in key.split("\x01")[1:])
                source = os.path.relpath(fields["f"], root)
                if not source.startswith("rtl/") or source.startswith("rtl/macros/"):
                    continue
                position = (source, int(fields["l"]), fields.get("n", ""), fields["o"], fields["page"].split("/")[0],
                            fields.get("S", ""))
                points[position] = points.get(position, 0) + int(count)
    return points


def read_annotation(folder, source):
    path = os.path.join(folder, os.path.basename(source))
    counts = {}
    if not os.path.exists(path):
        return counts
    with open(path) as handle:
        lines = handle.read().splitlines()
    # the annotated copy opens with a line of its own
    if lines and lines[0].startswith("//") and "verilator_coverage" in lines[0]:
        lines = lines[1:]
    for number, line in enumerate(lines, 1):
        match = ANNOTATED.match(line)
        if match:
            counts[number] = int(match.group(2))
    return counts


def constant_functions(source_lines, counts):
    # a function that no run ever entered is evaluated only at elaboration, as sign-off also assumes
    spans = []
    start = None
    for number, text in enumerate(source_lines, 1):
        if re.match(r"\s*function\b", text):
            start = number
        elif start is not None and re.match(r"\s*endfunction\b", text):
            inside = [counts[line] for line in range(start, number + 1) if line in counts]
            if inside and not any(inside):
                spans.append((start, number))
            start = None
    return spans


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off coverage run")
    parser.add_argument("--config", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = os.getcwd()

    # sign-off verdict and figures
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.exists(report_path):
        fail(f"{report_path} is missing")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("coverage")
    if check is None:
        fail("the sign-off report holds no coverage check")
    figures = {item["name"]: item["text"] for item in check.get("items", [])}
    measured = {}
    for kind in ("lines", "branches"):
        match = re.search(r"([\d.]+) % \(at least ([\d.]+)\), (\d+) of (\d+) covered", figures.get(kind, ""))
        if not match:
            fail(f"no {kind} figure in the sign-off report")
        measured[kind] = (float(match.group(1)), float(match.group(2)), int(match.group(3)), int(match.group(4)))

    # runs
    with open(args.design) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    data = sorted(glob.glob(os.path.join(args.signoff, "coverage", "line0", "*.dat")))
    if len(data) != len(runs):
        fail(f"{len(data)} coverage files for {len(runs)} runs of the testbench")

    with open(args.config, "rb") as handle:
        exclusions = tomllib.load(handle).get("coverage", {}).get("exclude", [])

    points = read_points(data, root)
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run(["verilator_coverage", "--annotate", folder, "--annotate-all"] + data,
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"verilator_coverage failed: {result.stderr.strip()[-300:]}")
        sources = sorted({position[0] for position in points})
        annotation = {source: read_annotation(folder, source) for source in sources}

    rows = []
    missed = []
    totals = [0, 0, 0, 0]
    for source in sources:
        module = os.path.splitext(os.path.basename(source))[0]
        with open(source) as handle:
            text = handle.read().splitlines()
        counts = annotation[source]
        constant = constant_functions(text, counts)

        def constant_line(line):
            return any(start <= line <= end for start, end in constant)

        def excluded(line):
            for exclusion in exclusions:
                if not fnmatch.fnmatch(module, exclusion.get("module", "*")):
                    continue
                texts = exclusion.get("text", [])
                if not texts or any(part in text[line - 1] for part in texts):
                    return True
            return False

        # lines that each point stands for: its own and those of its block
        touching = {}
        for (path, line, _, _, _, spans), count in points.items():
            if path != source:
                continue
            touching.setdefault(line, set()).add(line)
            for span in filter(None, spans.split(",")):
                first, _, last = span.partition("-")
                for covered in range(int(first), int(last or first) + 1):
                    touching.setdefault(covered, set()).add(line)

        # a line is left out when every point that stands for it is
        def line_counted(line):
            return not constant_line(line) and not all(excluded(point) for point in touching.get(line, {line}))

        # A line counts as run only when every point that enters it ran. An if that was never taken
        # leaves its own line unrun, while a missed else or side of ?: is a missed branch alone.
        missed_points = {line for (path, line, _, kind, page, _), count in points.items()
                         if path == source and not count and (page == "v_line" or kind == "if")}
        lines = {line: 0 if line in missed_points else count for line, count in counts.items() if line_counted(line)}
        branches = {}
        for (path, line, column, kind, _, _), count in points.items():
            # every point but a block is an arm: if, else, elsif, either side of ?: and each case item
            if path == source and kind != "block" and not constant_line(line) and not excluded(line):
                branches[(line, column, kind)] = count
        line_hits = sum(1 for count in lines.values() if count)
        branch_hits = sum(1 for count in branches.values() if count)
        rows.append((module, line_hits, len(lines), branch_hits, len(branches)))
        for total, value in zip(range(4), (line_hits, len(lines), branch_hits, len(branches))):
            totals[total] += value
        for line in sorted(line for line, count in lines.items() if not count):
            missed.append((module, source, line, "line", text[line - 1].strip()))
        for line, column, kind in sorted(key for key, count in branches.items() if not count):
            missed.append((module, source, line, kind, text[line - 1].strip()))

    def percent(hits, total):
        return 100.0 * hits / total if total else 100.0

    output = []
    output.append(f"sign-off coverage: lines {measured['lines'][0]:.2f} % ({measured['lines'][2]} of {measured['lines'][3]}), "
                  f"branches {measured['branches'][0]:.2f} % ({measured['branches'][2]} of {measured['branches'][3]}), "
                  f"limit {measured['lines'][1]:g} % and {measured['branches'][1]:g} %, {len(data)} runs, "
                  f"{len(exclusions)} exclusions, check {check.get('status')}")
    output.append("")
    output.append(f"{'module':<22} {'lines':>13} {'%':>7} {'branches':>11} {'%':>7}")
    for module, line_hits, line_total, branch_hits, branch_total in rows:
        output.append(f"{module:<22} {line_hits:>6} / {line_total:<5} {percent(line_hits, line_total):>6.1f} "
                      f"{branch_hits:>4} / {branch_total:<4} {percent(branch_hits, branch_total):>6.1f}")
    output.append(f"{'total':<22} {totals[0]:>6} / {totals[1]:<5} {percent(totals[0], totals[1]):>6.1f} "
                  f"{totals[2]:>4} / {totals[3]:<4} {percent(totals[2], totals[3]):>6.1f}")
    output.append("")
    output.append("not covered and not excluded")
    current = None
    for module, source, line, kind, source_text in missed:
        if module != current:
            output.append(f"  {module}")
            current = module
        output.append(f"    {source}:{line:<5} {kind:<9} {source_text}")
    if not missed:
        output.append("  none")

    with open(args.out, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print("\n".join(output))

    # The breakdown must count the same lines and branches as sign-off. Which lines were run can
    # differ by a line or two, because sign-off does not list the lines it counts, so that is only noted.
    if (totals[1], totals[3]) != (measured["lines"][3], measured["branches"][3]):
        fail(f"module figures count {totals[1]} lines and {totals[3]} branches, "
             f"not the {measured['lines'][3]} and {measured['branches'][3]} of sign-off")
    if totals[2] != measured["branches"][2]:
        fail(f"module figures cover {totals[2]} branches, not the {measured['branches'][2]} of sign-off")
    if totals[0] != measured["lines"][2]:
        print(f"note: the module figures cover {totals[0]} lines, sign-off {measured['lines'][2]}")
    if check.get("status") != "pass":
        print("COVERAGE FAIL")
        return 1
    print("COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
