import re
import sys


# NETS SECTION OF A DEF
def routed_nets(path):
    with open(path) as stream:
        text = stream.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"route_changes: no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        match = re.match(r"\s*- (\S+)", statement)
        if match:
            nets[match.group(1)] = statement.strip()
    if not nets:
        sys.exit(f"route_changes: no nets read from {path}")
    return nets


# Shapes by layer as the DEF gives them: wires and patches on their metal layer, and each via on
# its cut layer and on the two metal layers of its enclosures.
def shapes(statement):
    found = {}
    for line in statement.splitlines():
        match = re.match(r"\s*(?:\+ ROUTED|NEW) (M\d+)\s+(.*)", line)
        if not match:
            continue
        layer, rest = match.groups()
        geometry = rest.split("RECT")
        points = re.findall(r"\(([^)]*)\)", geometry[0])
        if len(points) >= 2 or len(geometry) > 1:
            found.setdefault(layer, set()).add(rest)
        via = re.search(r"\)\s+(\w*VIA(\d)(\d)\w*)", rest)
        if via:
            for via_layer in ("V" + via.group(2), "M" + via.group(2), "M" + via.group(3)):
                found.setdefault(via_layer, set()).add(points[-1] + " " + via.group(1))
    return found


def pins(statement):
    header = statement.split("+")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", header))


before = routed_nets(sys.argv[1])
after = routed_nets(sys.argv[2])
if set(before) != set(after):
    sys.exit(f"route_changes: the nets differ, {sorted(set(before) ^ set(after))[:5]}")

# CHANGED NETS
changed = [name for name in before if before[name] != after[name]]
touched = set()
print(f"{len(changed)} of {len(before)} nets changed")
print(f"{'net':40} {'pins':>5} {'pins changed':>13}  layers before -> after")
for name in changed:
    old_shapes = shapes(before[name])
    new_shapes = shapes(after[name])
    old_layers = set(old_shapes)
    new_layers = set(new_shapes)
    touched |= {layer for layer in old_layers | new_layers if old_shapes.get(layer) != new_shapes.get(layer)}
    pins_changed = "yes" if pins(before[name]) != pins(after[name]) else "no"
    print(f"{name:40} {len(pins(after[name])):5} {pins_changed:>13}  "
          f"{' '.join(sorted(old_layers))} -> {' '.join(sorted(new_layers))}")


def layer_order(layer):
    return (int(layer[1:]), layer[0] == "V")


print("layers with changed shapes: " + " ".join(sorted(touched, key=layer_order)))
