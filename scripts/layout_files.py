"""Readers for the parts of LEF and DEF that the target and current-density checks use."""

import re


class LayoutError(Exception):
    pass


# Mirroring in x and y of the orientations that are handled
MIRRORS = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}


def place_box(box, size, location, orient):
    """A rectangle given in the master's frame, in the frame of the design."""
    if orient not in MIRRORS:
        raise LayoutError(f"orientation {orient} is not handled")
    flip_x, flip_y = MIRRORS[orient]
    width, height = size
    x1, y1, x2, y2 = box
    if flip_x:
        x1, x2 = width - x2, width - x1
    if flip_y:
        y1, y2 = height - y2, height - y1
    return (location[0] + x1, location[1] + y1, location[0] + x2, location[1] + y2)


def place_halo(halo, orient):
    """Left, bottom, right and top halo of the master's frame, on the design's sides."""
    if orient not in MIRRORS:
        raise LayoutError(f"orientation {orient} is not handled")
    left, bottom, right, top = halo
    flip_x, flip_y = MIRRORS[orient]
    if flip_x:
        left, right = right, left
    if flip_y:
        bottom, top = top, bottom
    return left, bottom, right, top


def area(box):
    return max(0, box[2] - box[0]) * max(0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# LEF

class Lef:
    """Layers with their DC current limits, vias, and macros with sizes and pin shapes, in microns."""

    def __init__(self, paths):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}
        for path in paths:
            with open(path) as stream:
                self.parse(stream.read(), path)

    def parse(self, text, path):
        text = re.sub(r"#[^\n]*", "", text)
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind:
                continue
            layer = {"type": kind.group(1), "current": None}
            density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
            if density:
                value = density.group(1).split()
                if len(value) != 1:
                    raise LayoutError(f"{path}: {name} has a DC current table, which is not handled")
                layer["current"] = float(value[0])
            self.layers[name] = layer
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            self.vias[name] = self.rects(body)
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                self.sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", pin_body)
                pins[pin] = {"use": use.group(1) if use else "SIGNAL", "rects": self.rects(pin_body)}
            self.macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else None,
                "class": kind.group(1) if kind else None,
                "pins": pins,
            }

    @staticmethod
    def rects(body):
        """(layer, box) of every RECT in a LEF body, in microns."""
        found = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words:
                numbers = [float(word) for word in words[words.index("RECT") + 1:] if re.fullmatch(r"-?[\d.]+", word)]
                found.append((layer, tuple(numbers[:4])))
        return found

    def cut_layers(self):
        return [name for name, layer in self.layers.items() if layer["type"] == "CUT"]


# DEF

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS")


