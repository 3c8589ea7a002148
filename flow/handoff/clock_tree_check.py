import argparse
import re
import sys

# Every arc of a model passes a register whose clock arrives between the clock pin's
# min_clock_tree_path and max_clock_tree_path. A clock-to-output arc then takes at least the
# minimum, a hold arc at most the maximum plus the register's own hold time and the hold
# uncertainty (8 ps), and a setup arc at least the negated maximum plus the register's most
# negative setup time. The margins are the largest hold and the most negative setup of the
# kit's sequential cells and the SRAM views at each corner (74, 53 and 50 ps of hold, -57,
# -41 and -27 ps of setup at SS, TT and FF).
HOLD_MARGIN = {"slow": 82.0, "typical": 61.0, "fast": 58.0}
SETUP_MARGIN = {"slow": 57.0, "typical": 41.0, "fast": 27.0}

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
TABLES = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# LIBERTY
def tokens(text, path):
    found = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unparsed text {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word, line))
        line += word.count("\n")
        position = match.end()
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    with open(path) as file:
        words = tokens(file.read(), path)
    index = 0

    def peek():
        return words[index][0] if index < len(words) else None

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            raise LibertyError(f"{path}: unexpected end of file")
        word, line = words[index]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def statements(group):
        while peek() != "}":
            name, line = take()
            if name in "{}();:,":
                raise LibertyError(f"{path}:{line}: unexpected {name!r}")
            if peek() == ":":
                take(":")
                value, value_line = take()
                # The end of the line may close a simple attribute (area : 7082.747).
                if peek() == ";":
                    take(";")
                elif index < len(words) and words[index][1] == value_line:
                    raise LibertyError(f"{path}:{value_line}: expected ';' after {name}")
                group.attributes[name] = unquote(value)
                continue
            take("(")
            args = []
            while peek() != ")":
                word, _ = take()
                if word != ",":
                    args.append(unquote(word))
            take(")")
            if peek() == "{":
                take("{")
                child = Group(name, args, line)
                statements(child)
                take("}")
                group.groups.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.attributes[name] = args

    kind, line = take()
    if kind != "library":
        raise LibertyError(f"{path}:{line}: expected a library group, found {kind!r}")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group(kind, [unquote(name)], line)
    statements(library)
    take("}")
    if index != len(words):
        raise LibertyError(f"{path}:{words[index][1]}: text after the library group")
    return library


def numbers(table, path):
    values = table.attributes.get("values")
    if not values:
        raise LibertyError(f"{path}:{table.line}: {table.kind} has no values")
    try:
        return [float(value) for row in values for value in row.split(",")]
    except ValueError:
        raise LibertyError(f"{path}:{table.line}: unparsed values {values}")


def pins(cell):
    for pin in cell.children("pin"):
        yield pin, pin.children("timing")
    for bus in cell.children("bus"):
        shared = bus.children("timing")
        for pin in bus.children("pin"):
            yield pin, shared + pin.children("timing")


# MODEL
class Model:
    def __init__(self, path, failures):
        self.path = path
        library = parse(path)
        if library.attributes.get("time_unit") != "1ps":
            raise LibertyError(f"{path}: time unit {library.attributes.get('time_unit')!r}, expected 1ps")
        self.corner = library.name().rsplit("_", 1)[-1]
        if self.corner not in HOLD_MARGIN:
            raise LibertyError(f"{path}: library {library.name()} names no corner of {sorted(HOLD_MARGIN)}")
        cells = library.children("cell")
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells, expected one")
        self.cell = cells[0].name()
        # {pin: {"min" or "max": {"rise" or "fall": ps}}}
        self.trees = {}
        self.arcs = []
        for pin, timings in pins(cells[0]):
            name = pin.name()
            figures = {}
            for timing in timings:
                kind = timing.attributes.get("timing_type", "combinational")
                side = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(kind)
                if not side:
                    self.arcs.append((name, kind, timing))
                    continue
                if side in figures:
                    failures.append(f"{path}: {name} has two {kind} groups")
                figures[side] = {}
                for edge in ("rise", "fall"):
                    tables = timing.children(f"cell_{edge}")
                    values = numbers(tables[0], path) if len(tables) == 1 else []
                    if len(values) != 1:
                        raise LibertyError(f"{path}:{timing.line}: {name} {kind} has no scalar cell_{edge}")
                    figures[side][edge] = values[0]
            if pin.attributes.get("clock") == "true":
                missing = {"min", "max"} - set(figures)
                if missing:
                    failures.append(f"{path}: clock pin {name} has no {' and no '.join(sorted(missing))}_clock_tree_path")
                else:
                    self.trees[name] = figures
            elif figures:
                failures.append(f"{path}: {name} is no clock pin but has a clock tree path")
        if not self.trees:
            failures.append(f"{path}: no clock pin with clock tree paths")


