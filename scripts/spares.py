"""Spare cells of a level's layout, read from its DEF and the LEFs of the flow."""
import math
import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

KINDS = ("inv", "buf", "nand2", "nor2", "aoi21", "oai21", "xor2", "and3", "or3", "sdfh", "tiehi", "tielo")
TIE_KINDS = ("tiehi", "tielo")
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d{3})_(lo|hi)$")
LVT = re.compile(r"_ASAP7_75t_L$")

# The kit's LEFs give a direction for few pins, and name their outputs alike.
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
CLOCK_PIN = "CLK"

# cells that hold no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_")
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER"}

# DEF orientations that turn a cell on its side
SIDEWAYS = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


# settings of the flow

def flow_settings(level, partition_dir=None):
    """The LEFs that the flow reads for a level, and its macro halo in um (x, y)."""
    settings = os.path.join(ROOT, "flow", level, "settings.tcl")
    if not os.path.isfile(settings):
        raise Failure(f"no flow settings for {level} ({settings})")
    # The settings are read as the flow reads them, in a plain Tcl shell
    # that stands in for the flow's env_or.
    script = f"""
proc env_or {{name default}} {{
    if {{[info exists ::env($name)] && $::env($name) ne ""}} {{ return $::env($name) }}
    return $default
}}
if {{[catch {{
    set ::flow_root {{{ROOT}}}
    source [file join $::flow_root flow common kit.tcl]
    source {{{settings}}}
    foreach lef [concat $::kit(tech_lef) $::kit(cell_lefs) $::flow(macro_lefs)] {{ puts "lef $lef" }}
    if {{[info exists ::flow(sram_halo)]}} {{
        puts "halo $::flow(sram_halo) $::flow(sram_halo)"
    }} elseif {{[info exists ::flow(partition_halo)]}} {{
        puts "halo [lindex $::flow(partition_halo) 0] [lindex $::flow(partition_halo) 1]"
    }}
}} message]}} {{
    puts stderr $message
    exit 1
}}
exit 0
"""
    environment = dict(os.environ)
    if partition_dir:
        environment["PARTITION_DIR"] = os.path.abspath(partition_dir)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, timeout=60)
    except FileNotFoundError:
        raise Failure("tclsh is not installed, so the flow's settings cannot be read")
    if result.returncode != 0:
        raise Failure(f"reading the flow's settings of {level}: {result.stderr.strip()[:300]}")
    lefs = []
    halo = None
    for line in result.stdout.splitlines():
        word, _, rest = line.partition(" ")
        if word == "lef":
            lefs.append(rest)
        elif word == "halo":
            halo = tuple(float(value) for value in rest.split())
    if halo is None:
        raise Failure(f"the settings of {level} give no macro halo")
    return lefs, halo


# LEF

class Master:
    def __init__(self, name, kind, width, height):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.outputs = set()
        self.inputs = set()

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_logic(self):
        return self.kind.startswith("CORE") and self.kind not in PHYSICAL_CLASSES and not PHYSICAL.match(self.name)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read a LEF: {error}")
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, flags=re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, flags=re.M)
            if not size or not kind:
                raise Failure(f"{path}: macro {name} has no SIZE or CLASS")
            master = Master(name, kind.group(1), float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, flags=re.S | re.M):
                pin_name, pin_body = pin.groups()
                if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    continue
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                output = direction.group(1) == "OUTPUT" if direction else pin_name in OUTPUT_PINS
                (master.outputs if output else master.inputs).add(pin_name)
            masters[name] = master
    return masters, sites


# DEF

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master, x, y, orient, placed):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.placed = placed


