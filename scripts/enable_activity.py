#!/usr/bin/env python3
"""Load enables of the flip-flops and how often they hold, on the workload.

Reads a final netlist, the activity that sign-off's power check wrote for it
(power run folder: activity/activity.tcl, the toggle rate and the share of
time at 1 of every pin on the sustained workload) and that check's power of
every instance (power/instances.tsv). For each register that synthesis built
with a load enable ($_DFFE_ in its name), it finds the hold multiplexer in
front of D: an a22oi whose one product term takes the register's own Q, or a
mux2 with Q on one data input. The other input of Q's product term (or the
mux's select) is the hold select, so its share of time at 1 (at 0 for a mux
holding on A0) is the share of cycles in which the register holds. Registers
whose hold logic takes another form are counted as not classified.

It prints, for each unit: the registers with an enable, how many were
classified, their distinct hold-select nets (the groups that one gate each
would serve), the mean share of held cycles, and the groups by size. It
fails (exit 1) when a file is missing or no register is classified.

    enable_activity.py NETLIST POWER_RUN_FOLDER
"""

import collections
import re
import statistics
import sys

from count_enables import GROUPS, print_table, unit

OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
PARTNER = {"A1": "A2", "A2": "A1", "B1": "B2", "B2": "B1"}


def read_netlist(text):
    """Cells of a flat netlist by instance name, and the driver of each net."""
    cells = {}
    driver = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[name] = (match.group(1), pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    return cells, driver


def enable_registers(cells):
    """Names of the registers that synthesis built with a load enable."""
    return [name for name, (_, pins) in cells.items() if "$_DFFE_" in name and "D" in pins]


def hold_logic(cells, driver, name):
    """A register's hold multiplexer and the pins that may be its hold select.

    Each pin comes with whether the register holds while that pin is at 1.
    The list is empty where the hold logic takes another form.
    """
    pins = cells[name][1]
    q = pins.get("Q")
    mux = driver.get(pins["D"])
    if mux and cells[mux][0].startswith("sg13g2_inv") and cells[mux][1].get("A") in driver:
        mux = driver[cells[mux][1]["A"]]
    if not mux:
        return None, []
    mux_cell, mux_pins = cells[mux]
    if mux_cell.startswith("sg13g2_a22oi"):
        return mux, [(partner, True) for pin, partner in PARTNER.items() if mux_pins.get(pin) == q]
    if mux_cell.startswith("sg13g2_mux2"):
        if mux_pins.get("A0") == q:
            return mux, [("S", False)]
        if mux_pins.get("A1") == q:
            return mux, [("S", True)]
    return mux, []


def enable_root(cells, driver, net):
    """The net that a hold select comes from through buffers and inverters.

    A hold select reaches its registers through repair buffers and
    inverters; registers whose selects come from one net share an enable.
    """
    seen = 0
    while net in driver and seen < 50:
        cell, pins = cells[driver[net]]
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell) or "A" not in pins:
            break
        net = pins["A"]
        seen += 1
    return net


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    netlist, folder = argv[1], argv[2]
    try:
        text = open(netlist).read()
        activity_text = open(f"{folder}/activity/activity.tcl").read()
        power_text = open(f"{folder}/power/instances.tsv").read()
    except OSError as error:
        print(f"enable_activity: {error}", file=sys.stderr)
        return 1

    cells, driver = read_netlist(text)

    high = {}
    for key, value in re.findall(r'^set "::so::activity\((.*)\)" \{\S+ (\S+)\}$', activity_text, re.M):
        high[key.replace("\\[", "[").replace("\\]", "]").replace("\\$", "$")] = float(value)
    power = {}
    for line in power_text.splitlines()[1:]:
        fields = line.split("\t")
        power[fields[0]] = (fields[1], float(fields[5]))

    found = collections.defaultdict(list)
    total = collections.Counter()
    for name in enable_registers(cells):
        pins = cells[name][1]
        group = unit(name)
        total[group] += 1
        mux, selects = hold_logic(cells, driver, name)
        hold = select = None
        for pin, held_at_one in selects:
            if f"{mux}.{pin}" in high:
                share = high[f"{mux}.{pin}"]
                hold, select = share if held_at_one else 1 - share, cells[mux][1][pin]
        if hold is not None:
            mux_watt = power.get(mux, ("", 0.0))[1]
            inverter = driver.get(pins["D"])
            if inverter != mux:
                mux_watt += power.get(inverter, ("", 0.0))[1]
            found[group].append((select, hold, power.get(name, ("", 0.0))[1], mux_watt))

    for group in found:
        found[group] = [(enable_root(cells, driver, select), hold, watt, mux_watt)
                        for select, hold, watt, mux_watt in found[group]]

    if not any(found.values()):
        print("enable_activity: no register's hold multiplexer was found", file=sys.stderr)
        return 1
    gates = [watt for cell, watt in power.values() if cell.startswith("sg13g2_slgcp")]
    if not gates:
        print("enable_activity: no clock gate in the power table", file=sys.stderr)
        return 1
    gate_w = statistics.mean(gates)
    print(f"enable_activity: {len(gates)} clock gates of {gate_w * 1e6:.2f} uW on average")
    header = ("Unit", "Enable regs", "Classified", "Enables", "Held cycles", "Regs per enable",
              "uW per reg", "uW per mux", "Saving mW")
    rows = []
    totals = [0, 0, 0, 0.0]
    for group in [group for group, _ in GROUPS] + ["other"]:
        if not total[group]:
            continue
        entries = found[group]
        nets = collections.defaultdict(list)
        for select, hold, watt, mux_watt in entries:
            nets[select].append((hold, watt, mux_watt))
        # A gate pays where its registers' held power exceeds its own
        saving = 0.0
        for members in nets.values():
            held_w = sum(hold * (watt + mux_watt) for hold, watt, mux_watt in members)
            if held_w > gate_w:
                saving += held_w - gate_w
        held = statistics.mean(hold for _, hold, _, _ in entries) if entries else 0.0
        watts = statistics.mean(watt for _, _, watt, _ in entries) * 1e6 if entries else 0.0
        mux_watts = statistics.mean(mux for _, _, _, mux in entries) * 1e6 if entries else 0.0
        rows.append((group, total[group], len(entries), len(nets), f"{held:.3f}",
                     f"{len(entries) / len(nets):.1f}" if nets else "-", f"{watts:.2f}", f"{mux_watts:.2f}",
                     f"{saving * 1e3:.2f}"))
        totals = [totals[0] + total[group], totals[1] + len(entries), totals[2] + len(nets), totals[3] + saving]
    rows.append(("all", totals[0], totals[1], totals[2], "", "", "", "", f"{totals[3] * 1e3:.2f}"))
    print_table(header, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
