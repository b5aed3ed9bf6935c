import bisect
import collections
import math
import os
import re
import sys

CHECK = "compare_views"

# The port constraints load every output with 4 fF. A chip's timer adds the view pin's own
# capacitance to it, so the view is read there as well.
OUTPUT_LOAD = 4.0

FIGURES = ("setup", "hold", "output_max", "output_min", "insertion_max", "insertion_min", "min_period")

# A view figure above the timed one is pessimistic for the chip, except for the earliest output,
# where a later view hides a hold miss at the receiver. Insertion enters no check of the chip's.
LARGER_IS_SAFE = {"setup": True, "hold": True, "output_max": True, "output_min": False, "min_period": True}


def reading(figure, difference):
    if abs(difference) < 0.5:
        return "same"
    if figure not in LARGER_IS_SAFE:
        return "no check"
    return "pessimistic" if (difference > 0) == LARGER_IS_SAFE[figure] else "optimistic"


def fail(message):
    print(f"{CHECK}: FAIL, {message}")
    sys.exit(1)


# LIBERTY READER
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s"(){};:,]+)|([(){};:,]))', re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"unreadable Liberty near '{text[position:position + 40]}'")
            return
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif word is not None:
            yield ("word", word)
        else:
            yield ("mark", mark)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = collections.defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "mark" and value == "}":
            stack.pop()
            index += 1
            continue
        if kind == "mark" and value == ";":
            index += 1
            continue
        name = value
        kind, value = stream[index + 1]
        if value == ":":
            words = []
            index += 2
            while stream[index] != ("mark", ";") and stream[index] != ("mark", "}"):
                words.append(stream[index][1])
                index += 1
            stack[-1].attributes[name] = " ".join(words)
            continue
        if value != "(":
            fail(f"{path}: unexpected '{value}' after '{name}'")
        arguments = []
        index += 2
        while stream[index] != ("mark", ")"):
            if stream[index][0] == "word":
                arguments.append(stream[index][1])
            index += 1
        index += 1
        if index < len(stream) and stream[index] == ("mark", "{"):
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            index += 1
        else:
            stack[-1].complex[name].append(arguments)
    return root


def numbers(arguments):
    return [float(item) for argument in arguments for item in argument.split(",") if item.strip()]


