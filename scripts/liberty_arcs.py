# ============================================================================
# liberty_arcs.py
# Timing view arcs against the routed level
# ============================================================================

import argparse
import re
import sys

# A view may err on the safe side by more than on the other: the grade's
# net derate is left out of the view (optimistic by 5% of the wire delay),
# and at FF the clock cells take the data cells' early derate (pessimistic)
OPTIMISTIC_PS  = 3.0
PESSIMISTIC_PS = 10.0

# Sign of a difference (view minus routed) that is safe for each arc: a
# larger setup or hold requirement, a later late arrival, an earlier early one
SAFE_SIGN = {"setup": 1, "hold": 1, "late": 1, "early": -1}

# Arc kind: timing type, the table of a rising or falling pin, and whether
# the early group (the one with an sdf_cond) is meant
ARC_TABLES = {
    "setup": ("setup_rising", {"rise": "rise_constraint", "fall": "fall_constraint"}, None),
    "hold":  ("hold_rising",  {"rise": "rise_constraint", "fall": "fall_constraint"}, None),
    "late":  ("rising_edge",  {"rise": "cell_rise", "fall": "cell_fall"}, False),
    "early": ("rising_edge",  {"rise": "cell_rise", "fall": "cell_fall"}, True),
}


def groups(text, keyword):
    """Yield (argument, body) of every group KEYWORD(argument) { body }."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % re.escape(keyword), text):
        depth = 1
        at = match.end()
        while depth and at < len(text):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
            at += 1
        yield match.group(1), text[match.end():at - 1]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


def own_level(body):
    """The body without its nested groups."""
    out, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            out.append(character)
    return "".join(out)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            weight = (point - axis[low]) / (axis[low + 1] - axis[low])
            return low, low + 1, weight


def table_value(table, templates, first, second):
    template = templates.get(table["template"], {})
    index_1 = table.get("index_1", template.get("index_1"))
    index_2 = table.get("index_2", template.get("index_2"))
    values = table["values"]
    if template.get("order", [None])[0] in ("constrained_pin_transition", "total_output_net_capacitance"):
        first, second = second, first
    if index_1 is None:
        raise ValueError("table without index_1")
    if index_2 is None:
        low, high, weight = interpolate(index_1, values, first)
        return values[low] + weight * (values[high] - values[low])
    columns = len(index_2)
    grid = [values[row * columns:(row + 1) * columns] for row in range(len(index_1))]
    row_low, row_high, row_weight = interpolate(index_1, None, first)
    column_low, column_high, column_weight = interpolate(index_2, None, second)

    def along(row):
        return grid[row][column_low] + column_weight * (grid[row][column_high] - grid[row][column_low])
    return along(row_low) + row_weight * (along(row_high) - along(row_low))


def read_library(path):
    with open(path) as stream:
        text = stream.read()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        template = {}
        for index in ("index_1", "index_2"):
            match = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"" % index, body)
            if match:
                template[index] = numbers(match.group(1))
        order = [attribute(body, "variable_1"), attribute(body, "variable_2")]
        template["order"] = order
        templates[name] = template
    pins = {}
    for name, body in groups(text, "pin"):
        pins[name] = body
    return templates, pins


def find_table(templates, pin_body, arc, edge):
    timing_type, tables, early = ARC_TABLES[arc]
    for _, timing in groups(pin_body, "timing"):
        own = own_level(timing)
        if attribute(own, "timing_type") != timing_type or attribute(own, "related_pin") != "clk_core":
            continue
        if early is not None and (attribute(own, "sdf_cond") is not None) != early:
            continue
        for template, body in groups(timing, tables[edge]):
            table = {"template": template}
            for index in ("index_1", "index_2"):
                match = re.search(r"\b%s\s*\(\s*\"([^\"]*)\"" % index, body)
                if match:
                    table[index] = numbers(match.group(1))
            values = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
            if values:
                table["values"] = numbers(values.group(1).replace("\\", " "))
                return table
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a timing view's arcs with routed figures")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--optimistic", type=float, default=OPTIMISTIC_PS)
    parser.add_argument("--pessimistic", type=float, default=PESSIMISTIC_PS)
    options = parser.parse_args()

    failures = 0

    def report(ok, item, detail):
        nonlocal failures
        if not ok:
            failures += 1
        print("%-4s  %-44s %s" % ("PASS" if ok else "FAIL", item, detail))

    try:
        templates, pins = read_library(options.liberty)
        with open(options.arcs) as stream:
            rows = [line.split() for line in stream if line.strip() and not line.startswith("#")]
    except OSError as error:
        report(False, "inputs", str(error))
        rows = []
    if not rows:
        report(False, "arcs", "no routed figures in %s" % options.arcs)

    for row in rows:
        if len(row) != 8:
            report(False, "arcs line", " ".join(row))
            continue
        level, corner, arc, pin, edge, clock_slew, second, routed = row
        item = "%s %s %s %s %s" % (level, corner, arc, pin, edge)
        if pin not in pins:
            report(False, item, "pin not in the view")
            continue
        table = find_table(templates, pins[pin], arc, edge)
        if table is None or not table.get("values"):
            report(False, item, "no %s table in the view" % arc)
            continue
        # A tool that reads the view adds the output pin's own capacitance
        # (the net inside the block) to the external load
        if arc in ("late", "early"):
            second = float(second) + float(attribute(own_level(pins[pin]), "capacitance") or 0)
        try:
            view = table_value(table, templates, float(clock_slew), float(second))
        except (ValueError, IndexError) as error:
            report(False, item, "table not read: %s" % error)
            continue
        difference = view - float(routed)
        safe = difference * SAFE_SIGN[arc] >= 0
        bound = options.pessimistic if safe else options.optimistic
        report(abs(difference) <= bound, item, "view %.2f ps, routed %.2f ps, difference %+.2f ps, %s" %
               (view, float(routed), difference, "pessimistic" if safe else "optimistic"))

    print("Liberty arcs %s" % ("passed" if failures == 0 else "failed: %d items" % failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
