#!/usr/bin/env python3
"""Slice port boundary in the top's synthesized netlist.

Usage: check_slice_boundary.py NETLIST

Every slice input pin but the clocks, resets and scan pins must be driven by
a register of the slice's port module (u_portN), directly or through the one
inverter behind a flop's inverted output. Every slice output pin but scan_out
must load only such registers, directly or through the one gate in front of
a register that takes its synchronous reset. Exits 1 and lists each pin that
breaks the rule.
"""

import re
import sys

EXEMPT = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_in", "scan_out"}
SLICE_INPUTS = {"fill_valid", "fill_data", "frm_ready", "ring_in_valid", "ring_in_data"}
SLICE_OUTPUTS = {"fill_ready", "frm_valid", "frm_data", "frm_last", "frm_bytes", "frm_stored",
                 "frm_restart", "ring_out_valid", "ring_out_data"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SLICE_PIN = re.compile(r"\.(\w+)\s*\(\s*\{?([^()]*?)\}?\s*\)")


def is_register(cell):
    return cell.startswith("DFF")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    body = text[text.index("module pce_top"):]

    cells = {}
    drivers = {}
    loads = {}
    slices = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell == "pce_slice":
            slices[name] = {pin: [n.strip() for n in nets.split(",")]
                            for pin, nets in SLICE_PIN.findall(connections)}
            continue
        pins = dict(PIN.findall(connections))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK") or pin.startswith("rd"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def port_register(name, index):
        return name.startswith(f"u_port{index}.") and is_register(cells[name][0])

    faults = []
    if len(slices) != 4:
        faults.append(f"{len(slices)} slice instances found, 4 expected")
    for slice_name, pins in sorted(slices.items()):
        index = slice_name[-1]
        for pin, nets in sorted(pins.items()):
            if pin in EXEMPT:
                continue
            if pin not in SLICE_INPUTS | SLICE_OUTPUTS:
                faults.append(f"{slice_name}/{pin}: unknown pin")
                continue
            for bit, net in enumerate(reversed(nets)):
                where = f"{slice_name}/{pin}[{bit}]"
                if pin in SLICE_INPUTS:
                    driver = drivers.get(net)
                    if driver and cells[driver[0]][0].startswith("INV"):
                        driver = drivers.get(cells[driver[0]][1]["A"])
                    if not driver or not port_register(driver[0], index):
                        faults.append(f"{where}: driven by {driver[0] if driver else 'nothing'}")
                    continue
                for load, load_pin in loads.get(net, []):
                    if port_register(load, index) and load_pin == "D":
                        continue
                    output = cells[load][1].get("Y")
                    ahead = loads.get(output, [])
                    if (cells[load][0].startswith("AND2") and len(ahead) == 1
                            and port_register(ahead[0][0], index) and ahead[0][1] == "D"):
                        continue
                    faults.append(f"{where}: reaches {load} ({cells[load][0]}) before a port register")
                if not loads.get(net):
                    faults.append(f"{where}: not read")

    for fault in faults:
        print("FAIL", fault)
    checked = sum(len(n) for s in slices.values() for p, n in s.items() if p not in EXEMPT)
    print(f"slice boundary: {checked} pin bits checked, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
