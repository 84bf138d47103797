#!/usr/bin/env python3
import argparse
import json
import statistics
import sys
from pathlib import Path

NS = 1e9


def load_paths(path):
    paths = {}
    for line in path.read_text().splitlines():
        entry = json.loads(line)
        checks = entry["report"]["checks"]
        if not checks:
            raise SystemExit(f"no path to {entry['pin']} in {path}")
        paths[(entry["corner"], entry["pin"])] = checks[0]
    return paths


def load_instances(path):
    return dict(line.replace("\\", "").split() for line in path.read_text().splitlines())


def figures(check, earlier_masters):
    launch = check["source_clock_path"][-1]["arrival"] if check["source_clock_path"] else 0.0
    capture = check["target_clock_path"][-1]["arrival"]
    points = check["source_path"]
    wire = cell = delay_cells = 0.0
    new_cells = resized = 0
    seen = set()
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if previous["instance"] == point["instance"]:
            cell += step
            if point["cell"].startswith("sg13g2_dlygate"):
                delay_cells += step
        else:
            wire += step
        name = point["instance"]
        if name and name not in seen and not point["cell"].startswith("sg13g2_dlygate"):
            seen.add(name)
            if name not in earlier_masters:
                new_cells += 1
            elif earlier_masters[name] != point["cell"]:
                resized += 1
    return {
        "slack": check["slack"] * NS,
        "launch": launch * NS,
        "capture": capture * NS,
        "data": (check["data_arrival_time"] - launch) * NS,
        "margin": check["margin"] * NS,
        "crpr": check["crpr"] * NS,
        "wire": wire * NS,
        "cell": cell * NS,
        "delay_cells": delay_cells * NS,
        "count_delay": sum(1 for p in points if p["cell"].startswith("sg13g2_dlygate") and p["pin"].endswith("/X")),
        "new_cells": new_cells,
        "resized": resized,
        "endpoint_kind": check["endpoint"].split("/")[-1].split("[")[0],
        "start": check["startpoint"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--count", type=int, default=50)
    parser.add_argument("--before", default="cts")
    parser.add_argument("--after", default="route")
    parser.add_argument("--endpoints", default="route", help="session whose worst endpoints are compared")
    args = parser.parse_args()

    route = load_paths(args.folder / f"paths_{args.after}.jsonl")
    cts = load_paths(args.folder / f"paths_{args.before}.jsonl")
    ranking = load_paths(args.folder / f"paths_{args.endpoints}.jsonl")
    cts_masters = load_instances(args.folder / "insts_cts.txt")
    keys = ["slack", "launch", "capture", "data", "margin", "crpr", "wire", "cell", "delay_cells", "count_delay"]

    for corner in ("slow", "fast"):
        worst = sorted((k for k in ranking if k[0] == corner), key=lambda k: ranking[k]["slack"])[: args.count]
        missing = [k for k in worst if k not in cts]
        if missing:
            raise SystemExit(f"{len(missing)} endpoints without a placement-parasitics path: {missing[:3]}")
        rows = [(k, figures(cts[k], cts_masters), figures(route[k], cts_masters)) for k in worst]
        print(f"\n{corner} corner, worst {len(rows)} hold endpoints at route (means, ns)")
        print(f"{'figure':<14}{args.before:>18}{args.after:>18}{'change':>9}")
        for key in keys:
            before = statistics.mean(r[1][key] for r in rows)
            after = statistics.mean(r[2][key] for r in rows)
            print(f"{key:<14}{before:18.3f}{after:18.3f}{after - before:9.3f}")
        skew_before = statistics.mean(r[1]["capture"] - r[1]["launch"] for r in rows)
        skew_after = statistics.mean(r[2]["capture"] - r[2]["launch"] for r in rows)
        print(f"{'skew':<14}{skew_before:18.3f}{skew_after:18.3f}{skew_after - skew_before:9.3f}")
        print(f"paths with setup or design cells new since cts: {sum(1 for r in rows if r[2]['new_cells'])}, "
              f"with cells resized since cts: {sum(1 for r in rows if r[2]['resized'])}")
        kinds = {}
        for r in rows:
            kinds.setdefault(r[2]["endpoint_kind"], []).append(r)
        for kind, group in sorted(kinds.items(), key=lambda item: -len(item[1])):
            changes = {key: statistics.mean(r[2][key] - r[1][key] for r in group)
                       for key in ("slack", "launch", "capture", "data", "margin", "wire")}
            print(f"  {kind:<12}{len(group):4d} endpoints, change: " +
                  ", ".join(f"{key} {value:+.3f}" for key, value in changes.items()))
        print("worst ten:")
        for k, before, after in rows[:10]:
            print(f"  {k[1]:<58} slack {before['slack']:+.3f} -> {after['slack']:+.3f}, launch {before['launch']:.3f} -> "
                  f"{after['launch']:.3f}, capture {before['capture']:.3f} -> {after['capture']:.3f}, data "
                  f"{before['data']:.3f} -> {after['data']:.3f}, margin {before['margin']:.3f} -> {after['margin']:.3f}")

    # clock pins: sram clock pins against the registers
    for stage in (args.before, args.after):
        srams = []
        registers = []
        for line in (args.folder / f"clock_pins_{stage}.txt").read_text().splitlines():
            name, master, latest, earliest = line.rsplit(" ", 3)
            if latest in ("", "{}") or float(latest) <= 0:
                continue
            (srams if master.startswith("RM_IHPSG13") else registers).append((float(latest), float(earliest)))
        if not srams or not registers:
            raise SystemExit(f"no clock pin arrivals for {stage}")
        for label, index in (("latest, slow", 0), ("earliest, fast", 1)):
            sram = statistics.mean(s[index] for s in srams)
            register = statistics.mean(r[index] for r in registers)
            print(f"{stage} clock arrival {label}: sram clock pins {sram:.3f} ns ({len(srams)}), registers {register:.3f} ns "
                  f"({len(registers)}), lead {register - sram:.3f} ns, registers {min(r[index] for r in registers):.3f} "
                  f"to {max(r[index] for r in registers):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
