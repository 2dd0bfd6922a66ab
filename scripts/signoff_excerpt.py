#!/usr/bin/env python3
"""usage: signoff_excerpt.py LOG REPORT LEVEL RUN

Writes a short excerpt of one level's sign-off to standard output: the sign-off command's printed
line for each check with its notes, the figures line and the verdict, taken from LOG (the make log
of the run) in the order printed,
and the items of the checks that carry the level's figures (slack at SS and FF in func, IR drop,
goals, record) from its REPORT (report.json). It fails if the log has no verdict line for LEVEL or
the report lacks one of those checks.
"""
import json
import re
import sys

CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A|SKIP)\s+[a-z]+\s")
ITEM_CHECKS = ("slack", "ir", "goals", "record")
SLACK_ITEMS = re.compile(r"^(setup|hold|output_setup|output_hold|min_period)/func/(SS|FF)$")


def main(log, report_file, level, run):
    lines = open(log, errors="replace").read().splitlines()
    verdict = [i for i, line in enumerate(lines) if line.startswith(f"SIGNOFF ") and f" {level}:" in line]
    if len(verdict) != 1:
        sys.exit(f"signoff excerpt: {len(verdict)} verdict lines for {level} in {log}")
    end = verdict[0]
    start = end
    while start > 0 and (CHECK_LINE.match(lines[start - 1]) or lines[start - 1].startswith(("        note:", "figures:"))):
        start -= 1
    checks = lines[start:end]
    if not any(CHECK_LINE.match(line) for line in checks):
        sys.exit(f"signoff excerpt: no check lines before the verdict of {level}")
    report = json.load(open(report_file))
    if report.get("name") != level:
        sys.exit(f"signoff excerpt: {report_file} is the report of {report.get('name')}, not {level}")
    out = [f"# Sign-off of {level} in run {run}, an excerpt written by scripts/signoff_excerpt.py from the",
           "# run's make log and the level's report.json; not edited by hand",
           f"# version {report['version']}, verdict {report['verdict']}, release {str(report['release']).lower()}",
           ""]
    out += checks
    out.append(lines[end])
    for name in ITEM_CHECKS:
        if name not in report["checks"]:
            sys.exit(f"signoff excerpt: {report_file} has no check '{name}'")
        check = report["checks"][name]
        out.append("")
        out.append(f"{name}: {check['status']}")
        for item in check["items"]:
            if name == "slack" and not SLACK_ITEMS.match(item["name"]):
                continue
            out.append(f"  {item['status']:4}  {item['name']}: {item['text']}")
    print("\n".join(out))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__.splitlines()[0])
    main(*sys.argv[1:])
