#!/usr/bin/env python3
"""Compare the ports of each macro model with the pins of the platform LEF of the same name."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DECLARATION = re.compile(r"(input|output|inout)\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?")


def model_ports(path):
    text = path.read_text()
    header = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"{path}: no ANSI module header found")
    ports = {}
    for line in header[2].splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = DECLARATION.fullmatch(line)
        if not match:
            raise ValueError(f"{path}: cannot parse port line '{line}'")
        direction, msb, lsb, name = match.groups()
        width = 1 if msb is None else int(msb) - int(lsb) + 1
        if lsb not in (None, "0"):
            raise ValueError(f"{path}: port {name} does not start at bit 0")
        ports[name] = (direction.upper(), width)
    return header[1], ports


def lef_pins(path, macro):
    text = path.read_text()
    body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no MACRO {macro}")
    bits = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body[1], re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", pin)
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        if not direction:
            raise ValueError(f"{path}: pin {name} has no DIRECTION")
        base, index = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name).groups()
        bits.setdefault(base, []).append((direction[1], None if index is None else int(index)))
    if not bits:
        raise ValueError(f"{path}: no signal pins in MACRO {macro}")
    pins = {}
    for base, entries in bits.items():
        directions = {direction for direction, _ in entries}
        indices = sorted(index for _, index in entries if index is not None)
        if len(directions) != 1:
            raise ValueError(f"{path}: pin {base} mixes directions {sorted(directions)}")
        if indices and indices != list(range(len(entries))):
            raise ValueError(f"{path}: bus {base} has missing or repeated bits")
        pins[base] = (directions.pop(), len(entries))
    return pins


def compare(model_path, lef_dir):
    module, ports = model_ports(model_path)
    lef_path = lef_dir / f"{module}.lef"
    if not lef_path.is_file():
        raise ValueError(f"{model_path}: no LEF {lef_path}")
    pins = lef_pins(lef_path, module)
    faults = []
    for name in sorted(pins.keys() | ports.keys()):
        if name not in ports:
            faults.append(f"{module}: LEF pin {name} {pins[name]} missing from the model")
        elif name not in pins:
            faults.append(f"{module}: model port {name} {ports[name]} is not a LEF pin")
        elif ports[name] != pins[name]:
            faults.append(f"{module}: {name} is {ports[name]} in the model, {pins[name]} in the LEF")
    return module, len(pins), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="*", type=Path, help="model files (default: models/*.v)")
    parser.add_argument("--lef-dir", type=Path, help="default: $FLOW_HOME/platforms/asap7/lef")
    arguments = parser.parse_args()

    lef_dir = arguments.lef_dir
    if lef_dir is None:
        if "FLOW_HOME" not in os.environ:
            print("FAIL: FLOW_HOME is not set", file=sys.stderr)
            return 1
        lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    models = arguments.models or [Path(path) for path in sorted(glob.glob(str(ROOT / "models" / "*.v")))]
    if not models:
        print("FAIL: no macro models found", file=sys.stderr)
        return 1

    failed = 0
    for path in models:
        try:
            module, count, faults = compare(path, lef_dir)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failed += 1
            continue
        for fault in faults:
            print(f"FAIL: {fault}")
        if faults:
            failed += 1
        else:
            print(f"ok: {module} matches its LEF ({count} signal pins)")
    print(f"{len(models) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
