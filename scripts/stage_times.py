# Stage times from synthesis to the verdict

import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True)
parser.add_argument("--variant", required=True)
parser.add_argument("--times", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"stage-times: FAIL {message}")
    sys.exit(1)


def seconds(text):
    parts = [float(part) for part in text.split(":")]
    total = 0.0
    for part in parts:
        total = total * 60 + part
    return total


# Flow stages of the base variant and of each ECO round, from the flow's own time lines
rows = []
log_root = os.path.join(args.flow, "logs", "ihp-sg13g2", "satuna")
variants = [args.variant] + sorted(name for name in os.listdir(log_root) if re.fullmatch(re.escape(args.variant) + r"_eco\d+", name))
for variant in variants:
    folder = os.path.join(log_root, variant)
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".log") or not re.match(r"\d_", name):
            continue
        with open(os.path.join(folder, name), errors="replace") as handle:
            lines = [line for line in handle if line.startswith("Elapsed time:")]
        if not lines:
            continue
        match = re.match(r"Elapsed time: ([\d:.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB", lines[-1])
        if not match:
            fail(f"unparsed time line in {folder}/{name}: {lines[-1].strip()}")
        rows.append((f"{variant} {name[:-4]}", seconds(match.group(1)), int(match.group(2)), "flow"))
if not rows:
    fail(f"no flow stage logs under {log_root}/{args.variant}")

# Steps of the project's own, each appended to one log by /usr/bin/time; the last entry counts
if not os.path.exists(args.times):
    fail(f"missing {args.times}")
steps = {}
with open(args.times) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("Command exited"):
            continue
        match = re.match(r"(.+) ([\d.]+) s (\d+) KB$", line)
        if not match:
            fail(f"unparsed line in {args.times}: {line}")
        steps[match.group(1)] = (float(match.group(2)), int(match.group(3)))
for name, (wall, memory) in steps.items():
    rows.append((name, wall, memory, "own" if name in ("own_checks",) else "step"))

# Sign-off's checks, each with the seconds its report gives
if not os.path.exists(args.report):
    fail(f"missing {args.report}")
with open(args.report) as handle:
    report = json.load(handle)
checks = [(name, check.get("seconds")) for name, check in report["checks"].items()]

# Print the table; own checks run beside sign-off and are left out of the serial total
print(f"{'step':44} {'minutes':>8} {'peak GB':>8}")
serial = 0.0
for name, wall, memory, kind in rows:
    print(f"{name:44} {wall / 60:8.1f} {memory / 1e6:8.1f}")
    if kind != "own":
        serial += wall
print(f"{'synthesis to verdict, serial steps':44} {serial / 60:8.1f}")
print(f"sign-off {report['verdict']}")
print(f"{'sign-off check':44} {'minutes':>8}")
for name, wall in checks:
    if wall is None:
        fail(f"check {name} has no time in {args.report}")
    print(f"{name:44} {wall / 60:8.1f}")
