#!/usr/bin/env python3
"""Join the measured bus stages with the flat timing slack, write the table and give the verdict."""

import argparse
import csv
import datetime
import re
import sys
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MEASURED = ["stage", "bus", "from", "to", "bits", "repeaters_min", "repeaters_max", "repeaters_total",
            "depth_max", "nets", *LAYERS, "m7_over_tiles_um", "m7_over_tiles_nets", "low_over_tiles_nets",
            "low_over_tiles_um", "unwired_nets", "feedthroughs"]
WIRE_FIELDS = [*LAYERS, "m7_over_tiles_um", "m7_over_tiles_nets", "low_over_tiles_nets", "low_over_tiles_um",
               "unwired_nets"]
COUNT_FIELDS = ["bits", "repeaters_min", "repeaters_max", "repeaters_total", "depth_max", "nets", "feedthroughs"]
FLAT_FIXED = ["mode", "corner", "check", "parasitics", "clocks", "worst_slack_ps", "tns_ps",
              "failing_endpoints", "unannotated_drivers", "unannotated_loaded"]
SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
BUSES = ["link", "activation", "weight", "control", "status", "result"]
KINDS = ["link_to_west_bay", "bus_to_mouthN", "mouthN_to_tileN", "tileN_to_mouthN", "mouthN_to_strip",
         "egress_to_port"]
MESSAGE = re.compile(r"^\[(ERROR|CRITICAL)|^Error")


def read_measured(out_dir, odb, status, wires, problems):
    log = out_dir / "measure.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    errors = [line for line in lines if MESSAGE.match(line)]
    if errors:
        problems.append(f"OpenROAD: {errors[0]}")
    problems.extend(line[len("PROBLEM: "):] for line in lines if line.startswith("PROBLEM: "))
    if status != 0 or not any(line.startswith("MEASURE DONE") for line in lines):
        last = lines[-1] if lines else "no log"
        problems.append(f"measurement of {odb} ended with status {status} ({last})")

    table = out_dir / "measured.csv"
    if not table.exists():
        problems.append("no measured.csv")
        return []
    with table.open(newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or list(rows[0].keys()) != MEASURED:
        problems.append("measured.csv has unexpected columns")
        return []
    for row in rows:
        where = f"{row['stage']} {row['bus']}"
        for field in COUNT_FIELDS + (WIRE_FIELDS if wires else []):
            try:
                float(row[field])
            except ValueError:
                problems.append(f"{where}: {field} '{row[field]}' is not a number")
        if not wires and any(row[field] != "not_measured" for field in WIRE_FIELDS):
            problems.append(f"{where}: wire fields measured in a run without wires")
    return rows


def read_flat(flat_dir, problems):
    """Worst setup and hold slack of each stage over the sessions, and how the run was made."""
    summary = flat_dir / "summary.csv"
    files = [summary] if summary.exists() else [flat_dir / f"{name}.csv" for name in SESSIONS
                                                 if (flat_dir / f"{name}.csv").exists()]
    if not files:
        return None
    worst = {}
    basis = {"parasitics": set(), "clocks": set()}
    for path in files:
        with path.open(newline="") as stream:
            rows = list(csv.reader(stream))
        if not rows or rows[0][:len(FLAT_FIXED)] != FLAT_FIXED or len(rows[0]) == len(FLAT_FIXED):
            problems.append(f"{path}: unexpected columns")
            continue
        header = rows[0]
        if len(rows) == 1:
            problems.append(f"{path}: no session rows")
        for row in rows[1:]:
            if len(row) != len(header) or row[2] not in ("setup", "hold"):
                problems.append(f"{path}: unparsed line {','.join(row)}")
                continue
            session = f"{row[0]}_{row[1]}"
            basis["parasitics"].add(row[3])
            basis["clocks"].add(row[4])
            for stage, value in zip(header[len(FLAT_FIXED):], row[len(FLAT_FIXED):]):
                try:
                    slack = float(value)
                except ValueError:
                    problems.append(f"{path}: {session} {row[2]} of {stage} is '{value}'")
                    continue
                key = (stage, row[2])
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, session)
    return {"worst": worst, "basis": basis, "files": files}


def number(value):
    return f"{float(value):,.0f}"


def layer_text(row):
    if row["M1"] == "not_measured":
        return "not measured"
    parts = [f"{layer} {number(row[layer])}" for layer in LAYERS if float(row[layer]) > 0]
    return ", ".join(parts) if parts else "none"


