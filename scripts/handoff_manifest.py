import datetime
import hashlib
import os
import subprocess
import sys

views = sys.argv[1]
check_logs = sys.argv[2:]
design = "jacopever_fec"

# view, what it is, what wrote it
entries = [
    (f"{design}.gds", "merged layout with fill, the file that sign-off reads (build/final)", "scripts/write_gds.py"),
    (f"{design}.lef", "abstract: outline, pins, M9 supply pins, obstructions with the keep-out open below M6 and above M7",
     "flow/handoff_layout.tcl"),
    (f"{design}.v", "final netlist without fill and tap cells", "flow/handoff_layout.tcl"),
    (f"{design}_physical.v", "final netlist with every cell and the supply connections", "flow/handoff_layout.tcl"),
    (f"{design}_ss.lib", "timing model at SS (0.63 V, 100 C), for setup", "flow/handoff_timing.tcl"),
    (f"{design}_ff.lib", "timing model at FF, for hold", "flow/handoff_timing.tcl"),
    (f"{design}_tt.lib", "timing model at TT", "flow/handoff_timing.tcl"),
    (f"{design}_ss.spef", "final extraction, nominal RC: the kit has one rule set, so there is no maximum-RC extraction",
     "flow/eco.tcl"),
    (f"{design}_ff.spef", "final extraction, nominal RC: the kit has one rule set, so there is no minimum-RC extraction",
     "flow/eco.tcl"),
    (f"{design}_tt.spef", "final extraction, nominal RC", "flow/eco.tcl"),
    (f"{design}_func.sdc", "functional constraints as the timer holds them, port budgets against their clocks",
     "flow/handoff_sdc.tcl"),
    (f"{design}_shift.sdc", "scan shift constraints as the timer holds them", "flow/handoff_sdc.tcl"),
]


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                        check=True).stdout.strip()
now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")
database = "build/final/" + design + ".odb"
database_time = datetime.datetime.fromtimestamp(os.path.getmtime(database), datetime.timezone.utc)

verdicts = []
for check_log in check_logs:
    found = [line.strip() for line in open(check_log) if line.startswith("VIEWS ")]
    if not found:
        sys.exit(f"error: no verdict in {check_log}")
    verdicts.append(found[-1])

lines = [
    f"{design} hand-off views",
    "",
    f"commit    {commit}",
    f"run       make handoff at {now}, from {database} of {database_time:%Y-%m-%d %H:%M:%S} UTC",
    *[f"check     {verdict}" for verdict in verdicts],
    "          (make check_views: each timing view against the netlist with its SPEF at the same corner)",
    "",
    f"{'file':<28} {'bytes':>11}  {'sha1':<40}  {'written by':<24}  content",
]
for name, content, writer in entries:
    path = os.path.join(views, name)
    if not os.path.isfile(path):
        sys.exit(f"error: view {path} is missing")
    lines.append(f"{name:<28} {os.path.getsize(path):>11}  {sha1(path)}  {writer:<24}  {content}")

with open(os.path.join(views, "manifest.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