class Layout:
    """Rows, components, placement blockages and the nets of the spares, in DEF units."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read the DEF: {error}")
        text = self.text
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
        if not design or not units:
            raise Failure(f"{path} has no DESIGN or UNITS line")
        self.design = design.group(1)
        self.units = int(units.group(1))

        self.rows = []
        for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, flags=re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            if int(count_y) != 1:
                raise Failure(f"row {name} is {count_y} sites high; only single rows are read")
            self.rows.append((site, int(x), int(y), int(count_x), int(step_x or 0)))
        if not self.rows:
            raise Failure(f"{path} has no ROW")

        section = self.section("COMPONENTS")
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section, flags=re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if place:
                self.components[name] = Component(name, master, int(place.group(2)), int(place.group(3)),
                                                  place.group(4), True)
            else:
                self.components[name] = Component(name, master, 0, 0, "N", False)
        declared = int(re.search(r"^\s*COMPONENTS\s+(\d+)", text, flags=re.M).group(1))
        if declared != len(self.components):
            raise Failure(f"the DEF declares {declared} components but {len(self.components)} were read")

        self.blockages = []
        blockages = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END BLOCKAGES", text, flags=re.S | re.M)
        if blockages:
            for entry in blockages.group(1).split(";"):
                if not re.match(r"\s*-\s+PLACEMENT\b", entry) or re.search(r"\+\s*(SOFT|PARTIAL)\b", entry):
                    continue
                for box in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    self.blockages.append(tuple(int(value) for value in box.groups()))

        # Only the nets that touch a spare, or are named as a spare tie net,
        # are kept whole.
        self.nets = {}
        self.pins = {}
        section = self.section("NETS")
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*[^()\s]+\s+[^()\s]+\s*\))*)", section, flags=re.M):
            name, connections = match.groups()
            if "spare_" not in connections and not name.startswith("spare_"):
                continue
            pairs = re.findall(r"\(\s*([^()\s]+)\s+([^()\s]+)\s*\)", connections)
            self.nets[name] = pairs
            for instance, pin in pairs:
                if instance.startswith("spare_"):
                    self.pins.setdefault(instance, {})[pin] = name

    def section(self, keyword):
        match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END {keyword}\b", self.text, flags=re.S | re.M)
        if not match:
            raise Failure(f"{self.path} has no {keyword} section")
        return match.group(1)

    def um(self, value):
        return value / self.units

    def box(self, component, master):
        """Placed box of a component in um: x0, y0, x1, y1."""
        width, height = master.width, master.height
        if component.orient in SIDEWAYS:
            width, height = height, width
        x0, y0 = self.um(component.x), self.um(component.y)
        return (x0, y0, x0 + width, y0 + height)

    def row_areas(self, site_height):
        """Rectangles of rows with equal x extent stacked without a gap, in um."""
        height = round(site_height * self.units)
        stacks = {}
        for site, x, y, count, step in self.rows:
            stacks.setdefault((x, x + count * step), []).append(y)
        areas = []
        for (x0, x1), ys in sorted(stacks.items()):
            ys.sort()
            start = previous = ys[0]
            for y in ys[1:] + [None]:
                if y is not None and y == previous + height:
                    previous = y
                    continue
                areas.append((self.um(x0), self.um(start), self.um(x1), self.um(previous + height)))
                if y is not None:
                    start = previous = y
        return sorted(areas, key=lambda area: (area[1], area[0]))


def grid_points(area, pitch):
    """Centres of the sub-cells of a row area on a grid no coarser than pitch."""
    x0, y0, x1, y1 = area
    columns = max(1, math.ceil((x1 - x0) / pitch - 1e-9))
    lines = max(1, math.ceil((y1 - y0) / pitch - 1e-9))
    return [(x0 + (column + 0.5) * (x1 - x0) / columns, y0 + (line + 0.5) * (y1 - y0) / lines)
            for line in range(lines) for column in range(columns)]


# spares

class Spare:
    def __init__(self, component, group, kind, index):
        self.component = component
        self.name = component.name
        self.group = group
        self.kind = kind
        self.index = index
        self.box = None
        self.used = False
        self.reasons = []

    @property
    def centre(self):
        x0, y0, x1, y1 = self.box
        return ((x0 + x1) / 2, (y0 + y1) / 2)


def find_spares(layout, masters):
    """Spare cells by name, with the names that do not follow the pattern."""
    spares = []
    unparsed = []
    for component in layout.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            unparsed.append(component.name)
            continue
        spare = Spare(component, int(match.group(1)), match.group(2), int(match.group(3)))
        master = masters.get(component.master)
        if master is not None:
            spare.box = layout.box(component, master)
        spares.append(spare)
    return spares, unparsed


def mark_used(layout, spares, masters):
    """A spare is available while every input is on a spare tie net and its
    output drives nothing; the flop's clock may be on any net. A tie cell is
    available while it drives its group's tie net, whatever else that net
    ties, since a fix can tie more inputs to it."""
    for spare in spares:
        master = masters[spare.component.master]
        pins = layout.pins.get(spare.name, {})
        if spare.kind in TIE_KINDS:
            for pin in master.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if not TIE_NET.match(net):
                    spare.reasons.append(f"{pin} on {net}")
        else:
            for pin in sorted(master.inputs):
                if pin == CLOCK_PIN and spare.kind == "sdfh":
                    continue
                net = pins.get(pin)
                if net is None:
                    spare.reasons.append(f"{pin} open")
                elif not TIE_NET.match(net):
                    spare.reasons.append(f"{pin} on {net}")
            for pin in sorted(master.outputs):
                net = pins.get(pin)
                if net is not None and len(layout.nets.get(net, [])) > 1:
                    spare.reasons.append(f"{pin} drives {net}")
        spare.used = bool(spare.reasons)
