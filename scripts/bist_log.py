#!/usr/bin/env python3
import glob
import os
import re
import shutil
import sys

PERIOD_NS = 8.333


class LogError(Exception):
    pass


def main(arguments):
    if len(arguments) != 3:
        print("usage: bist_log.py GATESIM_DIR LOG SUMMARY", file=sys.stderr)
        return 2
    gatesim_dir, output, summary = arguments

    # the run's name grows with its plusargs, so any bist run with seed 1 is taken
    found = sorted(glob.glob(os.path.join(gatesim_dir, "run.test=bist*.seed1.log")))
    if len(found) != 1:
        raise LogError(f"{len(found)} logs match run.test=bist*.seed1.log in {gatesim_dir}, expected one")
    source = found[0]
    text = open(source).read()
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        raise LogError(f"{source} lacks BENCH PASS")

    period = PERIOD_NS
    match = re.search(r"core_clk period ([\d.]+) ns", text)
    if match:
        period = float(match.group(1))

    results = re.findall(r"^BIST (fault )?result (0x[0-9a-fA-F]+) after (\d+) core_clk cycles\s*$", text, re.M)
    done = re.findall(r"^BIST done at ([\d.]+) ns\s*$", text, re.M)
    # the bist run prints one clean result and at most one with planted faults
    clean = [result for result in results if not result[0]]
    faulted = [result for result in results if result[0]]
    if len(clean) > 1 or len(faulted) > 1 or (faulted and not clean) or (not results and len(done) > 1):
        raise LogError(f"{source} holds more than one BIST result of a kind")
    if results:
        lines = []
        for fault, register, cycles in clean + faulted:
            kind = "with the planted faults" if fault else "of the fault-free march"
            lines.append(f"BIST register {register.lower()} {kind}, as read back by the bench, "
                         f"after {int(cycles)} core_clk cycles")
    elif done:
        end = float(done[0])
        # the older bench prints neither the register nor the reset release
        release = re.search(r"^rst_n released at ([\d.]+) ns\s*$", text, re.M)
        start, origin = (float(release.group(1)), "the rst_n release") if release else (0.0, "time zero")
        lines = ["BIST register not printed in this log, and the bist test passes only when it reads 0x80000000",
                 f"BIST length {round((end - start) / period)} core_clk cycles from {origin} "
                 f"to done at {end:.0f} ns, {period} ns a cycle"]
    else:
        raise LogError(f"{source} has neither a BIST result line nor a BIST done line")

    for path in (output, summary):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    shutil.copyfile(source, output + ".new")
    os.replace(output + ".new", output)
    with open(summary + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(summary + ".new", summary)
    print(f"bist log: {source} copied to {output}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except (LogError, OSError) as error:
        print(f"bist log: FAIL, {error}")
        status = 1
    sys.exit(status)
