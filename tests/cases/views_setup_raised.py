import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pin", default="cfg_data[29]")
parser.add_argument("--raise-ps", type=float, default=5.0)
arguments = parser.parse_args()

lines = open(arguments.liberty).read().split("\n")
in_pin = False
in_setup = False
changed = 0
for index, line in enumerate(lines):
    if line.strip().startswith("pin("):
        in_pin = line.strip() == 'pin("%s") {' % arguments.pin
    if in_pin and "timing_type" in line:
        in_setup = "setup_rising" in line
    if in_pin and in_setup and re.search(r'"[-\d.,]+"', line):
        def raise_row(match):
            values = [float(value) + arguments.raise_ps for value in match.group(1).split(",")]
            return '"%s"' % ",".join("%g" % value for value in values)
        lines[index] = re.sub(r'"([-\d.,]+)"', raise_row, line)
        changed += 1

if not changed:
    raise SystemExit("no setup table of %s" % arguments.pin)
open(arguments.output, "w").write("\n".join(lines))
print("raised %d rows of the setup tables of %s by %g ps" % (changed, arguments.pin, arguments.raise_ps))
