#!/usr/bin/env python3
"""Collect the flat timing sessions into summary.csv and give the verdict."""

import csv
import re
import sys
from pathlib import Path

FIXED = ["mode", "corner", "check", "parasitics", "clocks", "worst_slack_ps", "tns_ps",
         "failing_endpoints", "unannotated_drivers", "unannotated_loaded"]

# The kit's SIMPLE libraries carry timing groups on output pins, which OpenSTA skips.
KIT_WARNING = re.compile(r"^Warning 1212: \S+/asap7sc7p5t_SIMPLE_S?LVT_(SS|FF)_nldm_\d+\.lib\.gz line \d+, "
                         r"timing group from output port\.$")
# Taps, fillers and decaps have no Liberty view and no signal pins, so they link as empty black boxes.
PHYSICAL_ONLY = re.compile(r"^Warning 198: \S+ line \d+, module (TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_S?L "
                           r"not found\. Creating black box for \S+\.$")
MESSAGE = re.compile(r"^(Warning|Error)\b")


def number(text, kind, where, problems):
    try:
        return kind(text)
    except ValueError:
        problems.append(f"{where}: '{text}' is not a number")
        return None


def read_session(out_dir, session, problems):
    status = out_dir / f"{session}.rc"
    log = out_dir / f"{session}.log"
    if not status.exists() or not log.exists():
        problems.append(f"{session}: the session left no status or log")
        return None, [], 0
    code, seconds = (int(field) for field in status.read_text().split())

    lines = log.read_text(errors="replace").splitlines()
    unexpected = [line for line in lines if MESSAGE.match(line)
                  and not KIT_WARNING.match(line) and not PHYSICAL_ONLY.match(line)]
    if unexpected:
        more = f" and {len(unexpected) - 1} more" if len(unexpected) > 1 else ""
        problems.append(f"{session}: {unexpected[0]}{more}")
    problems.extend(f"{session}: {line[len('PROBLEM: '):]}" for line in lines if line.startswith("PROBLEM: "))
    mode, corner = session.split("_")
    if code != 0 or f"SESSION DONE {mode} {corner}" not in lines:
        last = lines[-1] if lines else "empty log"
        problems.append(f"{session}: sta ended with status {code} ({last})")

    table = out_dir / f"{session}.csv"
    if not table.exists():
        problems.append(f"{session}: no {table.name}")
        return None, [], seconds
    with table.open(newline="") as stream:
        rows = list(csv.reader(stream))
    return rows[0] if rows else None, rows[1:], seconds


def main():
    out_dir = Path(sys.argv[1])
    sessions = sys.argv[2:]
    problems = []
    header = None
    records = []
    failures = []
    banners = set()

    for session in sessions:
        session_header, rows, seconds = read_session(out_dir, session, problems)
        print(f"session {session}: {seconds} s")
        log = out_dir / f"{session}.log"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        if any(line.startswith("SETUP UNCERTAINTY set") for line in lines):
            banners.add("SETUP UNCERTAINTY REPLACED")
        if any(line.startswith("MIN LAUNCH set") for line in lines):
            banners.add("MIN LAUNCH REPLACED")
        if session_header is None:
            continue
        if session_header[:len(FIXED)] != FIXED or len(session_header) == len(FIXED):
            problems.append(f"{session}: unexpected columns {','.join(session_header)}")
            continue
        if header is None:
            header = session_header
        elif session_header != header:
            problems.append(f"{session}: stage columns differ from the first session")
            continue
        mode, corner = session.split("_")
        if [row[:3] for row in rows] != [[mode, corner, "setup"], [mode, corner, "hold"]]:
            problems.append(f"{session}: expected one setup and one hold row")
            continue

        for row in rows:
            where = f"{session} {row[2]}"
            if len(row) != len(header):
                problems.append(f"{where}: {len(row)} fields, {len(header)} expected")
                continue
            if row[3] == "none":
                banners.add("NO PARASITICS")
            if row[4] == "ideal":
                banners.add("IDEAL CLOCKS")
            worst = number(row[5], float, where, problems)
            number(row[6], float, where, problems)
            count = number(row[7], int, where, problems)
            number(row[8], int, where, problems)
            if row[9] != "unchecked" or row[3] != "none":
                number(row[9], int, where, problems)
            for name, value in zip(header[len(FIXED):], row[len(FIXED):]):
                if value == "none":
                    problems.append(f"{where}: stage {name} has no path")
                else:
                    number(value, float, f"{where} {name}", problems)
            if worst is not None and worst < 0:
                failures.append(f"{mode} {corner} {row[2]} {worst:.1f} ps at {count} endpoints")
            records.append(row)

    if header is not None:
        with (out_dir / "summary.csv").open("w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(header)
            writer.writerows(records)
        width = max(len(name) for name in header)
        print()
        print(f"{'':{width}}  " + "  ".join(f"{'_'.join(row[:3]):>16}" for row in records))
        for index, name in enumerate(header[3:], start=3):
            print(f"{name:{width}}  " + "  ".join(f"{row[index]:>16}" for row in records))
        print()

    if header is None and not problems:
        problems.append("no session results")
    note = f" ({', '.join(sorted(banners))})" if banners else ""
    reasons = failures + problems
    if reasons:
        print(f"FLAT TIMING FAIL{note}: " + "; ".join(reasons))
        return 1
    print(f"FLAT TIMING PASS{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