def sort_key(row):
    kind = re.sub(r"\d", "N", row["stage"])
    index = re.search(r"\d", row["stage"])
    return (BUSES.index(row["bus"]) if row["bus"] in BUSES else len(BUSES),
            KINDS.index(kind) if kind in KINDS else len(KINDS),
            int(index.group()) if index else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("odb", type=Path)
    parser.add_argument("status", type=int)
    parser.add_argument("--flat", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--no-wires", action="store_true")
    parser.add_argument("--no-slack", action="store_true")
    args = parser.parse_args()
    wires = not args.no_wires
    problems = []
    findings = []

    rows = read_measured(args.out_dir, args.odb, args.status, wires, problems)
    flat = read_flat(args.flat, problems)
    if flat is None:
        print(f"SLACK MISSING: no flat timing results in {args.flat}")
        if not args.no_slack:
            problems.append(f"flat timing results missing in {args.flat}")
    else:
        newest = max(path.stat().st_mtime for path in flat["files"])
        if args.odb.exists() and newest < args.odb.stat().st_mtime:
            print(f"NOTE: the flat timing in {args.flat} is older than {args.odb}")

    records = []
    for row in sorted(rows, key=sort_key):
        record = {"bus": row["bus"], "stage": row["stage"], "from": row["from"], "to": row["to"]}
        for field in ["bits", "repeaters_min", "repeaters_max", "repeaters_total", "depth_max", "nets",
                      *LAYERS, "m7_over_tiles_um", "m7_over_tiles_nets"]:
            record[field] = row[field]
        if wires:
            total = sum(float(row[layer]) for layer in LAYERS)
            share = 100 * float(row["m7_over_tiles_um"]) / total if total > 0 else 0
            record["m7_over_tiles_share_pct"] = f"{share:.1f}"
        else:
            record["m7_over_tiles_share_pct"] = "not_measured"
        record["low_over_tiles_nets"] = row["low_over_tiles_nets"]
        record["feedthroughs"] = row["feedthroughs"]
        for check in ("setup", "hold"):
            if flat is None:
                record[f"{check}_slack_ps"] = "missing"
                record[f"{check}_session"] = ""
            elif (row["stage"], check) in flat["worst"]:
                slack, session = flat["worst"][(row["stage"], check)]
                record[f"{check}_slack_ps"] = f"{slack:.1f}"
                record[f"{check}_session"] = session
            else:
                problems.append(f"flat timing has no {check} slack for {row['stage']}")
                record[f"{check}_slack_ps"] = "missing"
                record[f"{check}_session"] = ""
        if int(row["feedthroughs"]) > 0:
            findings.append(f"{row['stage']} {row['bus']}: nets reaching a tile pin outside the stage "
                            f"({row['feedthroughs']})")
        if wires and int(row["low_over_tiles_nets"]) > 0:
            findings.append(f"{row['stage']} {row['bus']}: wires below M7 over a tile on "
                            f"{row['low_over_tiles_nets']} of {row['nets']} nets ({row['low_over_tiles_um']} um)")
        records.append(record)

    if records:
        with (args.out_dir / "bus_plan.csv").open("w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(records[0].keys()))
            writer.writeheader()
            writer.writerows(records)

        when = datetime.datetime.fromtimestamp(args.odb.stat().st_mtime, datetime.timezone.utc)
        source = f"{args.odb.name} of {when:%Y-%m-%d %H:%M} UTC"
        if not wires:
            source += ", no wires"
        if flat is None:
            timing = "no flat timing"
        else:
            parasitics = "/".join(sorted(flat["basis"]["parasitics"]))
            clocks = "/".join(sorted(flat["basis"]["clocks"]))
            timing = f"flat timing with parasitics {parasitics}, {clocks} clocks"
        header = ["Bus", "Stage", "From", "To", "Bits", "Repeaters per bit", "Repeaters", "Wire by layer (um)",
                  "M7 over tiles (um, nets, share)", "Feedthroughs", "Setup (ps)", "Hold (ps)"]
        lines = [f".. list-table:: Long-bus stages of npu_cluster ({source}, {timing})", "   :header-rows: 1", ""]
        table = [header]
        for record in records:
            if wires:
                over = (f"{number(record['m7_over_tiles_um'])} ({record['m7_over_tiles_nets']}, "
                        f"{record['m7_over_tiles_share_pct']}%)")
            else:
                over = "not measured"
            table.append([record["bus"], f"``{record['stage']}``", record["from"], record["to"], record["bits"],
                          f"{record['repeaters_min']}-{record['repeaters_max']}", record["repeaters_total"],
                          layer_text(record), over, record["feedthroughs"],
                          record["setup_slack_ps"], record["hold_slack_ps"]])
        for cells in table:
            lines.append(f"   * - {cells[0]}")
            lines.extend(f"     - {cell}" for cell in cells[1:])
        (args.out_dir / "bus_plan.rst").write_text("\n".join(lines) + "\n")

        print()
        print(f"{'bus':<10} {'stage':<17} {'bits':>4} {'rep/bit':>7} {'reps':>5} {'M2-M7 um':>42} {'M7/tile':>9} "
              f"{'ft':>2} {'setup':>7} {'hold':>7}")
        for record in records:
            if wires:
                layers = " ".join(f"{float(record[layer]):6.0f}" for layer in LAYERS[1:])
                over = f"{float(record['m7_over_tiles_um']):.0f}/{record['m7_over_tiles_nets']}"
            else:
                layers = "not measured"
                over = "-"
            print(f"{record['bus']:<10} {record['stage']:<17} {record['bits']:>4} "
                  f"{record['repeaters_min'] + '-' + record['repeaters_max']:>7} {record['repeaters_total']:>5} "
                  f"{layers:>42} {over:>9} {record['feedthroughs']:>2} {record['setup_slack_ps']:>7} "
                  f"{record['hold_slack_ps']:>7}")
        print()
        if flat is not None:
            print(f"slack: worst of the sessions in {', '.join(str(path) for path in flat['files'])} ({timing})")
        print(f"wrote {args.out_dir / 'bus_plan.csv'} and {args.out_dir / 'bus_plan.rst'}")

    if not rows and not problems:
        problems.append("no stages measured")
    banners = []
    if not wires:
        banners.append("NO WIRES: layers not measured")
    if flat is None:
        banners.append("SLACK MISSING")
    note = f" ({', '.join(banners)})" if banners else ""
    reasons = problems + findings
    if reasons:
        more = f" and {len(reasons) - 3} more" if len(reasons) > 3 else ""
        print(f"BUS PLAN FAIL{note}: " + "; ".join(reasons[:3]) + more)
        return 1
    print(f"BUS PLAN PASS{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
