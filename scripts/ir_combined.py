#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

from report_values import ReportValues

BANKS = [f"u_bank_{index}" for index in range(8)]
RAILS = ["VDD", "VSS"]
ITEM = re.compile(r"([-\d.e+]+) % \(at most ([\d.e+]+)\), ([-\d.e+]+) mV at (.+) \(([-\d.e+]+), ([-\d.e+]+)\)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*([-\d.e+]+)\s*V\s*$", re.M)

values = ReportValues("ir_combined: FAIL, ")
fail = values.fail
number = values.number


def read_result(folder):
    report_file = folder / "report.json"
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        fail(f"{report_file} can't be read ({error})")
    checks = report.get("checks", {})
    if "ir" not in checks:
        fail(f"{report_file} holds no ir check")
    items = {item.get("name"): item for item in checks["ir"].get("items", [])}
    power = {item.get("name"): item for item in checks.get("power", {}).get("items", [])}
    return report, items, power.get("total", {}).get("text", "")


def worst_drop(items, rail, where):
    item = items.get(f"drop/{rail}")
    if not item:
        fail(f"{where} has no ir item drop/{rail}")
    match = ITEM.match(item.get("text", ""))
    if item.get("status") not in ("pass", "fail") or not match:
        fail(f"{where} gave no drop for {rail}: {item.get('status')} {item.get('text')}")
    return number(match[1], where), match[4]


# The ground rail's log states 0 V, so both rails take the power rail's supply.
def supply_of(folder):
    log = folder / "ir" / "VDD.log"
    try:
        found = SUPPLY.search(log.read_text())
    except OSError as error:
        fail(f"{log} can't be read ({error})")
    if not found:
        fail(f"{log} states no supply voltage")
    supply = number(found[1], log)
    if not 0.3 < supply < 2.0:
        fail(f"{log} states a supply of {supply} V")
    return supply


def bank_pin_voltages(folder, rail):
    voltage_file = folder / "ir" / f"{rail}.voltage.csv"
    voltages = {}
    try:
        with open(voltage_file, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or not {"Instance", "Voltage"} <= set(header):
                fail(f"{voltage_file}: the header is {header}, not one with Instance and Voltage")
            instance_column = header.index("Instance")
            voltage_column = header.index("Voltage")
            for line, row in enumerate(reader, 2):
                if len(row) != len(header):
                    fail(f"{voltage_file}:{line}: {len(row)} fields instead of {len(header)}")
                instance = row[instance_column].replace("\\", "")
                if instance not in BANKS:
                    continue
                if instance in voltages:
                    fail(f"{voltage_file}:{line}: a second node for {instance}")
                voltages[instance] = number(row[voltage_column], f"{voltage_file}:{line}")
    except OSError as error:
        fail(f"{voltage_file} can't be read ({error})")
    missing = [bank for bank in BANKS if bank not in voltages]
    if missing:
        fail(f"{voltage_file} has no node for {', '.join(missing)}")
    return voltages


def main():
    parser = argparse.ArgumentParser(description="bank drop plus the top's drop at each bank's supply pins")
    parser.add_argument("--bank", required=True, type=Path, help="the bank's power and ir result folder")
    parser.add_argument("--top", required=True, type=Path, help="the top's power and ir result folder")
    parser.add_argument("--limit", required=True, type=float, help="percent of the supply at the analysed power")
    parser.add_argument("--scale", type=float, default=1.25, help="power scale at which the limit is stated")
    parser.add_argument("--run", required=True, help="the runs that made the two results")
    arguments = parser.parse_args()

    bank_report, bank_items, bank_power = read_result(arguments.bank)
    top_report, top_items, top_power = read_result(arguments.top)
    # Release 1.2's configuration signs off the same top level under another name.
    if top_report.get("top") != "uoc_top" or bank_report.get("name") != "uoc_bank":
        fail(f"the results are of {bank_report.get('name')} and {top_report.get('top')}, not uoc_bank and uoc_top")

    print(f"ir_combined: run {arguments.run}")
    print(f"ir_combined: bank at {bank_power or 'an unstated power'}")
    print(f"ir_combined: top at {top_power or 'an unstated power'}")
    print(f"{'bank':<9} {'rail':<4} {'bank mV':>8} {'node mV':>8} {'top mV':>8} {'sum mV':>8} {'sum %':>7} "
          f"{'x' + format(arguments.scale, 'g') + ' %':>7}  verdict")

    supply = supply_of(arguments.top)
    bank_supply = supply_of(arguments.bank)
    if abs(bank_supply - supply) > 1e-6:
        fail(f"the bank was analysed at {bank_supply} V and the top at {supply} V")

    failed = []
    for rail in RAILS:
        bank_pct, bank_where = worst_drop(bank_items, rail, arguments.bank / "report.json")
        bank_mv = bank_pct * supply * 10
        top_pct, top_where = worst_drop(top_items, rail, arguments.top / "report.json")

        # The solver ties all of a bank's pin segments into one node, whose
        # drop is a mean over them. A bank's top part is therefore the larger
        # of that node's drop and the top's worst drop anywhere.
        voltages = bank_pin_voltages(arguments.top, rail)
        nominal = supply if rail == "VDD" else 0.0
        top_worst_mv = top_pct * supply * 10
        rows = []
        for bank in BANKS:
            node_mv = abs(voltages[bank] - nominal) * 1e3
            rows.append((bank, bank_mv, node_mv, max(node_mv, top_worst_mv)))
        rows.append(("top", 0.0, None, top_worst_mv))
        for name, own_mv, node_mv, top_mv in rows:
            total_mv = own_mv + top_mv
            total_pct = total_mv / supply / 10
            over = total_pct > arguments.limit
            if over:
                failed.append(f"{name} {rail} {total_pct:.3f}%")
            own = f"{own_mv:8.2f}" if name != "top" else f"{'-':>8}"
            node = f"{node_mv:8.2f}" if node_mv is not None else f"{'-':>8}"
            print(f"{name:<9} {rail:<4} {own} {node} {top_mv:8.2f} {total_mv:8.2f} {total_pct:7.3f} "
                  f"{total_pct * arguments.scale:7.3f}  {'FAIL' if over else 'PASS'}")
        print(f"ir_combined: {rail} at {supply:g} V, bank worst {bank_pct:.3f}% at {bank_where}, "
              f"top worst {top_pct:.3f}% at {top_where}")

    print(f"ir_combined: limit {arguments.limit:g}% of the supply at the analysed power, "
          f"{arguments.limit * arguments.scale:g}% at {arguments.scale:g} times that power")
    print("ir_combined: node is the drop at the one node in which the top's solver joins a bank's supply "
          "pins; a bank's top part is the larger of that and the top's worst drop, and its bank part is "
          "the bank's own worst drop when fed at those pins")
    print("ir_combined: the top row is the worst node of the top's own analysis, with no bank part")
    print("ir_combined: estimate, because the SRAM views are abstract and their power is the specification's")
    if failed:
        print(f"ir_combined: FAIL, {len(failed)} over the limit: {', '.join(failed)}")
        sys.exit(1)
    print("ir_combined: PASS")


if __name__ == "__main__":
    main()