class Def:
    """Header, components, via definitions and supply wiring of a DEF file, in database units."""

    def __init__(self, path, want=("COMPONENTS",)):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.vias = {}
        self.special = {}
        self.routed_nets = 0
        self.nets = 0
        self.want = set(want)
        self.read()

    def um(self, value):
        return value / self.units

    def read(self):
        section = None
        statement = []
        with open(self.path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in SECTIONS:
                        section = words[0]
                        continue
                    statement += words
                    if statement[-1] == ";":
                        self.header(statement)
                        statement = []
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise LayoutError(f"{self.path}: unfinished statement in {section}")
                    section = None
                    continue
                if section == "NETS" and "SPECIALNETS" not in self.want and "NETS" not in self.want:
                    if words[0] == "-":
                        self.nets += 1
                    if "ROUTED" in words:
                        self.routed_nets += 1
                    continue
                if section not in self.want:
                    continue
                statement += words
                if statement[-1] == ";":
                    self.body(section, statement)
                    statement = []
        if section is not None:
            raise LayoutError(f"{self.path}: section {section} is not closed")
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")

    def header(self, statement):
        keyword = statement[0]
        if keyword == "UNITS":
            self.units = int(statement[3])
        elif keyword == "DIEAREA":
            numbers = [int(word) for word in statement if re.fullmatch(r"-?\d+", word)]
            self.die = tuple(numbers[:4])
        elif keyword == "ROW":
            x, y = int(statement[3]), int(statement[4])
            count_x, count_y = int(statement[7]), int(statement[9])
            step_x = int(statement[11])
            self.rows.append((statement[1], statement[2], x, y, count_x, count_y, step_x))

    def body(self, section, statement):
        if statement[0] != "-":
            raise LayoutError(f"{self.path}: unparsed statement in {section}: {' '.join(statement[:8])}")
        if section == "COMPONENTS":
            self.component(statement)
        elif section == "VIAS":
            self.via(statement)
        elif section == "SPECIALNETS":
            self.special_net(statement)
        elif section == "NETS":
            self.nets += 1
            self.routed_nets += "ROUTED" in statement

    def component(self, statement):
        name = statement[1].replace("\\", "")
        item = {"master": statement[2], "status": None, "location": None, "orient": None, "halo": (0, 0, 0, 0)}
        index = 3
        while index < len(statement):
            word = statement[index]
            if word in ("PLACED", "FIXED", "COVER"):
                item["status"] = word
                item["location"] = (int(statement[index + 2]), int(statement[index + 3]))
                item["orient"] = statement[index + 5]
                index += 6
            elif word == "HALO":
                offset = 2 if statement[index + 1] == "SOFT" else 1
                item["halo"] = tuple(int(value) for value in statement[index + offset:index + offset + 4])
                index += offset + 4
            else:
                index += 1
        self.components[name] = item

    def via(self, statement):
        """Cut count and the cut layer's bounding box of a via definition, relative to its origin."""
        name = statement[1]
        words = statement[2:]
        if "VIARULE" in words:
            cut_size = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
            layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
            offset = (0, 0)
            if "ORIGIN" in words:
                offset = tuple(int(value) for value in words[words.index("ORIGIN") + 1:words.index("ORIGIN") + 3])
            width = columns * cut_size[0] + (columns - 1) * spacing[0]
            height = rows * cut_size[1] + (rows - 1) * spacing[1]
            box = (offset[0] - width // 2, offset[1] - height // 2, offset[0] + width // 2, offset[1] + height // 2)
            self.vias[name] = {"cut": layers[1], "below": layers[0], "above": layers[2], "cuts": rows * columns, "box": box,
                               "cut_area": cut_size[0] * cut_size[1] / self.units ** 2}
            return
        rects = {}
        index = 0
        while index < len(words):
            if words[index] == "RECT":
                layer = words[index + 1]
                numbers = [int(word) for word in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", word)]
                rects.setdefault(layer, []).append(tuple(numbers[:4]))
                index += 8
            else:
                index += 1
        self.vias[name] = {"rects": rects}

    def special_net(self, statement):
        """Wires as (layer, box) and vias as (via name, x, y) of one supply net."""
        name = statement[1]
        wires = []
        vias = []
        index = statement.index("+") if "+" in statement else len(statement)
        layer = None
        width = 0
        previous = None
        while index < len(statement):
            word = statement[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                if word == "SHIELD":
                    index += 1
                layer, width = statement[index + 1], int(statement[index + 2])
                previous = None
                index += 3
                continue
            if word == "RECT" and index > 0 and statement[index - 1] == "+":
                numbers = [int(value) for value in statement[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                wires.append((statement[index + 1], tuple(numbers[:4])))
                index += 8
                continue
            if word == "(" and layer is not None:
                end = statement.index(")", index)
                values = statement[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and width > 0:
                    half = width // 2
                    wires.append((layer, (min(previous[0], x) - half, min(previous[1], y) - half,
                                          max(previous[0], x) + half, max(previous[1], y) + half)))
                previous = (x, y)
                index = end + 1
                continue
            if previous is not None and word not in ("+", ";") and statement[index - 1] == ")":
                vias.append((word, previous[0], previous[1]))
            index += 1
        entry = self.special.setdefault(name, {"wires": [], "vias": []})
        entry["wires"] += wires
        entry["vias"] += vias

    def core(self, row_height):
        """Bounding box of the rows, which is the core once the rows are cut around macros."""
        if not self.rows:
            raise LayoutError(f"{self.path}: no rows")
        return (min(row[2] for row in self.rows), min(row[3] for row in self.rows),
                max(row[2] + row[4] * row[6] for row in self.rows),
                max(row[3] for row in self.rows) + round(row_height * self.units))
