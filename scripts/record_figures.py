# Sign-off figures on record
import csv
import json
import sys

RECORD = "runs/signoff.csv"
FIGURES = ["bench_frame_cycles", "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions",
           "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw", "setup_slack_ns", "synth_cells",
           "timed_endpoints", "wire_length_um"]

# Keep the rows of designs whose report is not given
with open(RECORD) as source:
    rows = [row for row in csv.DictReader(source)]
reports = {}
for path in sys.argv[1:]:
    with open(path) as source:
        report = json.load(source)
    # Only the record itself may have failed, since its figures are what changed
    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a") and name != "record"]
    if failed:
        raise SystemExit(f"record: {path} failed {', '.join(failed)}, so its figures are not recorded")
    reports[report["name"]] = report
if not reports:
    raise SystemExit("record: give the report.json of at least one passing run")
rows = [row for row in rows if row["name"] not in reports]

# Write each figure as the run printed it
for name, report in sorted(reports.items()):
    for figure in FIGURES:
        if figure not in report["figures"]:
            raise SystemExit(f"record: {name} has no figure {figure}")
        rows.append({"name": name, "figure": figure, "value": f"{report['figures'][figure]:.6g}"})
        print(f"record: {name} {figure} {report['figures'][figure]:.6g}")
rows.sort(key=lambda row: (row["name"], row["figure"]))
with open(RECORD, "w", newline="") as output:
    writer = csv.DictWriter(output, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
