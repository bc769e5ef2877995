# DRC markers per rule
import re
import sys
import os
import tempfile
import xml.etree.ElementTree as ElementTree


def judge(report_path, log_path):
    # Read the rule counts that the deck logs
    logged = {}
    finished = False
    with open(log_path) as log:
        for line in log:
            match = re.search(r"Rule (\S+): (\d+) error\(s\)", line)
            if match:
                logged[match.group(1)] = logged.get(match.group(1), 0) + int(match.group(2))
            elif "KLayout DRC run for maximum ruleSet completed" in line:
                finished = True
            elif re.search(r"\bERROR\b|Error:|Exception", line):
                print(f"drc-markers: FAIL, the log reports an error: {line.strip()}")
                return False
    if not finished:
        print(f"drc-markers: FAIL, {log_path} has no completion line, so the deck did not finish")
        return False
    if not logged:
        print(f"drc-markers: FAIL, {log_path} lists no rules")
        return False

    # Count the report's markers per category
    root = ElementTree.parse(report_path).getroot()
    reported = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'\"")
        reported[category] = reported.get(category, 0) + 1
    print(f"drc-markers: {len(logged)} rules run, {sum(logged.values())} markers logged, {sum(reported.values())} in the report")

    failed = False
    for rule in sorted(set(logged) | set(reported)):
        count = reported.get(rule, 0)
        if logged.get(rule, 0) != count:
            print(f"drc-markers: FAIL, rule {rule} logs {logged.get(rule, 0)} markers but the report holds {count}")
            failed = True
        elif count:
            print(f"drc-markers: rule {rule} {count} markers")
            failed = True
    print("drc-markers: FAIL" if failed else "drc-markers: PASS, no markers")
    return not failed


# Deliberate faults for the self-test, each a small report and log
REPORT = """<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>LU.c</name></category>
 </categories>
 <items>
{items} </items>
</report-database>
"""
ITEM = "  <item><category>'LU.c'</category><cell>fdu</cell></item>\n"
FINISHED = "KLayout DRC run for maximum ruleSet completed in 1.0 seconds\n"
CASES = [
    ("a clean run", 0, "Rule LU.c: 0 error(s)\n" + FINISHED, True),
    ("one marker", 1, "Rule LU.c: 1 error(s)\n" + FINISHED, False),
    ("a run that did not finish", 0, "Rule LU.c: 0 error(s)\n", False),
    ("a report that disagrees with the log", 1, "Rule LU.c: 0 error(s)\n" + FINISHED, False),
    ("a log that lists no rule", 0, FINISHED, False),
]


def self_test():
    caught = 0
    with tempfile.TemporaryDirectory() as folder:
        report_path = os.path.join(folder, "extra.lyrdb")
        log_path = os.path.join(folder, "klayout.log")
        for what, markers, log_text, expected in CASES:
            with open(report_path, "w") as report:
                report.write(REPORT.format(items=ITEM * markers))
            with open(log_path, "w") as log:
                log.write(log_text)
            print(f"self-test: {what}")
            if judge(report_path, log_path) == expected:
                caught += 1
            else:
                print(f"self-test: FAIL, {what} was judged wrongly")
    print(f"self-test: {caught} of {len(CASES)} cases judged as they must be")
    return caught == len(CASES)


if sys.argv[1:] == ["--self-test"]:
    sys.exit(0 if self_test() else 1)
report_path, log_path = sys.argv[1:3]
sys.exit(0 if judge(report_path, log_path) else 1)
