#!/usr/bin/env python3
"""SRAM access power from the workload's reads and writes, as the power key that the sign-off adds to each SRAM."""

import argparse
import re
import statistics
import sys
import tomllib

ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>[^"]+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
CLOCK = re.compile(r"^create_clock\s.*-period\s+(?P<period>[0-9.eE+-]+)\s.*\[get_ports\s+\{?(?P<port>[^}\]\s]+)\}?\]")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"\[]+(?:\[[^\]\s]*\])*')
RANGE = re.compile(r"^(?P<bus>\w+)\[(?P<high>\d+):(?P<low>\d+)\]$")
CAP_UNITS = {"ff": 1e-15, "pf": 1e-12}

# Each access is one rising edge with A_MEN and exactly one of A_REN and A_WEN high
ENABLES = ("A_MEN", "A_WEN", "A_REN")
STATES = {
    "read": {"A_MEN": True, "A_WEN": False, "A_REN": True},
    "write": {"A_MEN": True, "A_WEN": True, "A_REN": False},
    "enabled, idle": {"A_MEN": True, "A_WEN": False, "A_REN": False},
    "off": {"A_MEN": False, "A_WEN": False, "A_REN": False},
}
WEIGHT_TOLERANCE = 1e-3
CLOCK_TOLERANCE = 0.01
DUTY_TOLERANCE = 1e-4


class InputError(Exception):
    pass


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                group.attributes[name] = unquote(take())
                following = tokens[position:position + 2]
                if following[:1] == [";"]:
                    take()
                elif following[:1] != ["}"] and following[1:] not in ([":"], ["("]):
                    raise InputError(f"{path}: unparsed value after '{name} : {group.attributes[name]}'")
            elif mark == "(":
                args = []
                while (token := take()) != ")":
                    if token != ",":
                        args.append(unquote(token))
                if position < len(tokens) and tokens[position] == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(name, args)
                    if position < len(tokens) and tokens[position] == ";":
                        take()
            else:
                raise InputError(f"{path}: unparsed statement at '{name} {mark}'")

    root = Group("file", [])
    tokens.append("}")
    body(root)
    if position != len(tokens):
        raise InputError(f"{path}: unparsed text after a closing brace")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups, not 1")
    return libraries[0]


def energy_unit(library, path):
    """Joules of one internal power value: the capacitive load unit times the voltage unit squared."""
    try:
        value, unit = library.attributes["capacitive_load_unit"]
        volts = library.attributes["voltage_unit"]
        volt_value = float(re.fullmatch(r"([0-9.]+)\s*[mM]?V", volts).group(1))
        if volts.lower().endswith("mv"):
            volt_value *= 1e-3
        return float(value) * CAP_UNITS[unit.lower()] * volt_value ** 2
    except (KeyError, ValueError, AttributeError) as error:
        raise InputError(f"{path}: no capacitive_load_unit or voltage_unit that can be read ({error})")


def scalar(group, kind, where):
    """Energy of a rise_power or fall_power group; only scalar ones are read."""
    tables = group.children(kind)
    if not tables:
        return 0.0
    if len(tables) > 1 or tables[0].args != ["scalar"]:
        raise InputError(f"{where}: unparsed {kind} group ({','.join(tables[0].args)}), only scalar values are read")
    values = tables[0].attributes.get("values")
    try:
        (value,) = [float(item) for item in values]
    except (TypeError, ValueError):
        raise InputError(f"{where}: unparsed {kind} values {values}")
    return value


def pin_names(name, buses):
    match = RANGE.match(name)
    if match:
        high, low = int(match["high"]), int(match["low"])
        step = 1 if high >= low else -1
        return [f"{match['bus']}[{bit}]" for bit in range(low, high + step, step)]
    if name in buses:
        raise InputError(f"pin group {name} names a whole bus")
    return [name]


def cell_power(library, cell_name, path, unit):
    """Direction and internal power groups (when, rise and fall energy in J) of each pin of the cell."""
    cells = [group for group in library.children("cell") if group.args == [cell_name]]
    if len(cells) != 1:
        raise InputError(f"{path}: {len(cells)} cells named {cell_name}")
    pins = {}
    buses = {bus.args[0] for bus in cells[0].children("bus")}

    def add(group, direction):
        for name in group.args:
            for pin in pin_names(name, buses):
                entry = pins.setdefault(pin, {"direction": direction, "power": []})
                for power in group.children("internal_power"):
                    where = f"{path}: pin {pin}, internal_power when '{power.attributes.get('when', '')}'"
                    entry["power"].append({
                        "when": power.attributes.get("when"),
                        "rise": scalar(power, "rise_power", where) * unit,
                        "fall": scalar(power, "fall_power", where) * unit,
                    })

    for group in cells[0].children("pin"):
        add(group, group.attributes.get("direction"))
    for bus in cells[0].children("bus"):
        if bus.children("internal_power"):
            raise InputError(f"{path}: unparsed internal_power group on bus {bus.args[0]}")
        for group in bus.children("pin"):
            add(group, group.attributes.get("direction", bus.attributes.get("direction")))
    if not pins:
        raise InputError(f"{path}: cell {cell_name} has no pins")
    return pins


# Boolean conditions of the Liberty's when attributes

def parse_when(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&|*+()']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    def both():
        node = negation()
        while peek() in ("&", "*"):
            take()
            node = ("and", node, negation())
        return node

    def negation():
        if peek() == "!":
            take()
            return ("not", negation())
        if peek() == "(":
            take()
            node = either()
            if take() != ")":
                raise InputError(f"when '{text}': unbalanced parentheses")
            return node
        token = take() if peek() else None
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise InputError(f"when '{text}': unparsed at '{token}'")
        return ("pin", token)

    node = either()
    if position != len(tokens):
        raise InputError(f"when '{text}': unparsed at '{tokens[position]}'")
    return node


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:]))


