#!/usr/bin/env python3
"""Static IR drop of the tile and the top, added per rail against the 3% budget."""
import json
import sys

BUDGET_PCT = {"npu_tile": 0.6, "npu_cluster": 2.4}
TOTAL_PCT = 3.0


def ir_figure(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("ir_drop_pct")
    # The report gives a figure as a number, or as an object with a value.
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        raise ValueError(f"{report_path}: no ir_drop_pct figure")
    return float(figure), report.get("verdict", "")


def main(tile_report, cluster_report):
    drops = {}
    failures = []
    for level, path in (("npu_tile", tile_report), ("npu_cluster", cluster_report)):
        try:
            drops[level], verdict = ir_figure(path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"IR SPLIT FAIL: {error}")
            return 1
        share = BUDGET_PCT[level]
        state = "within" if drops[level] <= share else "over"
        print(f"{level:12s} {drops[level]:6.3f}% of supply, share {share}%: {state} (run {verdict})")
        if drops[level] > share:
            failures.append(f"{level} over its share")

    total = sum(drops.values())
    print(f"{'sum':12s} {total:6.3f}% of supply, limit {TOTAL_PCT}%")
    if total > TOTAL_PCT:
        failures.append("sum over 3%")
    if failures:
        print("IR SPLIT FAIL: " + ", ".join(failures))
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: ir_split.py TILE_REPORT_JSON CLUSTER_REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
