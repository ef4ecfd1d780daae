# Deliberately bad netlist: a copy of a routed netlist with one scan flop's SCD tied low, which cuts its chain.
# The scan shift check must report exactly one chain that fails.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    text = file.read()

# The 100th scan flop, far from the ends of any chain
connections = list(re.finditer(r"\.SCD\(([^()]*)\)", text))
if len(connections) < 100:
    sys.exit(f"{source} has only {len(connections)} scan flops")
cut = connections[99]
with open(target, "w") as file:
    file.write(text[:cut.start(1)] + "1'b0" + text[cut.end(1):])
print(f"SCD of the flop at offset {cut.start()} tied low, cut from {cut.group(1)}")
