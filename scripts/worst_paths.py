#!/usr/bin/env python3
"""The worst paths of sign-off's setup and hold reports, with their main stages, for the run records."""

import argparse
import re
import sys
from pathlib import Path


def paths(report):
    """Each path of an OpenSTA full report: start, end, slack and the data path's cell stages."""
    text = Path(report).read_text()
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        if not (start and end and slack):
            continue
        # The data path runs from the startpoint's clock pin, or a port's
        # external delay, to 'data arrival time'
        arrival = block.split("data arrival time")[0].splitlines()
        first = next((index for index, line in enumerate(arrival)
                      if f" {start.group(1)}/" in line or "input external delay" in line), 0)
        stages = []
        for line in arrival[first + 1:]:
            cell = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)", line)
            if cell:
                stages.append((float(cell.group(1)), cell.group(2), cell.group(3)))
        yield {"start": start.group(1), "end": end.group(1), "slack": float(slack.group(1)),
               "group": group.group(1) if group else "", "stages": stages}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="setup.rpt or hold.rpt files of sign-off's timing folder")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--functional", action="store_true",
                        help="leave out paths from the scan inputs, which only reach scan data pins in function")
    args = parser.parse_args()

    found = []
    for report in args.reports:
        if not Path(report).is_file():
            sys.exit(f"no report {report}")
        found += [dict(item, report=report) for item in paths(report)]
    if args.functional:
        found = [item for item in found if not item["start"].startswith("scan_in")]
    if not found:
        sys.exit("no path in the reports")
    for item in sorted(found, key=lambda item: item["slack"])[:args.count]:
        stages = item["stages"]
        largest = sorted(stages, reverse=True)[:3]
        print(f"{item['slack']:+.3f} ns  {item['start']} -> {item['end']}  ({item['group']}, {item['report']})")
        print(f"    {len(stages)} cell stages; largest: " +
              ", ".join(f"{cell} {delay:.3f}" for delay, _, cell in largest))


if __name__ == "__main__":
    main()
