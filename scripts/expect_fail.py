#!/usr/bin/env python3
import subprocess
import sys

if len(sys.argv) < 4 or sys.argv[2] != "--":
    sys.exit("usage: expect_fail.py PATTERN -- COMMAND...")
pattern, command = sys.argv[1], sys.argv[3:]
result = subprocess.run(command, capture_output=True, text=True)
output = result.stdout + result.stderr
lines = [line for line in output.splitlines() if line.startswith("FAIL") and pattern in line]
if result.returncode != 0 and lines:
    print(f"seen to fail as expected: {lines[0]}")
    sys.exit(0)
print(output)
print(f"expected a failure matching '{pattern}' from {' '.join(command)}, got exit {result.returncode}")
sys.exit(1)
