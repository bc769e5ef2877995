# DRC markers per rule
import re
import sys
import xml.etree.ElementTree as ElementTree

report_path, log_path = sys.argv[1:3]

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
            sys.exit(1)
if not finished:
    print(f"drc-markers: FAIL, {log_path} has no completion line, so the deck did not finish")
    sys.exit(1)
if not logged:
    print(f"drc-markers: FAIL, {log_path} lists no rules")
    sys.exit(1)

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
sys.exit(1 if failed else 0)
