# ============================================================================
# excerpt.py : check lines of a sign-off report, for the run records
# ============================================================================
"""Prints the verdict, each check's status, item count and notes, and the
recorded figures of a sign-off report.json. Usage: excerpt.py REPORT_JSON"""
import json
import sys


def main(path):
    report = json.load(open(path))
    level = path.rstrip("/").split("/")[-2]
    print(f"# printed from build/signoff/{level}/report.json by runs/reports/excerpt.py")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        status = check["status"].upper()
        if status == "N/A":
            note = check["notes"][0] if check["notes"] else ""
            print(f"N/A   {name:12s} {note}")
            continue
        print(f"{status:5s} {name:12s} {passed} of {len(items)} items passed, {check['seconds']:.0f} s")
        for item in items:
            if item.get("status") != "pass":
                print(f"        {item.get('status')} {item.get('name')}: {item.get('text', '')}")
        for note in check["notes"]:
            print(f"        note: {note}")
    figures = {}
    for check in report["checks"].values():
        for figure, value in check["figures"].items():
            if value.get("recorded"):
                figures[figure] = value["value"]
    print("figures: " + " ".join(f"{key}={value:.5g}" if isinstance(value, float) else f"{key}={value}"
                                 for key, value in figures.items()))
    print(f"verdict: {report['verdict']}")


if __name__ == "__main__":
    main(sys.argv[1])
