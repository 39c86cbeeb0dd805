"""Writes the figures of whole sign-off runs as CSV: one row for each figure
of each level, with the run's verdict, whether it ran with --release, and
its folder.

    python3 flow/scripts/signoff_csv.py build/signoff/boiro_tile_full ... > runs/signoff.csv
"""
import json
import sys
from pathlib import Path


def main():
    print("name,figure,value,verdict,release,run")
    for run in sys.argv[1:]:
        report = json.loads((Path(run) / "report.json").read_text())
        name = report["name"]
        verdict = report["verdict"]
        release = "yes" if report["release"] else "no"
        for figure, value in sorted(report["figures"].items()):
            if isinstance(value, float):
                value = f"{value:.6g}"
            print(f"{name},{figure},{value},{verdict},{release},{Path(run).name}")


if __name__ == "__main__":
    main()
