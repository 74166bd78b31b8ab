#!/usr/bin/env python3
# Pin contract from a routed DEF

import argparse
import hashlib
import os
import re
import sys

HEADER_KEYWORDS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")
SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;")


def fail(message):
    print(f"Pin contract: FAIL: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_layout(path):
    header, rows, pins = {}, [], []
    declared = None
    section = None
    with open(path, errors="replace") as source:
        for line in source:
            stripped = line.strip()
            words = stripped.split()
            if not words or words[0].startswith("#"):
                continue
            if section == "PINS":
                if stripped == "END PINS":
                    section = "done"
                else:
                    pins.append(line.rstrip("\n"))
                continue
            if words[0] == "PINS" and len(words) == 3:
                declared = int(words[1])
                section = "PINS"
            elif words[0] in HEADER_KEYWORDS and words[0] not in header:
                header[words[0]] = stripped
            elif words[0] == "ROW":
                rows.append(stripped)
            elif words[0] == "COMPONENTS" and section == "done":
                break
    return header, rows, declared, pins


# Join the row segments of each height, which the macros cut, into one row across the core
def core_rows(lines):
    heights = {}
    for line in lines:
        match = ROW.fullmatch(line)
        if not match:
            fail(f"a row is not one site high: {line}")
        name, site, x, y, orientation, count, step = match.groups()
        heights.setdefault(int(y), []).append((int(x), int(x) + int(count) * int(step), site, orientation, int(step)))
    rows = []
    for number, (y, segments) in enumerate(sorted(heights.items()), 1):
        left = min(segment[0] for segment in segments)
        right = max(segment[1] for segment in segments)
        kinds = {segment[2:] for segment in segments}
        if len(kinds) != 1 or any((segment[0] - left) % segment[4] for segment in segments):
            fail(f"the row segments at y = {y} differ in site, orientation or grid")
        site, orientation, step = kinds.pop()
        rows.append(f"ROW ROW_{number} {site} {left} {y} {orientation} DO {(right - left) // step} BY 1 STEP {step} 0 ;")
    return rows


# Split the PINS section into one statement a port and check that each is complete
def pin_statements(lines):
    statements, current = [], []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append(current)
            current = []
    if current:
        fail("the PINS section ends inside a statement")
    ports = {}
    for statement in statements:
        text = " ".join(statement)
        name = re.match(r"\s*-\s+(\S+)", text)
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        if not (name and direction and use):
            fail(f"a pin lacks its name, direction or use: {text[:80]}")
        if not SHAPE.search(text) or not PLACE.search(text):
            fail(f"port {name.group(1)} has no shape or no placement")
        if name.group(1) in ports:
            fail(f"port {name.group(1)} is listed twice")
        ports[name.group(1)] = statement
    return ports


def main():
    parser = argparse.ArgumentParser(description="Write the outline and pins of a routed DEF as the pin contract.")
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("contract", help="DEF to write")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.layout):
        fail(f"{arguments.layout} does not exist")

    # Read the outline, rows and pins
    print(f"Pin contract: reading {arguments.layout}")
    sha = digest(arguments.layout)
    header, rows, declared, lines = read_layout(arguments.layout)
    missing = [keyword for keyword in HEADER_KEYWORDS if keyword not in header]
    if missing:
        fail(f"the DEF has no {', '.join(missing)}")
    if not rows:
        fail("the DEF has no rows, so no core outline")
    if declared is None:
        fail("the DEF has no PINS section")
    rows = core_rows(rows)
    ports = pin_statements(lines)
    if len(ports) != declared:
        fail(f"the PINS section declares {declared} ports and holds {len(ports)}")

    # Write them with the source's own wording
    with open(arguments.contract, "w") as contract:
        contract.write(f"# generated-by: scripts/pin_contract.py from {os.path.basename(arguments.layout)} "
                       f"with SHA-256 {sha}\n")
        for keyword in HEADER_KEYWORDS:
            contract.write(header[keyword] + "\n")
        contract.write("\n".join(rows) + "\n")
        contract.write(f"PINS {len(ports)} ;\n")
        for statement in ports.values():
            contract.write("\n".join(statement) + "\n")
        contract.write("END PINS\nEND DESIGN\n")

    signals = sum(1 for statement in ports.values() if "+ USE SIGNAL" in " ".join(statement))
    print(f"Pin contract: {len(ports)} ports ({signals} signal, {len(ports) - signals} supply), {len(rows)} rows, "
          f"{header['DIEAREA']} from SHA-256 {sha[:12]}... written to {arguments.contract}")


if __name__ == "__main__":
    main()
