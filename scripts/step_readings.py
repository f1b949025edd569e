# ==============================================================================
# step_readings.py : reset step 1 timed with and without its bound
# ==============================================================================

import sys

TOLERANCE_PS = 0.5


def fail(message):
    sys.exit(f"step_readings: {message}")


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if line.startswith("#") or line.startswith("group\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line}")
        if fields[0] == "from_step_one":
            rows[fields[1]] = (float(fields[2]), None if fields[5] == "none" else float(fields[5]))
    if not rows:
        fail(f"no path out of step 1 in {path}")
    return rows


bounded = read(sys.argv[1])
free = read(sys.argv[2])
period = float(sys.argv[3])

if any(bound is None for _, bound in bounded.values()):
    fail(f"a path out of step 1 in {sys.argv[1]} has no bound")
if any(bound is not None for _, bound in free.values()):
    fail(f"a path out of step 1 in {sys.argv[2]} has a bound")
if set(bounded) != set(free):
    fail("the two timings end at different registers")

worst = 0.0
for endpoint in sorted(bounded, key=lambda name: free[name][0]):
    slack, bound = bounded[endpoint]
    resolution = slack + period - bound
    apart = resolution - free[endpoint][0]
    worst = max(worst, abs(apart))
    print(f"step_readings: {endpoint:<40} under the bound {slack:+7.1f} ps + {period - bound:.1f} ps"
          f" = {resolution:7.1f} ps, against the period {free[endpoint][0]:7.1f} ps, {apart:+.1f} ps")

verdict = "PASS" if worst <= TOLERANCE_PS else "FAIL"
print(f"step_readings: both readings within {worst:.1f} ps (at most {TOLERANCE_PS} ps): {verdict}")
sys.exit(verdict != "PASS")