def independent_duty(node, duty):
    """Probability of the condition with every pin taken as independent, as the sign-off's power check weighs it."""
    if node[0] == "pin":
        return duty(node[1])
    if node[0] == "not":
        return 1.0 - independent_duty(node[1], duty)
    first, second = independent_duty(node[1], duty), independent_duty(node[2], duty)
    return first * second if node[0] == "and" else first + second - first * second


def holds(node, values):
    if node[0] == "pin":
        if node[1] not in values:
            raise InputError(f"condition names {node[1]}, which is not an SRAM enable")
        return values[node[1]]
    if node[0] == "not":
        return not holds(node[1], values)
    if node[0] == "and":
        return holds(node[1], values) and holds(node[2], values)
    return holds(node[1], values) or holds(node[2], values)


# Run outputs

def read_activity(path):
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise InputError(f"{path} line {number}: unparsed activity '{line}'")
            try:
                activity[match["pin"].replace("\\", "")] = (float(match["density"]), float(match["duty"]))
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed activity '{line}'")
    if not activity:
        raise InputError(f"{path}: no pin activity")
    return activity


def read_table(path, cell):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header is {' '.join(header)}, not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            if fields[1] != cell:
                continue
            try:
                rows[fields[0]] = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number}: unparsed power in '{line.strip()}'")
    if not rows:
        raise InputError(f"{path}: no instance of {cell}")
    return rows


def read_period(path, clock_port):
    periods = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.startswith("create_clock"):
                continue
            match = CLOCK.match(line)
            if not match:
                raise InputError(f"{path} line {number}: unparsed clock '{line.strip()}'")
            if match["port"] == clock_port:
                periods.append(float(match["period"]))
    if len(periods) != 1:
        raise InputError(f"{path}: {len(periods)} clocks on port {clock_port}, not 1")
    return periods[0]


def committed_value(path, cell):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    value = config.get("power", {}).get("macro_mw", {}).get(cell)
    if not isinstance(value, (int, float)):
        raise InputError(f"{path}: no [power] macro_mw.{cell}")
    return float(value)


# Derivation

def access_groups(pins, clock_pin, path):
    """The clock pin's internal power groups whose condition names an SRAM enable, and the read and write energies."""
    if clock_pin not in pins:
        raise InputError(f"{path}: no pin {clock_pin}")
    groups = []
    for power in pins[clock_pin]["power"]:
        if power["when"] is None:
            continue
        condition = parse_when(power["when"])
        if pins_of(condition) & set(ENABLES):
            groups.append(dict(power, condition=condition))
    energies = {}
    for state, values in STATES.items():
        matching = [group for group in groups if holds(group["condition"], values)]
        if len(matching) > 1:
            raise InputError(f"{path}: {len(matching)} {clock_pin} groups hold in the {state} state")
        energies[state] = matching[0]["rise"] + matching[0]["fall"] if matching else 0.0
    for state in ("read", "write"):
        if not any(holds(group["condition"], STATES[state]) for group in groups):
            raise InputError(f"{path}: no {clock_pin} internal_power group holds in the {state} state")
    return groups, energies


