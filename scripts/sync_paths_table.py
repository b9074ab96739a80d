#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sync_paths_table.py   Synchronizer paths of six sessions in one table
# ----------------------------------------------------------------------
import argparse
import csv
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
COLUMNS = [(corner, mode) for mode in MODES for corner in CORNERS]
HEADER = ["corner", "mode", "synchronizer", "quantity", "value", "detail"]

GLOBAL_QUANTITIES = {mode: ["clk_period_ps", "reg_clk_period_ps"] for mode in MODES}

FLOP_PATH = [
    "meta_cell",
    "sync_cell",
    "meta_sync_setup_ps",
    "meta_sync_setup_arrival_ps",
    "meta_sync_setup_delay_ps",
    "meta_sync_hold_ps",
    "meta_sync_hold_arrival_ps",
    "meta_sync_hold_delay_ps",
]
SCAN_HOPS = ["meta_scan_setup_ps", "meta_scan_hold_ps", "sync_scan_setup_ps", "sync_scan_hold_ps"]
SYNC_QUANTITIES = {
    "func": FLOP_PATH + ["sync_fanout_setup_ps"],
    "shift": FLOP_PATH + SCAN_HOPS,
}

TIME = re.compile(r"^-?[0-9]+\.[0-9]$")
CELL = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")


def read_session(path, failures):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != HEADER:
            failures.append("%s: header %s" % (path, header))
            return None, {}
        rows = {}
        session = None
        for line, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                failures.append("%s:%d: %d fields" % (path, line, len(row)))
                continue
            corner, mode, synchronizer, quantity, value, _detail = row
            if session is None:
                session = (corner, mode)
            elif session != (corner, mode):
                failures.append("%s:%d: %s %s among %s %s rows" % (path, line, corner, mode, *session))
            key = (synchronizer, quantity)
            if key in rows:
                failures.append("%s:%d: %s %s given twice" % (path, line, synchronizer, quantity))
            rows[key] = value
        if session is None:
            failures.append("%s: no rows" % path)
        return session, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", required=True, help="functional clk period in ps")
    parser.add_argument("--synchronizers", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    failures = []
    sessions = {}
    for path in args.sessions:
        session, rows = read_session(path, failures)
        if session is None:
            continue
        if session not in COLUMNS:
            failures.append("%s: unknown session %s %s" % (path, *session))
        elif session in sessions:
            failures.append("%s: session %s %s given twice" % (path, *session))
        else:
            sessions[session] = rows

    # Every expected row of every session, and nothing else
    expected = {}
    for corner, mode in COLUMNS:
        keys = [("-", quantity) for quantity in GLOBAL_QUANTITIES[mode]]
        keys += [(name, quantity) for name in args.synchronizers for quantity in SYNC_QUANTITIES[mode]]
        expected[(corner, mode)] = keys
        if (corner, mode) not in sessions:
            failures.append("session %s %s missing" % (corner, mode))
            continue
        rows = sessions[(corner, mode)]
        for synchronizer, quantity in keys:
            value = rows.get((synchronizer, quantity))
            pattern = CELL if quantity.endswith("_cell") else TIME
            if value is None:
                failures.append("%s %s: no row %s %s" % (corner, mode, synchronizer, quantity))
            elif not pattern.match(value):
                failures.append("%s %s: %s %s is '%s'" % (corner, mode, synchronizer, quantity, value))
        for synchronizer, quantity in sorted(set(rows) - set(keys)):
            failures.append("%s %s: unexpected row %s %s" % (corner, mode, synchronizer, quantity))

    # The period that the functional SDC set, and one database behind all
    for corner in CORNERS:
        rows = sessions.get((corner, "func"), {})
        period = rows.get(("-", "clk_period_ps"))
        if period is not None and TIME.match(period) and float(period) != float(args.period):
            failures.append("%s func: clk period %s ps, not %s" % (corner, period, args.period))
    for name in args.synchronizers:
        for quantity in ("meta_cell", "sync_cell"):
            cells = {rows.get((name, quantity)) for rows in sessions.values()} - {None}
            if len(cells) > 1:
                failures.append("%s %s differs between sessions: %s" % (name, quantity, " ".join(sorted(cells))))

    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        return 1

    # One row a quantity and one column a session, with '-' where a mode has no such path
    order = [("-", quantity) for quantity in GLOBAL_QUANTITIES["func"]]
    for name in args.synchronizers:
        for quantity in FLOP_PATH + ["sync_fanout_setup_ps"] + SCAN_HOPS:
            order.append((name, quantity))
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["synchronizer", "quantity"] + ["%s_%s" % column for column in COLUMNS])
        for key in order:
            values = [sessions[column].get(key, "-") if key in expected[column] else "-" for column in COLUMNS]
            writer.writerow(list(key) + values)
    print("sync paths: %d rows from %d sessions in %s" % (len(order), len(COLUMNS), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