# TREE PATHS AGAINST THE ARCS
def check_model(model, failures):
    path = model.path
    judged = 0
    others = 0
    for clock, figures in sorted(model.trees.items()):
        print(f"{path}: {clock} min_clock_tree_path {figures['min']['rise']:.1f}/{figures['min']['fall']:.1f} ps, "
              f"max_clock_tree_path {figures['max']['rise']:.1f}/{figures['max']['fall']:.1f} ps (rise/fall)")
        for edge in ("rise", "fall"):
            if figures["min"][edge] > figures["max"][edge]:
                failures.append(f"{path}: {clock} {edge} min_clock_tree_path {figures['min'][edge]:.1f} ps "
                                f"is above max_clock_tree_path {figures['max'][edge]:.1f} ps")

    hold_margin = HOLD_MARGIN[model.corner]
    setup_margin = SETUP_MARGIN[model.corner]
    latest_output = {}
    for name, kind, timing in model.arcs:
        clock = timing.attributes.get("related_pin")
        if clock is None:
            failures.append(f"{path}:{timing.line}: {name} has a {kind} arc without a related pin")
            continue
        if clock not in model.trees:
            others += 1
            continue
        if kind not in TABLES:
            failures.append(f"{path}:{timing.line}: {name} has a {kind} arc from {clock}, which the check does not judge")
            continue
        values = [value for table in TABLES[kind] for group in timing.children(table) for value in numbers(group, path)]
        if not values:
            raise LibertyError(f"{path}:{timing.line}: {name} {kind} arc without tables")
        earliest = min(model.trees[clock]["min"].values())
        latest = max(model.trees[clock]["max"].values())
        if kind == "rising_edge":
            if min(values) < earliest:
                failures.append(f"{path}: {name} leaves {min(values):.1f} ps after {clock}, "
                                f"before its earliest register clock ({earliest:.1f} ps)")
            share = min(values) - latest
            if clock not in latest_output or share > latest_output[clock][0]:
                latest_output[clock] = (share, name)
        elif kind == "hold_rising":
            if max(values) > latest + hold_margin:
                failures.append(f"{path}: {name} must hold {max(values):.1f} ps after {clock}, later than its latest "
                                f"register clock ({latest:.1f} ps) and {hold_margin:.0f} ps of hold")
        elif min(values) < -latest - setup_margin:
            failures.append(f"{path}: {name} may arrive {-min(values):.1f} ps after {clock}, later than its latest "
                            f"register clock ({latest:.1f} ps) and {setup_margin:.0f} ps of negative setup")
        judged += 1
    for clock, (share, name) in sorted(latest_output.items()):
        print(f"{path}: {clock} outputs leave at most {share:.1f} ps after the latest register clock ({name}, least load)")
    print(f"{path}: {judged} arcs judged, {others} related to other pins")


def main():
    parser = argparse.ArgumentParser(description="Clock tree paths of timing models against their own arcs.")
    parser.add_argument("--nested", action="append", default=[], metavar="OUTER/PIN:INNER/PIN",
                        help="a clock pin whose tree holds the registers behind a clock pin of an inner block")
    parser.add_argument("models", nargs="+")
    options = parser.parse_args()

    failures = []
    models = []
    for path in options.models:
        try:
            model = Model(path, failures)
            check_model(model, failures)
            models.append(model)
        except (LibertyError, OSError) as error:
            failures.append(str(error))

    # NESTED LEVELS
    # The outer tree reaches the inner block's clock pin no earlier than the clock edge, so
    # its latest register is no earlier than the inner one's.
    trees = {(model.corner, model.cell): model.trees for model in models}
    for nest in options.nested:
        (outer, outer_pin), (inner, inner_pin) = (part.split("/") for part in nest.split(":"))
        for corner in sorted({model.corner for model in models if model.cell == outer}):
            outside = trees[(corner, outer)].get(outer_pin)
            inside = trees.get((corner, inner), {}).get(inner_pin)
            if outside is None or inside is None:
                failures.append(f"{corner}: no clock tree paths at {outer}/{outer_pin} or {inner}/{inner_pin} to compare")
                continue
            for edge in ("rise", "fall"):
                if outside["max"][edge] < inside["max"][edge]:
                    failures.append(f"{corner}: {outer}/{outer_pin} {edge} max_clock_tree_path {outside['max'][edge]:.1f} ps "
                                    f"is below that of {inner}/{inner_pin} ({inside['max'][edge]:.1f} ps), whose registers it holds")

    for failure in failures:
        print(f"CLOCK TREE FAIL: {failure}")
    if failures or len(models) != len(options.models):
        return 1
    print(f"CLOCK TREE PASS: {len(models)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
