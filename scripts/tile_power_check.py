#!/usr/bin/env python3
import argparse
import json
import math
import sys

DEFAULT_REPORT = "build/signoff/acq_tile/report.json"


def fail(message):
    print(f"FAIL tile_power: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Tile power figure that the top's IR analysis takes")
    parser.add_argument("report", nargs="?", default=DEFAULT_REPORT)
    parser.add_argument("--name", default="acq_tile")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")

    if not isinstance(report, dict) or report.get("name") != args.name:
        fail(f"{args.report} is not a report of {args.name}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{args.report} has no figures")
    if "power_mw" not in figures:
        fail(f"{args.report} has no power_mw (power check {report.get('checks', {}).get('power', {}).get('status', 'not run')})")

    power = figures["power_mw"]
    if isinstance(power, bool) or not isinstance(power, (int, float)) or not math.isfinite(power):
        fail(f"power_mw is {power!r}, not a number")
    if power <= 0:
        fail(f"power_mw is {power:g}")
    print(f"PASS tile_power: {args.name} draws {power:.3f} mW (verdict of its run: {report.get('verdict', 'none')})")


if __name__ == "__main__":
    main()
