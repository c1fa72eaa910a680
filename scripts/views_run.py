import argparse
import re
import subprocess
import sys

PASS_LINE = "VIEW CHECK PASS"
WARNING = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL)\b|(Warning|Error)\b)", re.IGNORECASE)

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--timeout", type=float, default=600.0)
parser.add_argument("--rejects", help="text that the check must fail with")
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = args.command[1:] if args.command[:1] == ["--"] else args.command
if not command:
    sys.exit("views_run.py: no command")
label = " ".join(command)

# RUN
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            timeout=args.timeout, text=True, errors="replace")
    output, code = result.stdout, result.returncode
except subprocess.TimeoutExpired as expired:
    output = expired.stdout or ""
    if isinstance(output, bytes):
        output = output.decode(errors="replace")
    code = None
except OSError as error:
    output, code = f"{error}\n", 127
with open(args.log, "w") as log:
    log.write(output)
lines = output.splitlines()

# VERDICT
# A crash or a time-out is never taken as the expected rejection.
problems = []
if code is None:
    problems.append(f"timed out after {args.timeout:.0f} s")
elif code < 0:
    problems.append(f"killed by signal {-code}")
passed = PASS_LINE in lines
if args.rejects is None:
    warnings = [line for line in lines if WARNING.match(line)]
    problems += [f"printed: {line}" for line in warnings]
    if code not in (0, None) and code >= 0:
        problems.append(f"exit code {code}")
    if not passed and code is not None:
        problems.append(f"no line '{PASS_LINE}'")
    for line in lines:
        if line.startswith("FAIL") or line.startswith("PASS") or line == PASS_LINE:
            print(f"  {line}")
else:
    found = [line for line in lines if args.rejects in line]
    if code == 0 or passed:
        problems.append("accepted a case that it must reject")
    if not found:
        problems.append(f"no line with '{args.rejects}'")
    for line in found:
        print(f"  rejected as expected: {line.strip()}")

if problems:
    for problem in problems:
        print(f"views_run.py: {label}: {problem}")
    print(f"views_run.py: log in {args.log}")
    sys.exit(1)
print(f"views_run.py: {'rejected' if args.rejects else 'passed'}: {label}")
