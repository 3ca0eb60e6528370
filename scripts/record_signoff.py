"""Write one level's sign-off figures into runs/signoff.csv, replacing that level's rows."""
import csv
import json
import sys
from pathlib import Path

FIGURES = [
    "verdict", "synth_cells", "placed_cells", "die_area_um2", "core_area_um2", "cell_area_um2",
    "utilisation_pct", "period_ns", "setup_slack_ns", "hold_slack_ns", "setup_slack_shift_SS_ns",
    "hold_slack_shift_FF_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "power_mw",
    "leakage_power_mw", "ir_drop_pct", "wire_length_um", "router_violations", "drc_violations",
    "timed_endpoints", "exceptions", "excepted_endpoints",
]


def main():
    level, report_path, table_path = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    report = json.loads(report_path.read_text())
    values = dict(report["figures"])
    values["verdict"] = report["verdict"]

    rows = []
    if table_path.exists():
        with table_path.open() as table:
            rows = [row for row in csv.DictReader(table) if row["name"] != level]
    for figure in FIGURES:
        if figure in values:
            rows.append({"name": level, "figure": figure, "value": values[figure]})

    with table_path.open("w", newline="") as table:
        writer = csv.DictWriter(table, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"{level}: {report['verdict']}, {sum(1 for row in rows if row['name'] == level)} figures recorded")


if __name__ == "__main__":
    main()
