# Supplies and port limits in a timing model
import os
import re
import sys

CORNER_VOLTAGES = {"slow": 1.08, "typical": 1.20, "fast": 1.32}
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}

raw_path, limits_path, corner, output_path = sys.argv[1:5]
voltage = CORNER_VOLTAGES[corner]

# Read the limit table, in ns and pF
limits = {}
with open(limits_path) as table:
    for line in table:
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            sys.exit(f"supplies: unreadable line in {limits_path}: {line.strip()}")
        port, direction, attribute, value = words[:4]
        limits[port] = (direction, attribute, float(value))
print(f"supplies: {len(limits)} port limits from {limits_path}")

with open(raw_path) as source:
    lines = source.read().split("\n")

# Check the model's operating voltage against the corner
nominal = [line for line in lines if re.match(r"^\s*nom_voltage\s*:", line)]
if len(nominal) != 1 or abs(float(nominal[0].split(":")[1].strip(" ;")) - voltage) > 1e-6:
    sys.exit(f"supplies: {raw_path} is not at {voltage} V: {nominal}")

output = []
applied = set()
index = 0
while index < len(lines):
    line = lines[index]

    # Add the voltage map after the operating point
    if re.match(r"^\s*nom_voltage\s*:", line):
        output += [line, f"  voltage_map(VDD, {voltage:.2f});", "  voltage_map(VSS, 0.00);"]
        index += 1
        continue

    match = re.match(r'^(\s*)pin\("([^"]+)"\)\s*\{$', line)
    if not match:
        output.append(line)
        index += 1
        continue
    indent, name = match.groups()

    # Replace each supply's input pin by a pg_pin
    if name in SUPPLIES:
        end = index + 1
        while lines[end] != f"{indent}}}":
            if "timing" in lines[end]:
                sys.exit(f"supplies: supply pin {name} has arcs in {raw_path}")
            end += 1
        output += [f'{indent}pg_pin("{name}") {{', f"{indent}  voltage_name : {name};",
                   f"{indent}  pg_type : {SUPPLIES[name]};", f"{indent}}}"]
        applied.add(name)
        index = end + 1
        continue

    # Tie each signal pin to the supplies and give it its limit, after its capacitance
    if name not in limits:
        sys.exit(f"supplies: no limit for pin {name} of {raw_path}")
    direction, attribute, value = limits[name]
    found = re.match(r"^\s*direction\s*:\s*(\w+);$", lines[index + 1])
    if not found or found.group(1) != direction:
        sys.exit(f"supplies: pin {name} is not {direction} in {raw_path}: {lines[index + 1].strip()}")
    end = index + 1
    while not re.match(r"^\s*capacitance\s*:", lines[end]):
        if end > index + 3:
            sys.exit(f"supplies: pin {name} has no capacitance in {raw_path}")
        end += 1
    output += lines[index:end + 1]
    output += [f"{indent}  related_power_pin : VDD;", f"{indent}  related_ground_pin : VSS;",
               f"{indent}  {attribute} : {value:.5f};"]
    applied.add(name)
    index = end + 1

missing = sorted(set(limits) - applied) + sorted(set(SUPPLIES) - applied)
if missing:
    sys.exit(f"supplies: {raw_path} lacks pins {missing}")

with open(output_path + ".tmp", "w") as target:
    target.write("\n".join(output))
os.replace(output_path + ".tmp", output_path)
print(f"supplies: {output_path} at {voltage} V, {len(applied) - len(SUPPLIES)} signal pins tied to VDD and VSS")
