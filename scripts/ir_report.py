#!/usr/bin/env python3
import csv
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")
POWER_PARTS = ("internal", "switching", "leakage")
POWER_GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
LIMIT_PCT = 1.6


class ReportError(Exception):
    pass


def read_figures(run_dir):
    path = os.path.join(run_dir, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    wanted = ["ir_drop_pct", "ir_drop_mv", "power_mw", "bench_peak_start_ns", "bench_peak_end_ns"]
    wanted += [f"{part}_power_mw" for part in POWER_PARTS + POWER_GROUPS]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return report, figures


def read_log(run_dir, rail):
    path = os.path.join(run_dir, "ir", f"{rail}.log")
    fields = {
        "corner": r"Corner\s*:\s*(\S+)",
        "power_w": r"Total power\s*:\s*(\S+) W",
        "supply_v": r"Supply voltage\s*:\s*(\S+) V",
        "worst_v": r"Worstcase voltage\s*:\s*(\S+) V",
        "average_drop_v": r"Average IR drop\s*:\s*(\S+) V",
        "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
        "drop_pct": r"Percentage drop\s*:\s*(\S+) %",
    }
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if "SCRIPT FINISHED" not in text:
        raise ReportError(f"{path} does not end with SCRIPT FINISHED")
    values = {}
    for name, pattern in fields.items():
        match = re.search(pattern, text)
        if match is None:
            raise ReportError(f"{path} has no line for {name}")
        try:
            values[name] = match.group(1) if name == "corner" else float(match.group(1))
        except ValueError:
            raise ReportError(f"{path}: cannot parse {match.group(0)!r}")
    return values


def worst_pin(run_dir, rail, supply):
    # the voltage file holds the cell supply pins only, so its worst pin is compared with the log below
    path = os.path.join(run_dir, "ir", f"{rail}.voltage.csv")
    worst = None
    ties = 0
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                instance, terminal, layer, x, y, voltage = row
                x, y, voltage = float(x), float(y), float(voltage)
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot parse {row}")
            drop = abs(supply - voltage)
            if worst is None or drop > worst[0]:
                worst = (drop, instance, terminal, layer, x, y)
                ties = 0
            elif drop == worst[0]:
                ties += 1
    if worst is None:
        raise ReportError(f"{path}: no pins")
    return worst, ties


def main(arguments):
    if len(arguments) != 2:
        print("usage: ir_report.py SIGNOFF_RUN_DIR REPORT", file=sys.stderr)
        return 2
    run_dir, output = arguments
    report, figures = read_figures(run_dir)

    rails = {}
    for rail in RAILS:
        log = read_log(run_dir, rail)
        pin, ties = worst_pin(run_dir, rail, log["supply_v"])
        # the log rounds to three digits
        if abs(pin[0] - log["worst_drop_v"]) > 0.006 * log["worst_drop_v"] + 1e-6:
            raise ReportError(f"{rail}: worst pin drop {pin[0] * 1e3:.3f} mV disagrees with the log's "
                              f"{log['worst_drop_v'] * 1e3:.3f} mV")
        rails[rail] = (log, pin, ties)

    # VSS drops are taken against the VDD supply
    nominal = rails["VDD"][0]["supply_v"]
    worst_rail = max(RAILS, key=lambda rail: rails[rail][1][0])
    if abs(rails[worst_rail][1][0] * 1e3 - figures["ir_drop_mv"]) > 0.001:
        raise ReportError(f"ir_drop_mv {figures['ir_drop_mv']:.3f} is not the worst rail's "
                          f"{rails[worst_rail][1][0] * 1e3:.3f} mV")

    database = report.get("inputs", {}).get("build/flow/6_final.odb", "not recorded")
    start, end = figures["bench_peak_start_ns"], figures["bench_peak_end_ns"]
    lines = [
        "IR drop at the peak load",
        "",
        f"sign-off run    {run_dir}, signoff {report.get('version', '?')}, top {report.get('top', '?')}, "
        f"verdict {report.get('verdict', '?')}",
        f"final database  sha256 {database[:16]}",
        f"power window    {start:.0f} to {end:.0f} ns of the bench, {end - start:.0f} ns",
        "",
        f"power           {figures['power_mw']:.3f} mW",
        "  by kind       " + ", ".join(f"{part} {figures[f'{part}_power_mw']:.3f}" for part in POWER_PARTS),
        "  by group      " + ", ".join(f"{group} {figures[f'{group}_power_mw']:.3f}" for group in POWER_GROUPS),
    ]
    lines += [
        "",
        f"static IR drop  {figures['ir_drop_mv']:.3f} mV, {figures['ir_drop_pct']:.3f}% of the supply on {worst_rail}, "
        f"limit {LIMIT_PCT}% at this power",
        "",
        f"{'rail':<5} {'corner':<8} {'supply V':>8} {'power mW':>9} {'worst mV':>9} {'worst %':>8} "
        f"{'average mV':>10}  worst pin",
    ]
    for rail in RAILS:
        log, pin, ties = rails[rail]
        drop, instance, terminal, layer, x, y = pin
        more = f", and {ties} more pins at the same voltage" if ties else ""
        lines.append(
            f"{rail:<5} {log['corner']:<8} {log['supply_v']:8.2f} {log['power_w'] * 1e3:9.1f} "
            f"{drop * 1e3:9.3f} {100 * drop / nominal:8.3f} "
            f"{log['average_drop_v'] * 1e3:10.2f}  {instance}/{terminal} {layer} ({x:.2f}, {y:.2f}){more}")

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(output + ".new", output)
    print(f"ir report: {figures['ir_drop_mv']:.3f} mV ({figures['ir_drop_pct']:.3f}%) on {worst_rail} "
          f"at {figures['power_mw']:.1f} mW, written to {output}")
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except ReportError as error:
        print(f"ir report: FAIL, {error}")
        status = 1
    sys.exit(status)
