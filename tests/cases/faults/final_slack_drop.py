# Deliberate test bug: the worst endpoint of the final table loses 250 ps, more than any stage's
# margin, as a route detour found only after global routing would.
import csv
import pathlib

path = pathlib.Path("build/flow/reports/15_final_endpoints.tsv")
with open(path, newline="") as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
worst = min(rows, key=lambda row: float(row["slack_ps"]))
worst["slack_ps"] = f"{float(worst['slack_ps']) - 250.0:.2f}"
with open(path, "w", newline="") as table:
    writer = csv.DictWriter(table, fieldnames=["endpoint", "slack_ps"], delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
