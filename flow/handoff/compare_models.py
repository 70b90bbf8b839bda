"""Clock-to-output of the fast model against the slow one, output by output.

A timing model written with both corners loaded gets the slow corner's
delays in the fast view, which hides hold misses at the SoC. Every output's
clock arc must therefore be clearly faster in the FF model than in the SS
model.
"""
import re
import sys


def clock_to_output(path):
    text = open(path).read()
    delays = {}
    for match in re.finditer(r'pin\("?([^")]+)"?\)\s*\{\s*direction : output;(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        for arc in re.finditer(r'timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\("([^"]*)"\)', body):
            first = float(arc.group(1).split(",")[0])
            delays[name] = max(delays.get(name, 0.0), first)
    return delays


slow, fast = clock_to_output(sys.argv[1]), clock_to_output(sys.argv[2])
if not slow or set(slow) != set(fast):
    sys.exit(f"models: {len(slow)} clocked outputs in {sys.argv[1]} and {len(fast)} in {sys.argv[2]}")
ratios = sorted((fast[name] / slow[name], name) for name in slow)
worst, name = ratios[-1]
print(f"models: FF against SS clock-to-output on {len(ratios)} outputs, at most {worst:.2f} ({name}: {fast[name]:.1f} against {slow[name]:.1f} ps)")
if worst > 0.8:
    sys.exit(f"models: the FF model's clock-to-output on {name} is {worst:.2f} of the SS model's")
