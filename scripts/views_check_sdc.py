import re
import sys

DESIGN = "etamine_sld"

path = sys.argv[1]
with open(path) as file:
    lines = file.read().splitlines()
problems = []

# UNRESOLVED TCL
# Register names from synthesis hold a dollar sign, and write_sdc quotes them in braces,
# where Tcl substitutes nothing. Braced words are therefore taken out before the search.
for number, line in enumerate(lines, 1):
    bare = line
    while True:
        stripped = re.sub(r"\{[^{}]*\}", " ", bare)
        if stripped == bare:
            break
        bare = stripped
    if "{" in bare or "}" in bare:
        problems.append(f"line {number}: unbalanced braces: {line.strip()}")
    if "$" in bare:
        problems.append(f"line {number}: $ outside braces: {line.strip()}")
    if re.search(r"(^|[\s\[;])source\b", bare):
        problems.append(f"line {number}: source: {line.strip()}")

# CONTENT
if f"current_design {DESIGN}" not in lines:
    problems.append(f"no 'current_design {DESIGN}'")
if not any(line.startswith("create_clock ") for line in lines):
    problems.append("no create_clock")

for problem in problems:
    print(f"FAIL {path} {problem}")
if problems:
    sys.exit(1)
braced = sum(line.count("$") for line in lines)
print(f"PASS {path}: {len(lines)} lines, no source and no $ outside braces ({braced} inside register names)")
print("VIEW CHECK PASS")
