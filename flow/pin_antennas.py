# ----------------------------------------------------------------------------
# pin_antennas.py : antenna data on the abstract's signal pins
# ----------------------------------------------------------------------------

# Run as: openroad -python -no_init -exit flow/pin_antennas.py, with LEVEL
# and BUILD set, after views.tcl has written the abstract.

import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

level = os.environ["LEVEL"]
build = os.environ["BUILD"]
lef_file = f"{build}/views/{level}.lef"

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/8_final.odb")
block = design.getBlock()
micron = block.getDbUnitsPerMicron()


def square_microns(dx, dy):
    return dx * dy / micron / micron


# ============================================================================
# Master pin data
# ============================================================================

# A master pin's figures as its own LEF gives them: the kit's cells, the
# SRAMs, and at the top the partition's abstract. The database keeps no
# query for a master pin's partial areas, so the metal behind a macro pin
# is left out and such pins are counted in the summary.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


# ============================================================================
# Wires
# ============================================================================

# Segments and via boxes are summed per layer. Overlaps at bends and via
# landings are counted twice, which errs on the high side.
def wire_areas(net):
    areas = defaultdict(float)
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    areas[box.getTechLayer().getName()] += square_microns(box.getDX(), box.getDY())
            else:
                areas[shape.getTechLayer().getName()] += square_microns(shape.getDX(), shape.getDY())
    return areas


# ============================================================================
# Pin figures
# ============================================================================

layer_order = [layer.getName() for layer in block.getTech().getLayers()]
routing_layers = {
    layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"
}

# Gates and diffusion are joined to the pin on the highest metal that the
# net uses inside. A parent wire on the pin sees them only from that layer
# up, so that layer is the one written.
figures = {}
macro_pins = []
joined_above = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    pin_layer = None
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_layer = box.getTechLayer().getName()
    join_layer = pin_layer
    gate = 0.0
    diffusion = 0.0
    areas = defaultdict(float)
    if net is not None:
        areas = wire_areas(net)
        used = [layer for layer in areas if layer in routing_layers]
        join_layer = max(used + [pin_layer], key=layer_order.index)
        if join_layer != pin_layer:
            joined_above.append(bterm.getName())
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            gate += gate_area(mterm)
            diffusion += diffusion_area(mterm)
            if iterm.getInst().getMaster().isBlock():
                macro_pins.append(bterm.getName())
    figures[bterm.getName()] = (join_layer, gate, diffusion, areas)

# ============================================================================
# Abstract
# ============================================================================


def statements(name):
    join_layer, gate, diffusion, areas = figures[name]
    lines = []
    for layer in layer_order:
        if areas.get(layer, 0.0) <= 0.0:
            continue
        keyword = "ANTENNAPARTIALMETALAREA" if layer in routing_layers else "ANTENNAPARTIALCUTAREA"
        lines.append(f"    {keyword} {areas[layer]:.4f} LAYER {layer} ;")
    if diffusion > 0.0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {join_layer} ;")
    if gate > 0.0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {join_layer} ;")
    return lines


# Statements go after the pin's USE line, as in the kit's SRAM abstracts.
# OpenROAD's check_antennas reads only the gate and diffusion areas of a
# macro pin, and the partial areas are there for other tools.
with open(lef_file) as handle:
    lines = handle.read().split("\n")

output = []
pin = None
written = set()
for line in lines:
    output.append(line)
    match = re.match(r"^\s*PIN\s+(\S+)", line)
    if match:
        pin = match.group(1)
    elif re.match(r"^\s*USE\s+", line) and pin in figures:
        output.extend(statements(pin))
        written.add(pin)
        pin = None
    elif re.match(r"^\s*END\s+", line):
        pin = None

missing = sorted(set(figures) - written)
if missing:
    sys.exit(f"pin_antennas: no USE line for {len(missing)} pins in {lef_file}, first {missing[0]}")

with open(lef_file, "w") as handle:
    handle.write("\n".join(output))

# ============================================================================
# Summary
# ============================================================================

inputs = [name for name in figures if block.findBTerm(name).getIoType() == "INPUT"]
outputs = [name for name in figures if block.findBTerm(name).getIoType() == "OUTPUT"]
bare = [name for name in inputs if figures[name][1] <= 0.0]
undriven = [name for name in outputs if figures[name][2] <= 0.0]
protected = [name for name in inputs if figures[name][2] > 0.0]
gates = sorted(figures[name][1] for name in inputs)
print(f"pin_antennas: {len(inputs)} inputs, {len(outputs)} outputs written to {lef_file}")
if gates:
    print(f"pin_antennas: input gate area {gates[0]:.4f} to {gates[-1]:.4f} um2")
print(f"pin_antennas: {len(bare)} inputs reach no gate, {len(undriven)} outputs reach no diffusion")
print(f"pin_antennas: {len(protected)} inputs reach diffusion")
print(f"pin_antennas: {len(set(macro_pins))} pins reach a macro pin, whose inside metal is not counted")
print(f"pin_antennas: {len(joined_above)} pins joined above their own layer")
for name in bare + undriven:
    print(f"pin_antennas: no data on {name}")
