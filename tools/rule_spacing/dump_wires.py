# Run as openroad -python -exit dump_wires.py with RULE_SPACING_DB and
# RULE_SPACING_DUMP set. One record a line, tab separated, in database units:
#   UNITS dbu_per_micron
#   BLOCK name
#   LAYER index name                    routing layers, bottom up
#   RULE name index:spacing ...         spacing of a non-default rule per routing layer
#   NET name rule index x1 y1 x2 y2 ... every wire segment, patch and via enclosure
#   SKIPPED special_nets
#   END nets rectangles
import os
import sys

import odb

Decoder = odb.dbWireDecoder
FIRST = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT)


def routing_layers(tech):
    layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    return {layer.getName(): index for index, layer in
            enumerate(sorted(layers, key=lambda layer: layer.getRoutingLevel()))}


def rule_spacing(rule, tech, index):
    spacing = []
    for layer in tech.getLayers():
        if layer.getName() in index:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                spacing.append(f"{index[layer.getName()]}:{layer_rule.getSpacing()}")
    return spacing


class Shapes:
    """Rectangles of one net's wire, decoded as odb's own wire shape iterator does,
    except that a via keeps the path's rule and takes that rule's width on the new layer."""

    def __init__(self, index):
        self.index = index
        self.out = []

    def segment(self, layer, start, end, start_ext, end_ext, half):
        (x1, y1), (x2, y2) = start, end
        if x1 == x2:
            low, high = (y1, y2) if y1 <= y2 else (y2, y1)
            low_ext, high_ext = (start_ext, end_ext) if y1 <= y2 else (end_ext, start_ext)
            box = (x1 - half, low - low_ext, x1 + half, high + high_ext)
        elif y1 == y2:
            low, high = (x1, x2) if x1 <= x2 else (x2, x1)
            low_ext, high_ext = (start_ext, end_ext) if x1 <= x2 else (end_ext, start_ext)
            box = (low - low_ext, y1 - half, high + high_ext, y1 + half)
        else:
            raise ValueError(f"diagonal segment {start} {end} on {layer.getName()}")
        self.add(layer, box)

    def add(self, layer, box):
        self.out.append(f"{self.index[layer.getName()]} {box[0]} {box[1]} {box[2]} {box[3]}")

    def via(self, via, point):
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in self.index:
                self.add(layer, (box.xMin() + point[0], box.yMin() + point[1],
                                 box.xMax() + point[0], box.yMax() + point[1]))

    def decode(self, wire):
        decoder = Decoder()
        decoder.begin(wire)
        layer = rule = None
        previous = None
        previous_ext = None         # None: the default extension, half the width
        points = 0
        virtual = False
        while True:
            opcode = decoder.next()
            if opcode == Decoder.END_DECODE:
                return
            if opcode in FIRST or opcode == Decoder.VWIRE:
                layer, rule, points, previous_ext = decoder.getLayer(), None, 0, None
                virtual = opcode == Decoder.VWIRE
            elif opcode == Decoder.RULE:
                rule = decoder.getRule().getNonDefaultRule()
            elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
                if opcode == Decoder.POINT_EXT:
                    x, y, ext = decoder.getPoint_ext()
                else:
                    (x, y), ext = decoder.getPoint(), None
                points += 1
                point = (x, y)
                if points == 1:
                    previous, previous_ext = point, ext
                    continue
                if virtual:
                    previous, previous_ext = point, ext
                    continue
                width = self.width(layer, rule, previous, point)
                half = width // 2
                if point == previous:
                    # A repeated point with an extension starts a new
                    # segment, and one after an extension cancels it.
                    if ext is not None:
                        previous_ext = ext
                    elif previous_ext is not None:
                        previous_ext = None
                    else:
                        default = self.width(layer, rule, None, None) // 2
                        self.segment(layer, previous, point, default, default, default)
                    continue
                default = self.width(layer, rule, None, None) // 2
                self.segment(layer, previous, point,
                             default if previous_ext is None else previous_ext,
                             default if ext is None else ext, half)
                previous, previous_ext = point, ext
            elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
                via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
                if previous is None:
                    raise ValueError(f"via {via.getName()} before any point")
                if not virtual:
                    self.via(via, previous)
                layer, previous_ext = decoder.getLayer(), None
            elif opcode == Decoder.RECT:
                if previous is None:
                    raise ValueError("patch before any point")
                # getRect has no Python binding, so the four offsets are
                # read from the wire's own data at the opcode's index.
                first = decoder.getJunctionId()
                dx1, dy1, dx2, dy2 = (wire.getData(first + offset) for offset in range(4))
                self.add(layer, (previous[0] + dx1, previous[1] + dy1,
                                 previous[0] + dx2, previous[1] + dy2))

    @staticmethod
    def width(layer, rule, start, end):
        if rule is not None:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                return layer_rule.getWidth()
        if start is not None and start != end:
            vertical = start[0] == end[0]
            if vertical != (layer.getDirection() == "VERTICAL") and layer.getWrongWayWidth() > 0:
                return layer.getWrongWayWidth()
        return layer.getWidth()


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["RULE_SPACING_DB"])
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        sys.exit("the database holds no block")
    tech = db.getTech()
    index = routing_layers(tech)
    with open(os.environ["RULE_SPACING_DUMP"], "w") as out:
        out.write(f"UNITS\t{block.getDbUnitsPerMicron()}\n")
        out.write(f"BLOCK\t{block.getName()}\n")
        for name, number in sorted(index.items(), key=lambda item: item[1]):
            out.write(f"LAYER\t{number}\t{name}\n")

        # NON-DEFAULT RULES
        rules = {}
        for net in block.getNets():
            rule = net.getNonDefaultRule()
            if rule is not None and rule.getName() not in rules:
                rules[rule.getName()] = rule
        for name, rule in sorted(rules.items()):
            out.write("\t".join(["RULE", name] + rule_spacing(rule, tech, index)) + "\n")

        # WIRES
        nets = rectangles = skipped = 0
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
                skipped += 1
                continue
            rule = net.getNonDefaultRule()
            shapes = Shapes(index)
            wire = net.getWire()
            if wire is not None:
                try:
                    shapes.decode(wire)
                except ValueError as error:
                    sys.exit(f"net {net.getName()}: {error}")
            out.write(f"NET\t{net.getName()}\t{rule.getName() if rule is not None else '-'}\t"
                      f"{' '.join(shapes.out)}\n")
            nets += 1
            rectangles += len(shapes.out)
        out.write(f"SKIPPED\t{skipped}\n")
        out.write(f"END\t{nets}\t{rectangles}\n")


main()
