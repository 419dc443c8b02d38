#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import bisect
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift", "mbist"]
SAMPLE_BUS = [f"smp_data[{bit}]" for bit in range(24)] + ["smp_valid", "smp_line", "smp_frame"]
RESULT_BUS = [f"res_data[{bit}]" for bit in range(8)] + ["res_valid", "res_kind"]
TOLERANCE_NS = 0.020
TOLERANCE_FRACTION = 0.02


class Failure(Exception):
    pass


def say(text):
    print(f"check-views: {text}", flush=True)


def need(path):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"missing file {path}")
    return Path(path)


# LEF abstract: pins with direction, use and port rectangles
LEF_LINES = [
    ("version", r"VERSION \S+ ;"), ("busbit", r'BUSBITCHARS "\S+" ;'), ("divider", r'DIVIDERCHAR "\S+" ;'),
    ("units", r"UNITS"), ("database", r"DATABASE MICRONS (\d+) ;"), ("end_units", r"END UNITS"),
    ("macro", r"MACRO (\S+)"), ("foreign", r"FOREIGN \S+ \S+ \S+ ;"), ("class", r"CLASS \S+ ;"),
    ("size", r"SIZE (\S+) BY (\S+) ;"), ("pin", r"PIN (\S+)"), ("direction", r"DIRECTION (\S+) ;"),
    ("use", r"USE (\S+) ;"), ("port", r"PORT"), ("layer", r"LAYER (\S+) ;"),
    ("rect", r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;"), ("obs", r"OBS"), ("end_library", r"END LIBRARY"),
    ("end", r"END(?: (\S+))?"),
]


def read_lef(path):
    pins, obstructions, macro, size = {}, {}, None, None
    pin, pin_name, in_obs, layer = None, None, False, None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        for kind, pattern in LEF_LINES:
            match = re.fullmatch(pattern, text)
            if match:
                break
        else:
            raise Failure(f"{path}:{number}: unparsed line: {text}")
        if kind == "macro":
            macro = match.group(1)
        elif kind == "size":
            size = (float(match.group(1)), float(match.group(2)))
        elif kind == "pin":
            pin_name = match.group(1)
            pin = pins.setdefault(pin_name, {"direction": None, "use": None, "ports": []})
        elif kind == "direction" and pin is not None:
            pin["direction"] = match.group(1).lower()
        elif kind == "use" and pin is not None:
            pin["use"] = match.group(1).upper()
        elif kind == "port":
            pin["ports"].append([])
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            rect = tuple(round(float(value) * 1000) for value in match.groups())
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            else:
                pin["ports"][-1].append((layer, rect))
        elif kind == "obs":
            in_obs = True
        elif kind == "end" and pin is not None and match.group(1) == pin_name:
            pin = None
        elif kind == "end" and in_obs and not match.group(1):
            in_obs = False
    if macro != "satuna_chip" or size is None:
        raise Failure(f"{path}: no MACRO satuna_chip with a SIZE")
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


# Liberty: a strict reader of the group and attribute lines that write_timing_model writes
LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(([^()]*)\)\s*\{\s*')
LIBERTY_SIMPLE = re.compile(r'\s*(\w+)\s*:\s*(.+?)\s*;?\s*')
LIBERTY_COMPLEX = re.compile(r'\s*(\w+)\s*\((.*)\)\s*;\s*')


def read_liberty(path):
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip() or re.fullmatch(r"\s*/\*.*\*/\s*", line):
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise Failure(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        match = LIBERTY_GROUP.fullmatch(line)
        if match:
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        match = LIBERTY_SIMPLE.fullmatch(line) or LIBERTY_COMPLEX.fullmatch(line)
        if match:
            stack[-1]["attributes"][match.group(1)] = match.group(2).strip()
            continue
        raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    if len(stack) != 1:
        raise Failure(f"{path}: a group is not closed")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    cells = [group for group in libraries[0]["groups"] if group["kind"] == "cell"] if libraries else []
    if len(cells) != 1 or cells[0]["name"] != "satuna_chip":
        raise Failure(f"{path}: no single cell satuna_chip")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["kind"] == "pin" else [one for one in group["groups"] if one["kind"] == "pin"]
        for pin in members:
            if "direction" not in pin["attributes"]:
                raise Failure(f"{path}: pin {pin['name']} has no direction")
            pins[pin["name"]] = pin
    return libraries[0], pins


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def table_at(group, load):
    values = numbers(group["attributes"]["values"])
    if "index_1" not in group["attributes"]:
        return values[0]
    index = numbers(group["attributes"]["index_1"])
    if len(index) != len(values) or not index[0] <= load <= index[-1]:
        raise Failure(f"load {load} outside the table {index}")
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    share = (load - index[at - 1]) / (index[at] - index[at - 1])
    return values[at - 1] + share * (values[at] - values[at - 1])


def arcs(pin, related, timing_type):
    return [group for group in pin["groups"] if group["kind"] == "timing"
            and group["attributes"].get("related_pin", "").strip('"') == related
            and group["attributes"].get("timing_type") == timing_type]


def constraint(pins, port, timing_type):
    found = arcs(pins[port], "pix_clk", timing_type)
    tables = [table for arc in found for table in arc["groups"] if table["kind"] in ("rise_constraint", "fall_constraint")]
    if not tables:
        raise Failure(f"{port} has no {timing_type} arc against pix_clk")
    return max(table_at(table, 0) for table in tables)


def delay(pins, port, related, timing_type, transition, load):
    tables = [table for arc in arcs(pins[port], related, timing_type)
              for table in arc["groups"] if table["kind"] == f"cell_{transition}"]
    if len(tables) != 1:
        raise Failure(f"{port} has {len(tables)} {timing_type} {transition} arcs from {related}")
    return table_at(tables[0], load)


# Netlist: the top module's ports, from its header and declarations
def read_netlist(path):
    ports, header = {}, True
    with open(need(path)) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if header:
                if re.fullmatch(r"module satuna_chip \(\S+,?", text) or re.fullmatch(r"[\w\\\[\].]+(,|\);)", text):
                    header = not text.endswith(");")
                    continue
                raise Failure(f"{path}:{number}: unparsed line: {text}")
            match = re.fullmatch(r"(input|output|inout) (?:\[(\d+):(\d+)\] )?(\w+);", text)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            if re.match(r"(wire|supply[01]|sg13g2_|RM_IHPSG13_|bondpad_|\\)", text) or not ports:
                if not ports:
                    raise Failure(f"{path}:{number}: unparsed line: {text}")
                return ports
            raise Failure(f"{path}:{number}: unparsed line: {text}")
    raise Failure(f"{path}: no body after the port declarations")


def compare_ports(name, ports, reference, failures):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(port for port in set(ports) & set(reference) if ports[port] != reference[port])
    for port in missing:
        failures.append(f"{name} lacks port {port}")
    for port in extra:
        failures.append(f"{name} has port {port} that the LEF has not")
    for port in turned:
        failures.append(f"{name} gives {port} as {ports[port]}, the LEF as {reference[port]}")
    state = "PASS" if not (missing or extra or turned) else "FAIL"
    say(f"{state} ports of {name}: {len(ports)} ports, {len(missing)} missing, {len(extra)} extra, "
        f"{len(turned)} with another direction")


def close(first, second):
    return abs(first - second) <= max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(second))


def run_session(arguments, corner, conditions, sdc, spef):
    log = arguments.out / f"{conditions}_{corner}.log"
    environment = dict(os.environ, CHECK_ODB=str(arguments.odb), CHECK_CORNER=corner, CHECK_CONDITIONS=conditions,
                       CHECK_SDC=str(sdc), CHECK_SPEF=str(spef), CHECK_OUT=str(arguments.out))
    say(f"timing the final database at {corner}, {conditions} conditions ({log})")
    with open(log, "w") as output:
        try:
            status = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(arguments.threads),
                                     "scripts/check_views.tcl"], stdout=output, stderr=subprocess.STDOUT,
                                    env=environment, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"time-out of {log}")
    text = log.read_text()
    if status != 0 or "check-views: done" not in text:
        raise Failure(f"session failed (exit {status}), see {log}")
    figures, bondpads = {}, []
    for line in text.splitlines():
        if line.startswith("timing "):
            fields = line.split()
            if fields[-1] == "none":
                raise Failure(f"{log}: no timed path for {' '.join(fields[1:-1])}")
            figures[tuple(fields[1:-1])] = float(fields[-1])
        elif line.startswith("bondpad "):
            fields = line.split()
            bondpads.append((fields[1], tuple(int(value) for value in fields[2:6])))
    return figures, bondpads


