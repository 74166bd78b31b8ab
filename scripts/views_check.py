#!/usr/bin/env python3
# Read-back of the hand-off views against sign-off

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

import port_timing

TOP = "stereo_rerender"

# Each model is read back in a session of its own: model name, mode and sign-off corner
SESSIONS = (("slow", "func", "SS"), ("typical", "func", "TT"), ("fast", "func", "FF"),
            ("scan_shift_slow", "scan_shift", "SS"), ("scan_shift_typical", "scan_shift", "TT"),
            ("scan_shift_fast", "scan_shift", "FF"))
MODES = ("func", "scan_shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"Views check: cannot run: {message}")
    sys.exit(2)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def sdc_path(views, model, mode):
    """The views' hand-off constraints that go with a model: TOP_MODE_CORNER.sdc."""
    return pathlib.Path(views) / f"{TOP}_{mode}_{model.removeprefix('scan_shift_')}.sdc"


def sdc_header(path):
    """Source digest and reference arrivals that the generator wrote into the constraints' first lines."""
    text = pathlib.Path(path).read_text() if pathlib.Path(path).is_file() else ""
    source = re.search(r"^# Source: \S+ sha256 ([0-9a-f]{64})$", text, re.M)
    reference = re.search(r"^# Reference: (\S+) early (\S+) late (\S+)$", text, re.M)
    if not source or not reference:
        fail(f"{path} has no Source and Reference lines")
    return source.group(1), reference.group(1), float(reference.group(2)), float(reference.group(3))


def check_provenance(views, run, signed_sdc, sdcs):
    """The views must be written from the layout and constraints that the run signed off."""
    report = pathlib.Path(run) / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    inputs = json.loads(report.read_text())["inputs"]
    signed = {pathlib.Path(name).name: value for name, value in inputs.items()}
    gds = pathlib.Path(views) / f"{TOP}.gds"
    if "6_final.gds" not in signed:
        fail(f"{report} records no 6_final.gds")
    if not gds.is_file():
        fail(f"no {gds}")
    if digest(gds) != signed["6_final.gds"]:
        print(f"Views check: {gds} is not the 6_final.gds that {run} signed off")
        sys.exit(1)
    print(f"Views check: {gds.name} is the signed-off 6_final.gds ({signed['6_final.gds'][:12]})")

    # The hand-off constraints name the digest of the file that they were written from
    for (model, mode), path in sdcs.items():
        name = signed_sdc.get(mode, f"{mode}.sdc")
        if name not in signed:
            fail(f"{report} records no {name}")
        source = sdc_header(path)[0]
        if source != signed[name]:
            print(f"Views check: {path} was written from another {name} than {run} signed off")
            sys.exit(1)
        print(f"Views check: {pathlib.Path(path).name} is written from the signed-off {name} ({source[:12]})")


def write_top(lef, netlist):
    """A top that instantiates the block with every signal port wired to a top port of the same name."""
    text = pathlib.Path(lef).read_text()
    ports = {}
    for name, direction, use in re.findall(r"PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+)", text):
        if use != "SIGNAL":
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, (direction, []))[1].append(bit)
    if not ports:
        fail(f"no signal pins in {lef}")
    lines = [f"module views_top ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = "" if bits == [None] else f" [{max(bits)}:{min(bits)}]"
        lines.append(f"  {'input' if direction == 'INPUT' else 'output'}{width} {base};")
    lines.append(f"  {TOP} u_block ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    pathlib.Path(netlist).write_text("\n".join(lines) + "\n")
    print(f"Views check: top with {sum(len(bits) for _, bits in ports.values())} ports in {netlist}")


def read_reference(log, run, mode, corner, sdc):
    """Early and late arrival at the reference register, from a session on the run's own files."""
    text = pathlib.Path(log).read_text() if pathlib.Path(log).is_file() else ""
    figures = dict(re.findall(r"^Reference (pin|mean|early|late): (\S+)$", text, re.M))
    if set(figures) != {"pin", "mean", "early", "late"}:
        fail(f"no reference arrivals in {log}")

    # The session must find the register and mean that sign-off found
    name, mean = port_timing.read_session(run, corner, mode)["reference"]
    if figures["pin"] != name or abs(float(figures["mean"]) - mean) > 0.01:
        fail(f"{log} has {figures['pin']} at {figures['mean']} ps, sign-off {name} at {mean:.3f} ps")

    # The hand-off constraints must carry the same register and arrivals
    _, pin, early, late = sdc_header(sdc)
    if pin != name or abs(early - float(figures["early"])) > 0.001 or abs(late - float(figures["late"])) > 0.001:
        print(f"Views check: {sdc} counts from {pin} at {early} and {late} ps, sign-off from {name} at "
              f"{figures['early']} and {figures['late']} ps")
        sys.exit(1)
    return early, late, mean


def tree_paths(liberty):
    """The model's shortest and longest rising clock tree path at a 0 ps clock transition."""
    text = pathlib.Path(liberty).read_text()
    paths = {}
    for side in ("min", "max"):
        match = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\(\w+\) \{{\s*values\(\"(-?[\d.]+)", text)
        if not match:
            fail(f"no {side}_clock_tree_path in {liberty}")
        paths[side] = float(match.group(1))
    return paths["min"], paths["max"]


def read_back(arguments, model, corner, liberty, sdc, netlist):
    slacks = pathlib.Path(arguments.work) / f"slacks_{model}.tsv"
    log = pathlib.Path(arguments.work) / f"readback_{model}.log"
    environment = {
        "TECH_LEF": arguments.tech_lef, "VIEWS_LEF": str(pathlib.Path(arguments.views) / f"{TOP}.lef"),
        "DRIVER_LIB": arguments.driver[corner], "VIEWS_LIB": liberty, "TOP_NETLIST": str(netlist),
        "VIEWS_SDC": str(sdc), "SLACKS_OUT": str(slacks),
    }
    slacks.unlink(missing_ok=True)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/views_readback.tcl"],
                                env=dict(os.environ) | environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0 or not slacks.is_file():
        print(log.read_text()[-2000:])
        fail(f"the read-back session of {liberty} failed, see {log}")
    print(f"Views check: read back {liberty} with {sdc} ({log.name})")

    groups = {}
    for line in slacks.read_text().splitlines():
        port, direction, side, slack = line.split("\t")
        if port.startswith("gfx_plane_in"):
            continue
        key = (port_timing.port_group(port), "setup" if side == "max" else "hold")
        groups[key] = min(groups.get(key, float(slack)), float(slack))
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reference-dir", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--driver", action="append", default=[], help="CORNER=LIBERTY with the port driver cell")
    parser.add_argument("--liberty", action="append", default=[], help="MODEL=LIBERTY in place of the views' own")
    parser.add_argument("--sdc", action="append", default=[], help="MODEL=SDC in place of the views' own")
    parser.add_argument("--signed-sdc", action="append", default=[],
                        help="MODE=NAME of the constraints file that the run read for the mode, MODE.sdc by default")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()
    arguments.driver = dict(item.split("=", 1) for item in arguments.driver)
    replaced = dict(item.split("=", 1) for item in arguments.liberty)
    replaced_sdc = dict(item.split("=", 1) for item in arguments.sdc)
    pathlib.Path(arguments.work).mkdir(parents=True, exist_ok=True)

    signed_sdc = dict(item.split("=", 1) for item in arguments.signed_sdc)
    unknown = set(signed_sdc) - set(MODES)
    if unknown:
        fail(f"no mode named {', '.join(sorted(unknown))}")
    unknown = (set(replaced) | set(replaced_sdc)) - {model for model, _, _ in SESSIONS}
    if unknown:
        fail(f"no model named {', '.join(sorted(unknown))}")
    sdcs = {(model, mode): replaced_sdc.get(model, str(sdc_path(arguments.views, model, mode))) for model, mode, _ in SESSIONS}
    check_provenance(arguments.views, arguments.signoff, signed_sdc, sdcs)
    netlist = pathlib.Path(arguments.work) / "views_top.v"
    write_top(pathlib.Path(arguments.views) / f"{TOP}.lef", netlist)

    models = {model: replaced.get(model, str(pathlib.Path(arguments.views) / f"{TOP}_{model}.lib")) for model, _, _ in SESSIONS}
    for liberty in models.values():
        if not pathlib.Path(liberty).is_file():
            fail(f"no model {liberty}")

    rows = []
    for model, mode, corner in SESSIONS:
        if corner not in arguments.driver:
            fail(f"no driver library for {corner}")
        log = pathlib.Path(arguments.reference_dir) / mode / f"{corner}.log"
        early, late, mean = read_reference(log, arguments.signoff, mode, corner, sdcs[(model, mode)])
        print(f"Views check: {mode} at {corner} budgets count from {early:.1f} ps (min) and {late:.1f} ps (max), mean {mean:.1f} ps")
        view = read_back(arguments, model, corner, models[model], sdcs[(model, mode)], netlist)
        session = port_timing.read_session(arguments.signoff, corner, mode)
        shortest, longest = tree_paths(models[model])
        print(f"Views check: {model} clock tree paths {shortest:.1f} to {longest:.1f} ps at 0 ps clock transition, "
              f"sign-off's registers {min(session['sinks']):.1f} to {max(session['sinks']):.1f} ps")
        signed = session["groups"]
        for key in sorted(set(view) | set(signed)):
            rows.append((key[0], key[1], mode, corner, view.get(key), signed.get(key)))

    # Compare group by group, each mode apart
    failed = 0
    for mode in MODES:
        print()
        print(f"{'group':18} {'check':6} {'mode':11} {'corner':6} {'views ps':>9} {'sign-off ps':>12} {'diff ps':>8}  result")
        ordered = sorted((row for row in rows if row[2] == mode), key=lambda row: (row[0], row[1] != "setup", CORNERS.index(row[3])))
        for group, check, _, corner, view, signed in ordered:
            if view is None or signed is None:
                failed += 1
                print(f"{group:18} {check:6} {mode:11} {corner:6} {'-' if view is None else f'{view:.1f}':>9} "
                      f"{'-' if signed is None else f'{signed:.1f}':>12} {'':>8}  MISSING")
                continue
            difference = view - signed
            result = "ok" if abs(difference) <= arguments.tolerance_ps else "DIFF"
            failed += result != "ok"
            print(f"{group:18} {check:6} {mode:11} {corner:6} {view:9.1f} {signed:12.1f} {difference:8.1f}  {result}")
    print()
    if failed:
        print(f"VIEWS CHECK FAIL: {failed} of {len(rows)} group slacks differ from sign-off by more than {arguments.tolerance_ps:g} ps or are missing")
        sys.exit(1)
    print(f"VIEWS CHECK PASS: {len(rows)} group slacks within {arguments.tolerance_ps:g} ps of sign-off")


if __name__ == "__main__":
    main()
