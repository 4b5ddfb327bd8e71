#!/usr/bin/env python3
"""Compare the arcs of the block's timing model with those measured on its netlist and parasitics, and fail on any
difference beyond the tolerance."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class LibertyError(Exception):
    pass


def read_liberty(path):
    """Returns the library as nested groups: {"name", "args", "attributes", "groups"}."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"name": None, "args": [], "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced }")
            stack.pop()
            index += 1
        elif name == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attributes"][name] = " ".join(token.strip('"') for token in tokens[index + 2:end])
            index = end + 1
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"name": name, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attributes"][name] = args
                index = end + 1
        else:
            raise LibertyError(f"cannot read {' '.join(tokens[index:index + 4])}")
    if len(stack) != 1:
        raise LibertyError(f"group {stack[-1]['name']} is not closed")
    if len(root["groups"]) != 1 or root["groups"][0]["name"] != "library":
        raise LibertyError("no single library group")
    return root["groups"][0]


def groups(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def find_pins(group):
    """Every pin group below group, buses included."""
    found = {}
    for child in group["groups"]:
        if child["name"] == "pin":
            found[child["args"][0]] = child
        elif child["name"] in ("bus", "bundle"):
            found.update(find_pins(child))
    return found


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    """Linear in one variable, extrapolated beyond the ends as the timer does."""
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def look_up(table, templates, variables):
    """Evaluates a table at the values of its template's variables."""
    rows = [numbers(row) for row in table["attributes"]["values"]]
    template_name = table["args"][0] if table["args"] else "scalar"
    if template_name == "scalar":
        return rows[0][0]
    template = templates[template_name]
    axes = []
    for number in ("1", "2"):
        variable = template["attributes"].get(f"variable_{number}")
        if variable is None:
            break
        index = table["attributes"].get(f"index_{number}", template["attributes"].get(f"index_{number}"))
        if variable not in variables:
            raise LibertyError(f"table {template_name} depends on {variable}, which is not measured")
        axes.append((numbers(index[0]), variables[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], [row[0] for row in rows] if len(rows) > 1 else rows[0], axes[0][1])
    (first, first_point), (second, second_point) = axes
    return interpolate(first, [interpolate(second, row, second_point) for row in rows], first_point)


TIMED = ("setup_rising", "hold_rising", "setup_falling", "hold_falling", "rising_edge", "falling_edge", "combinational")


def model_value(pin, templates, row):
    """The model's value for one measured arc, or None where the model has no such arc."""
    slew = float(row["slew_ps"])
    if row["arc"] in ("setup", "hold"):
        timing_type = f"{row['arc']}_rising"
        table_name = f"{row['edge']}_constraint"
        variables = {"related_pin_transition": slew, "constrained_pin_transition": slew}
    else:
        timing_type = "rising_edge"
        table_name = f"cell_{row['edge']}"
        # The top's timer counts the pin's own capacitance into the load.
        load = float(row["load_ff"]) + float(pin["attributes"].get("capacitance", 0))
        variables = {"input_net_transition": slew, "total_output_net_capacitance": load}
    values = []
    for timing in groups(pin, "timing"):
        attributes = timing["attributes"]
        if attributes.get("related_pin") != row["clock"] or attributes.get("timing_type") != timing_type:
            continue

        # Early clock-to-output times stand in the groups with an sdf_cond.
        if row["arc"] in ("max", "min") and ("sdf_cond" in attributes) != (row["arc"] == "min"):
            continue
        for table in groups(timing, table_name):
            values.append(look_up(table, templates, variables))
    if not values:
        return None
    return min(values) if row["arc"] == "min" else max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the timing model")
    parser.add_argument("--arcs", required=True, help="the arcs measured on the netlist")
    parser.add_argument("--cell", default="dtlb")
    parser.add_argument("--tolerance", type=float, required=True, help="ps by which the model may be optimistic")
    parser.add_argument("--pessimism", type=float, required=True, help="ps by which the model may be pessimistic")
    parser.add_argument("--results", help="every arc with both values, as a table")
    parser.add_argument("--leakage", help="the netlist's leakage at the model's corner (W), which the model must carry")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        with open(args.arcs) as source:
            lines = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    except (OSError, LibertyError, ValueError) as error:
        print(f"FAIL cannot read the views: {error}")
        sys.exit(2)
    cells = [cell for cell in groups(library, "cell") if cell["args"] == [args.cell]]
    if len(cells) != 1:
        print(f"FAIL {args.liberty} has no cell {args.cell}")
        sys.exit(2)
    pins = find_pins(cells[0])
    templates = {template["args"][0]: template for template in groups(library, "lu_table_template")}
    header, rows = lines[0], [dict(zip(lines[0], line)) for line in lines[1:]]
    if not rows:
        print(f"FAIL {args.arcs} holds no arcs")
        sys.exit(2)

    # ARCS
    failures = []
    compared = []
    for row in rows:
        port = row["port"]
        if port not in pins:
            failures.append(f"{port}: no pin in the model")
            continue
        try:
            model = None if row["arc"] == "none" else model_value(pins[port], templates, row)
        except (LibertyError, KeyError, ValueError, IndexError) as error:
            failures.append(f"{port}: cannot read its {row['arc']} arc ({error})")
            continue
        arc = f"{port} {row['arc']} {row['edge']} at {row['slew_ps']} ps"
        if row["arc"] == "none":
            arcs = [timing["attributes"].get("timing_type") for timing in groups(pins[port], "timing")]
            if any(timing_type in TIMED for timing_type in arcs):
                failures.append(f"{port}: the netlist has no path at {row['slew_ps']} ps, the model has {' '.join(arcs)} arcs")
            continue
        if model is None:
            failures.append(f"{arc}: no arc to {row['clock']} in the model")
            continue
        difference = model - float(row["value_ps"])
        compared.append((port, row, model, difference))

        # A larger constraint or a later output costs the top margin only, and an earlier minimum output hides hold
        # misses there, so each side has a bound of its own.
        pessimism = -difference if row["arc"] == "min" else difference
        if pessimism > args.pessimism or -pessimism > args.tolerance:
            side = "pessimistic" if pessimism > 0 else "optimistic"
            failures.append(f"{arc}: model {model:.2f} ps, netlist {float(row['value_ps']):.2f} ps, "
                            f"difference {difference:+.2f} ps, {side}")

    # TABLE
    # One line for each port and arc, with the largest difference over both edges and slews.
    worst = {}
    for port, row, model, difference in compared:
        key = (port, row["arc"])
        if key not in worst or abs(difference) > abs(worst[key][2]):
            worst[key] = (row, model, difference)
    print(f"{'port':<18} {'clock':<8} {'arc':<6} {'edge':<5} {'slew':>5} {'netlist':>9} {'model':>9} {'diff':>7}")
    for (port, arc), (row, model, difference) in worst.items():
        print(f"{port:<18} {row['clock']:<8} {arc:<6} {row['edge']:<5} {row['slew_ps']:>5} {float(row['value_ps']):>9.2f} "
              f"{model:>9.2f} {difference:>+7.2f}")
    if args.results:
        with open(args.results, "w") as out:
            out.write("\t".join(header + ["model_ps", "difference_ps"]) + "\n")
            for port, row, model, difference in compared:
                out.write("\t".join([row[column] for column in header] + [f"{model:.3f}", f"{difference:.3f}"]) + "\n")

    # LEAKAGE
    # Within 1% of the netlist's, in the library's unit.
    if args.leakage:
        units = {"1pW": 1e-12, "1nW": 1e-9, "1uW": 1e-6, "1mW": 1e-3}
        unit = units.get(library["attributes"].get("leakage_power_unit", "").replace(" ", ""))
        model_leakage = cells[0]["attributes"].get("cell_leakage_power")
        try:
            netlist_leakage = float(open(args.leakage).read().split()[0])
        except (OSError, ValueError, IndexError) as error:
            failures.append(f"leakage: cannot read {args.leakage} ({error})")
            netlist_leakage = None
        if model_leakage is None or unit is None:
            failures.append("leakage: the model carries no cell_leakage_power in a known unit")
        elif netlist_leakage is not None:
            watts = float(model_leakage) * unit
            if abs(watts - netlist_leakage) > 0.01 * netlist_leakage:
                failures.append(f"leakage: model {watts * 1e3:.4f} mW, netlist {netlist_leakage * 1e3:.4f} mW")
            else:
                print(f"leakage: model {watts * 1e3:.4f} mW, netlist {netlist_leakage * 1e3:.4f} mW")

    for failure in failures:
        print(f"FAIL {failure}")
    largest = max((abs(difference) for *_, difference in compared), default=0.0)
    summary = f"{len(compared)} arcs at {len({row['port'] for row in rows})} ports, largest difference {largest:.2f} ps"
    if failures:
        print(f"FAIL {len(failures)} arcs of {args.liberty} differ from the netlist by more than {args.tolerance} ps "
              f"optimistic or {args.pessimism} ps pessimistic ({summary})")
        sys.exit(1)
    print(f"PASS {args.liberty} is within {args.tolerance} ps optimistic and {args.pessimism} ps pessimistic of the "
          f"netlist ({summary})")


if __name__ == "__main__":
    main()