def read_signoff(path):
    """Slack rows of sign-off's timing session, worst per port, and the forwarded clock's latency."""
    slacks, latency, ended = {}, None, False
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Failure(f"{path}:{number}: unparsed slack row")
            side, role, _, value, end, start = fields[1:]
            value = float(value)
            port = start if start in SAMPLE_BUS else end if role.startswith("output") else None
            if port:
                key = (side, port)
                slacks[key] = min(value, slacks.get(key, value))
        elif fields[0] == "origin" and fields[1:3] == ["res_clk", "res_clk"]:
            latency = float(fields[3])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise Failure(f"{path} ends early")
    if latency is None:
        raise Failure(f"{path} gives no latency of res_clk")
    return slacks, latency


def same_spef(ours, theirs):
    """Equal but for the date line."""
    digest = []
    for path in (ours, theirs):
        sha = hashlib.sha1()
        with open(need(path), "rb") as spef:
            for line in spef:
                if not line.startswith(b"*DATE "):
                    sha.update(line)
        digest.append(sha.hexdigest())
    return digest[0] == digest[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=Path("build/views"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff/satuna"))
    parser.add_argument("--odb", type=Path, default=Path("build/chip/satuna_chip.odb"))
    parser.add_argument("--out", type=Path, default=Path("build/check_views"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    failures = []

    # Ports of every view
    views = arguments.views
    lef = read_lef(views / "satuna_chip.lef")
    # Supply pins are compared by name: the netlist declares them inout, LEF and Liberty input
    supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}

    def plain(ports):
        return {name: "supply" if name in supplies else direction for name, direction in ports.items()}

    reference = plain({name: pin["direction"] for name, pin in lef["pins"].items()})
    signals = {name: direction for name, direction in reference.items() if name not in supplies}
    say(f"LEF: {len(reference)} pins, {len(signals)} signals, die {lef['size'][0]} by {lef['size'][1]} um")
    compare_ports("netlist satuna_chip.v", plain(read_netlist(views / "satuna_chip.v")), signals, failures)
    compare_ports("netlist satuna_chip.pg.v", plain(read_netlist(views / "satuna_chip.pg.v")), reference, failures)
    models = {}
    for corner in CORNERS:
        library, pins = read_liberty(views / f"satuna_chip_{corner}.lib")
        models[corner] = pins
        compare_ports(f"Liberty {corner}", plain({name: pin["attributes"]["direction"] for name, pin in pins.items()}),
                      reference, failures)
    # Read the models in OpenSTA as an integrator would
    script = arguments.out / "read_models.tcl"
    script.write_text("".join(f"read_liberty {(views / f'satuna_chip_{corner}.lib').resolve()}\n" for corner in CORNERS)
                      + "puts models-read\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                            timeout=300)
    if result.returncode or "models-read" not in result.stdout or re.search(r"Error|Warning", result.stdout + result.stderr):
        raise Failure(f"OpenSTA does not read the models cleanly: {(result.stdout + result.stderr).strip()[-300:]}")
    say("PASS OpenSTA reads the three models without a warning")
    sdcs = {mode: need(views / f"satuna_chip_{mode}.sdc") for mode in MODES}
    loads = {port: float(value) for value, port in
             re.findall(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", sdcs["func"].read_text())}

    # Parasitics: the views' SPEF is sign-off's extraction
    for corner in CORNERS:
        if same_spef(views / f"satuna_chip_{corner}.spef", arguments.signoff / "parasitics" / f"{corner}.spef"):
            say(f"PASS SPEF {corner} equals sign-off's but for its date")
        else:
            failures.append(f"SPEF {corner} differs from sign-off's")
            say(f"FAIL SPEF {corner} differs from sign-off's")

    # Timing of each corner, against sign-off's report and against the model
    bondpads = None
    rows = []
    for corner in CORNERS:
        spef = arguments.signoff / "parasitics" / f"{corner}.spef"
        signoff_slacks, signoff_latency = read_signoff(arguments.signoff / "timing" / "func" / corner / "sta.tsv")
        ours, bondpads = run_session(arguments, corner, "signoff", sdcs["func"], need(spef))
        model, _ = run_session(arguments, corner, "model", sdcs["func"], spef)
        pins = models[corner]

        # Same session as sign-off: its slacks at every port path
        pairs = []
        for port in SAMPLE_BUS:
            pairs += [(f"{port} setup slack", ours[("setup_slack", port)], signoff_slacks.get(("max", port))),
                      (f"{port} hold slack", ours[("hold_slack", port)], signoff_slacks.get(("min", port)))]
        for port in RESULT_BUS + ["spi_miso"]:
            pairs += [(f"{port} setup slack", ours[("output_setup_slack", port)], signoff_slacks.get(("max", port))),
                      (f"{port} hold slack", ours[("output_hold_slack", port)], signoff_slacks.get(("min", port)))]
        pairs.append(("res_clk latency", ours[("res_clk_latency", "res_clk")], signoff_latency))
        table = [f"{name}: {value:.6f} timed here, {theirs} sign-off" for name, value, theirs in pairs]
        bad = [pair for pair in pairs if pair[2] is None or not close(pair[1], pair[2])]
        for name, value, theirs in bad:
            failures.append(f"{corner}: {name} {value:.4f} ns against sign-off's {theirs} ns")
        worst = max(abs(value - theirs) for _, value, theirs in pairs if theirs is not None)
        say(f"{'PASS' if not bad else 'FAIL'} {corner}: {len(pairs) - len(bad)} of {len(pairs)} port figures "
            f"within 2% or 20 ps of sign-off's report, largest difference {worst * 1000:.1f} ps")

        # Model against the same paths without drivers and derates
        pairs = []
        for port in SAMPLE_BUS:
            pairs += [(f"{port} setup", constraint(pins, port, "setup_rising"), model[("setup_margin", port)]),
                      (f"{port} hold", constraint(pins, port, "hold_rising"), model[("hold_margin", port)])]
        for port in RESULT_BUS + ["spi_miso"]:
            related = "spi_sclk" if port == "spi_miso" else "pix_clk"
            timing_type = "rising_edge" if port == "spi_miso" else "falling_edge"
            for transition in ("rise", "fall"):
                pairs.append((f"{port} {transition} clock-to-output",
                              delay(pins, port, related, timing_type, transition, loads[port]),
                              model[("clock_to_output", port, transition)]))
        pairs.append(("res_clk rise latency", delay(pins, "res_clk", "pix_clk", "rising_edge", "rise", loads["res_clk"]),
                      model[("clock_to_output", "res_clk", "rise")]))
        pairs.append(("res_clk fall latency", delay(pins, "res_clk", "pix_clk", "falling_edge", "fall", loads["res_clk"]),
                      model[("clock_to_output", "res_clk", "fall")]))
        table += [f"{name}: {value:.6f} Liberty, {timed:.6f} timed" for name, value, timed in pairs]
        (arguments.out / f"figures_{corner}.txt").write_text("\n".join(table) + "\n")
        bad = [pair for pair in pairs if not close(pair[1], pair[2])]
        for name, value, timed in bad:
            failures.append(f"{corner}: Liberty {name} {value:.4f} ns against {timed:.4f} ns timed")
        worst = max(abs(value - timed) for _, value, timed in pairs)
        say(f"{'PASS' if not bad else 'FAIL'} {corner}: {len(pairs) - len(bad)} of {len(pairs)} Liberty figures "
            f"within 2% or 20 ps of the timed paths, largest difference {worst * 1000:.1f} ps")

        # Figures for the integration notes
        setup = max(constraint(pins, port, "setup_rising") for port in SAMPLE_BUS)
        hold = max(constraint(pins, port, "hold_rising") for port in SAMPLE_BUS)
        outputs = [delay(pins, port, "pix_clk", "falling_edge", transition, loads[port])
                   for port in RESULT_BUS for transition in ("rise", "fall")]
        latency = delay(pins, "res_clk", "pix_clk", "rising_edge", "rise", loads["res_clk"])
        miso = max(delay(pins, "spi_miso", "spi_sclk", "rising_edge", transition, loads["spi_miso"])
                   for transition in ("rise", "fall"))
        rows.append(f"FIGURE {corner} smp_setup_ns {setup:.3f} smp_hold_ns {hold:.3f} "
                    f"res_from_fall_ns {min(outputs):.3f} {max(outputs):.3f} res_clk_ns {latency:.3f} "
                    f"spi_miso_ns {miso:.3f}")

    # Pins of the abstract on the bond pads
    pads = {}
    for net, rect in bondpads:
        pads.setdefault(rect, net)
    ports = [(name, port) for name, pin in lef["pins"].items() for port in pin["ports"]]
    covered = set()
    for name, port in ports:
        if len(port) != 1 or port[0][0] != "TopMetal2" or pads.get(port[0][1]) != name:
            failures.append(f"LEF pin {name} has a port {port} that is not one of its bond pads on TopMetal2")
        else:
            covered.add(port[0][1])
    for rect in sorted(set(pads) - covered):
        failures.append(f"bond pad of {pads[rect]} at {rect} has no LEF pin")
    say(f"{'PASS' if len(covered) == len(pads) == len(ports) else 'FAIL'} LEF pins: {len(ports)} ports, "
        f"{len(covered)} of {len(pads)} bond pads on TopMetal2")

    # Sign-off's port slacks in every mode, for the integration notes
    for mode in MODES:
        for corner in CORNERS:
            slacks, _ = read_signoff(arguments.signoff / "timing" / mode / corner / "sta.tsv")
            text = []
            for group, ports in (("smp", SAMPLE_BUS), ("res", RESULT_BUS), ("spi_miso", ["spi_miso"])):
                for side in ("max", "min"):
                    found = [slacks[(side, port)] for port in ports if (side, port) in slacks]
                    text.append(f"{group}_{'setup' if side == 'max' else 'hold'}_slack_ns "
                                f"{min(found):.3f}" if found else f"{group}_{side} none")
            rows.append(f"FIGURE {mode} {corner} " + " ".join(text))
    for row in rows:
        print(row)
    for failure in failures:
        say(f"FAIL {failure}")
    say("PASS" if not failures else f"FAIL {len(failures)} findings")
    return 0 if not failures else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