# TABLES
class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else "scalar")
        self.variables = []
        self.indices = []
        for position in (1, 2):
            key = f"index_{position}"
            variable = f"variable_{position}"
            if key in group.complex:
                self.indices.append(numbers(group.complex[key][0]))
            elif template is not None and key in template.complex:
                self.indices.append(numbers(template.complex[key][0]))
            else:
                break
            self.variables.append(template.attributes.get(variable) if template is not None else None)
        self.values = [numbers([row]) for row in group.complex["values"][0]]

    # linear between and beyond the index points, as a timer reads a table
    def at(self, point):
        if not self.indices:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.indices) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indices[0], row, coordinates[0])
        rows = [interpolate(self.indices[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indices[0], rows, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


# VIEW FIGURES
class View:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path).children("library")
        if len(library) != 1:
            fail(f"{path} holds no library")
        library = library[0]
        templates = {group.names[0]: group for group in library.children("lu_table_template")}
        cells = library.children("cell")
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells, not one")
        self.pins = {}
        for group in cells[0].groups:
            members = group.children("pin") if group.kind == "bus" else [group]
            for pin in (member for member in members if member.kind == "pin"):
                self.pins[pin.names[0]] = pin
        # (port group, clock, figure) -> [(value, pin)]
        self.figures = collections.defaultdict(list)
        for name, pin in self.pins.items():
            for timing in pin.children("timing"):
                self.add_timing(name, pin, timing, templates)

    def add_timing(self, name, pin, timing, templates):
        group = port_group(name)
        clock = timing.attributes.get("related_pin", name)
        kind = timing.attributes.get("timing_type")
        tables = {table.kind: Table(table, templates) for table in timing.groups}
        zero_slew = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0}
        if kind in ("setup_rising", "hold_rising"):
            edges = [edge for edge in ("rise_constraint", "fall_constraint") if edge in tables]
            value = max(tables[edge].at(zero_slew) for edge in edges)
            self.figures[(group, clock, kind.split("_")[0])].append((value, name))
        elif kind == "rising_edge":
            # Early times stand in the groups with an sdf_cond.
            early = "sdf_cond" in timing.attributes
            values = []
            for edge in ("rise", "fall"):
                if f"cell_{edge}" not in tables:
                    continue
                own = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", 0))
                capacitance = float(own)
                if early and f"{edge}_capacitance_range" in pin.complex:
                    capacitance = numbers(pin.complex[f"{edge}_capacitance_range"][0])[0]
                point = dict(zero_slew, total_output_net_capacitance=OUTPUT_LOAD + capacitance)
                values.append(tables[f"cell_{edge}"].at(point))
            figure = "output_min" if early else "output_max"
            self.figures[(group, clock, figure)].append(((min if early else max)(values), name))
        elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
            figure = "insertion_max" if kind.startswith("max") else "insertion_min"
            self.figures[(group, name, figure)].append((tables["cell_rise"].at(zero_slew), name))
        elif kind == "minimum_period":
            self.figures[(group, clock, "min_period")].append((tables["rise_constraint"].at(zero_slew), name))

    def worst(self, key):
        entries = self.figures.get(key)
        if not entries:
            return None
        pick = min if key[2] in ("output_min", "insertion_min") else max
        return pick(entries)


def port_group(name):
    return name.split("[")[0]


# VIEW AGAINST TIMED FIGURES
def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no figures {path}")
    rows = []
    groups = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "group":
                _, level, mode, corner, group = fields
                groups[(level, mode, corner)].add(group)
            elif fields[0] == "figure":
                _, level, mode, corner, group, clock, figure, value, where = fields
                rows.append((level, mode, corner, group, clock, figure, float(value), where))
    if not rows:
        fail(f"{path} holds no figure")
    return rows, groups


def compare(view_folder, figure_files):
    timed = collections.defaultdict(dict)
    declared = collections.defaultdict(set)
    for path in figure_files:
        rows, groups = read_figures(path)
        for key, names in groups.items():
            declared[key] |= names
        for level, mode, corner, group, clock, figure, value, where in rows:
            timed[(level, mode, corner)][(group, clock, figure)] = (value, where)

    missing = []
    lines = []
    for (level, mode, corner) in sorted(timed):
        # The top has a view per mode and corner, the lane one per corner for every mode.
        name = f"bsd_lane_{corner}.lib" if level == "lane" else f"bsd_top_{mode}_{corner}.lib"
        path = os.path.join(view_folder, name)
        if not os.path.isfile(path):
            fail(f"no view {path}")
        view = View(path)
        figures = timed[(level, mode, corner)]
        names = declared[(level, mode, corner)]
        view_keys = {key for key in view.figures if key[0] in names}
        if level == "lane":
            # The lane is compared on its scan ports in shift (clk_scan) and on its clocks'
            # insertion; compare_views.tcl says why.
            view_keys = {key for key in view_keys if key[2] != "min_period" and (key[1] == "clk_scan" or key[0] == key[1])}
        for key in sorted(view_keys | set(figures), key=lambda key: (key[0], key[1], FIGURES.index(key[2]))):
            group, clock, figure = key
            arc = view.worst(key)
            if key not in figures:
                missing.append(f"{mode} {corner} {group} {figure} against {clock}: no {level} path")
                continue
            if arc is None:
                missing.append(f"{mode} {corner} {group} {figure} against {clock}: no arc in the view")
                continue
            value, where = figures[key]
            difference = round(arc[0] - value, 1) + 0.0
            lines.append((mode, corner, group, clock, figure, arc[0], value, difference, arc[1], where))
        for group in sorted(names):
            if not any(key[0] == group for key in view_keys | set(figures)):
                missing.append(f"{mode} {corner} {group}: no arc and no {level} path")

    level_names = " and ".join(sorted({key[0] for key in timed}))
    print(f"{'mode':10} {'corner':6} {'group':11} {'clock':8} {'figure':13} {'view':>9} {level_names:>9} "
          f"{'view-' + level_names:>12} {'view is':12} worst view pin, worst {level_names} path")
    for mode, corner, group, clock, figure, arc, value, difference, arc_pin, where in lines:
        print(f"{mode:10} {corner:6} {group:11} {clock:8} {figure:13} {arc:9.1f} {value:9.1f} {difference:12.1f}"
              f" {reading(figure, difference):12} {arc_pin}, {where or '-'}")
    for line in missing:
        print(f"{CHECK}: {line}")
    if missing:
        fail(f"{len(missing)} figures without an arc or a path")
    largest = max(lines, key=lambda line: abs(line[7]))
    print(f"{CHECK}: PASS, {len(lines)} figures, largest difference {largest[7]:+.1f} ps "
          f"({largest[0]} {largest[1]} {largest[2]} {largest[4]})")


# ONE VIEW AGAINST ANOTHER
def compare_modes(first_path, second_path):
    first = View(first_path)
    second = View(second_path)
    first_name = os.path.basename(first_path)
    second_name = os.path.basename(second_path)
    groups = sorted({key[0] for key in first.figures} | {key[0] for key in second.figures})
    same = True
    for group in groups:
        keys = sorted({key for key in first.figures if key[0] == group} |
                      {key for key in second.figures if key[0] == group},
                      key=lambda key: (key[1], FIGURES.index(key[2])))
        for key in keys:
            first_worst = first.worst(key)
            second_worst = second.worst(key)
            if first_worst is None or second_worst is None:
                where = second_name if first_worst is None else first_name
                print(f"{group:11} {key[1]:8} {key[2]:13} only in {where}")
                same = False
                continue
            second_values = {pin: value for value, pin in second.figures[key]}
            spread = max((abs(value - second_values[pin]) for value, pin in first.figures[key]
                          if pin in second_values), default=math.inf)
            if spread > 0.05:
                same = False
            print(f"{group:11} {key[1]:8} {key[2]:13} {first_worst[0]:9.1f} {second_worst[0]:9.1f}"
                  f"  largest pin difference {spread:.1f}")
    print(f"{CHECK}: {first_name} and {second_name} {'agree' if same else 'differ'}")


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "modes":
        compare_modes(arguments[1], arguments[2])
    elif len(arguments) >= 2:
        compare(arguments[0], arguments[1:])
    else:
        fail("usage: compare_views.py VIEW_FOLDER FIGURES.tsv..., or compare_views.py modes VIEW.lib OTHER.lib")


if __name__ == "__main__":
    main(sys.argv[1:])
