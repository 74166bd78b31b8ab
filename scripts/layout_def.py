"""Cells, pins and connections of a DEF, and cell sizes and pin directions from LEF"""

import re

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self):
        self.design = ""
        self.units = 1000
        self.die = None
        self.components = {}  # name: (master, x, y)
        self.declared = None
        self.pins = {}  # port: (direction, use, [(layer, x1, y1, x2, y2)])
        self.nets = {}  # net: [(instance or "PIN", pin)]
        self.use = {}  # net: USE
        self.complete = False

    def pin_centre(self, port):
        _, _, shapes = self.pins[port]
        _, x1, y1, x2, y2 = shapes[0]
        return (x1 + x2) / 2, (y1 + y2) / 2


def read_def(path, nets=True):
    """The DEF's components, signal and supply pins and, unless nets is false, each net's connections."""
    layout = Layout()
    section = None
    statement = []
    with open(path, errors="replace") as source:
        for line in source:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    layout.design = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    layout.units = int(float(words[3]))
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    layout.complete = True
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    if section == "COMPONENTS":
                        layout.declared = int(words[1])
                    if section == "NETS" and not nets:
                        break
                elif words[0] in ("SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS") and len(words) == 3:
                    section = "skip"
                continue
            if words[0] == "END" and len(words) == 2 and words[1] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                                                                      "VIAS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS"):
                section = None
                continue
            if section == "skip":
                continue

            # Nets: only the connections ahead of the first keyword
            if section == "NETS":
                if words[0] == "-":
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if statement and ("+" in words or stripped.endswith(";")):
                    text = " ".join(statement)
                    head = text.split(" + ")[0].rstrip(" ;")
                    name = plain(head.split()[1])
                    layout.nets[name] = [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
                    use = re.search(r"\+ USE (\w+)", text)
                    layout.use[name] = use.group(1) if use else "SIGNAL"
                    statement = []
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    name, master, _, x, y, _ = match.groups()
                    layout.components[plain(name)] = (master, int(x), int(y))
            elif section == "PINS":
                name = re.match(r"-\s+(\S+)", text)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                use = re.search(r"\+ USE (\w+)", text)
                place = PIN_PLACE.search(text)
                if name and place:
                    x, y = int(place.group(1)), int(place.group(2))
                    shapes = [(layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                              for layer, x1, y1, x2, y2 in PIN_SHAPE.findall(text)]
                    layout.pins[plain(name.group(1))] = (direction.group(1) if direction else "",
                                                         use.group(1) if use else "SIGNAL", shapes)
    return layout


def read_lef(paths):
    """{macro: {"size": (width, height) in um, "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as source:
            for line in source:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and macro["size"] is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1].rstrip(";")
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return masters


def drivers_and_loads(layout, masters):
    """Each net's driving pins and load pins as (instance, pin); ports count as "PIN" with their own name."""
    drivers, loads = {}, {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                direction = layout.pins.get(pin, ("",))[0]
                (drivers if direction == "INPUT" else loads).setdefault(net, []).append((instance, pin))
                continue
            master = layout.components.get(instance, ("",))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin, "")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((instance, pin))
    return drivers, loads
