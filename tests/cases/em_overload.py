#!/usr/bin/env python3
import csv
import os
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)

# a short extract of each rail, with the VDD Metal1 to Metal2 via of the most current raised a hundredfold
for net in ("VDD", "VSS"):
    with open(os.path.join(source, f"{net}.current.csv")) as file:
        rows = list(csv.reader(file))
    header, body = rows[0], rows[1:]
    vias = [index for index, row in enumerate(body) if row[0] == "Metal1" and row[3] == "Metal2"]
    via = max(vias, key=lambda index: float(body[index][6]))
    extract = body[max(0, via - 2):via + 2]
    if net == "VDD":
        row = body[via]
        extract[extract.index(row)] = row[:6] + [f"{float(row[6]) * 100:.3e}"]
    with open(os.path.join(target, f"{net}.current.csv"), "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(extract)