def instance_figures(instance, pins, groups, energies, activity, clock_pin, frequency, run_frequency):
    def activity_of(pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise InputError(f"activity has no pin {key}")
        return activity[key]

    def duty(pin):
        return activity_of(pin)[1]

    enable = {pin: duty(pin) for pin in ENABLES}
    clock_density = activity_of(clock_pin)[0]
    reads, writes = enable["A_REN"], enable["A_WEN"]
    idle = enable["A_MEN"] - reads - writes
    chance = {"read": reads, "write": writes, "enabled, idle": max(idle, 0.0), "off": 1.0 - enable["A_MEN"]}

    # Full power: one rising and one falling clock edge a cycle
    derived = frequency * sum(chance[state] * energies[state] for state in STATES)

    # The check's own weighting, at the evaluated clock
    check_density = clock_density * frequency / run_frequency
    check_access = sum((group["rise"] + group["fall"]) / 2 * independent_duty(group["condition"], duty)
                       for group in groups) * check_density

    # Every input pin's internal power as the check adds it up, at the run's own activity
    rebuilt = 0.0
    for pin, entry in pins.items():
        energy = [(power["rise"] + power["fall"]) / 2 for power in entry["power"]]
        if not any(energy):
            continue
        if entry["direction"] != "input":
            raise InputError(f"{pin} is an {entry['direction']} with internal power, which is not read here")
        density = activity_of(pin)[0]
        for power, value in zip(entry["power"], energy):
            weight = 1.0 if power["when"] is None else independent_duty(parse_when(power["when"]), duty)
            rebuilt += value * weight * density

    return {
        "reads": reads, "writes": writes, "idle": idle, "men": enable["A_MEN"],
        "clock_density": clock_density, "derived": derived, "check_access": check_access,
        "rebuilt": rebuilt, "key": derived - check_access,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="the power check's activity.tcl")
    parser.add_argument("--power-table", required=True, help="the power check's instances.tsv")
    parser.add_argument("--liberty", required=True, help="the SRAM Liberty that the power check read")
    parser.add_argument("--sdc", required=True, help="the power check's mode SDC, for the run's clock period")
    parser.add_argument("--cell", required=True, help="SRAM cell name")
    parser.add_argument("--clock", default="clk", help="clock port of the level")
    parser.add_argument("--clock-pin", default="A_CLK", help="SRAM clock pin")
    parser.add_argument("--period-ns", type=float, help="evaluate at this period instead of the run's")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw key must equal the derived value")
    arguments = parser.parse_args()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        passed += ok
        failed += not ok

    try:
        library = parse_liberty(arguments.liberty)
        unit = energy_unit(library, arguments.liberty)
        pins = cell_power(library, arguments.cell, arguments.liberty, unit)
        groups, energies = access_groups(pins, arguments.clock_pin, arguments.liberty)
        activity = read_activity(arguments.activity)
        table = read_table(arguments.power_table, arguments.cell)
        run_period = read_period(arguments.sdc, arguments.clock)
        committed = committed_value(arguments.config, arguments.cell) if arguments.config else None
        period = arguments.period_ns or run_period
        frequency = 1e9 / period
        figures = {name: instance_figures(name, pins, groups, energies, activity, arguments.clock_pin, frequency,
                                          1e9 / run_period)
                   for name in sorted(table)}
    except (InputError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    print(f"Liberty {library.args[0]} ({arguments.liberty}), cell {arguments.cell}")
    for state in STATES:
        matching = [group["when"] for group in groups if holds(group["condition"], STATES[state])]
        print(f"  {state:14s} {energies[state] * 1e12:9.4f} pJ  {arguments.clock_pin} when \"{matching[0] if matching else 'none'}\"")
    print(f"  {len(groups)} {arguments.clock_pin} groups conditioned on {', '.join(ENABLES)} make up the access part")
    if arguments.period_ns:
        print(f"Evaluated at {period:.3f} ns, the run's clock is {run_period:.3f} ns: reads and writes are taken "
              f"per cycle, and the check's clock pin power scales with the clock")
    print()

    for name, figure in figures.items():
        run_frequency = figure["clock_density"] / 2
        item(abs(run_frequency * run_period * 1e-9 - 1) <= CLOCK_TOLERANCE,
             f"{name} clock: {arguments.clock_pin} toggles at {run_frequency / 1e6:.3f} MHz, "
             f"{arguments.clock} is {1e3 / run_period:.3f} MHz ({run_period:.3f} ns)")
        item(figure["idle"] >= -DUTY_TOLERANCE and figure["reads"] > 0 and figure["writes"] > 0,
             f"{name} enables: A_MEN {figure['men']:.6f} against A_REN {figure['reads']:.6f} + "
             f"A_WEN {figure['writes']:.6f}")
        internal = table[name][0]
        item(abs(figure["rebuilt"] - internal) <= WEIGHT_TOLERANCE * internal,
             f"{name} weighting: internal power {figure['rebuilt'] * 1e3:.6f} mW from the Liberty and the activity, "
             f"{internal * 1e3:.6f} mW in the power table")

    print()
    print(f"{'instance':34s} {'reads':>9s} {'writes':>9s} {'full mW':>9s} {'check mW':>9s} {'key mW':>9s} "
          f"{'table mW':>9s}")
    for name, figure in figures.items():
        print(f"{name:34s} {figure['reads']:9.6f} {figure['writes']:9.6f} {figure['derived'] * 1e3:9.4f} "
              f"{figure['check_access'] * 1e3:9.4f} {figure['key'] * 1e3:9.4f} {table[name][3] * 1e3:9.4f}")
    print("reads and writes a cycle; full: access power from them; check: the same A_CLK groups as the check "
          "weighs them; table: the SRAM's total in the power table")
    keys = [figure["key"] * 1e3 for figure in figures.values()]
    value = statistics.fmean(keys)
    print(f"macro_mw.{arguments.cell} = {value:.3f}  ({value:.5f} mW as the mean of {len(keys)}, spread {max(keys) - min(keys):.5f} mW, "
          f"at {period:.3f} ns)")
    print()

    if committed is not None:
        item(f"{committed:.3f}" == f"{value:.3f}",
             f"committed: {arguments.config} has macro_mw {committed:.3f}, derived {value:.3f}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
