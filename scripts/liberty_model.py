# ============================================================================
# liberty_model.py
# Reader of the block's timing models: pins and scalar or one-dimensional arcs
# ============================================================================

import re
from pathlib import Path

VALUE_GROUPS = ["rise_constraint", "fall_constraint", "cell_rise", "cell_fall"]


def statements(text):
    buffer = []
    depth = 0
    quoted = False
    for character in re.sub(r"/\*.*?\*/", "", text, flags=re.S):
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "(":
            depth += 1
        elif not quoted and character == ")":
            depth -= 1
        elif not quoted and depth == 0 and (character in "{};" or character == "\n" and ":" in "".join(buffer)):
            yield "".join(buffer).strip(), character
            buffer = []
            continue
        buffer.append(character)
    if "".join(buffer).strip() or depth or quoted:
        raise ValueError("the file ends inside a statement")


def parse(text):
    root = {"name": "root", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    for statement, end in statements(text):
        if end == "{":
            match = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, flags=re.S)
            if not match:
                raise ValueError(f"group without a name: {statement[:60]}")
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif end == "}":
            if statement or len(stack) == 1:
                raise ValueError(f"unexpected text or brace at {statement[:60]}")
            stack.pop()
        elif ":" in statement:
            key, value = statement.split(":", 1)
            stack[-1]["attributes"][key.strip()] = value.strip().strip('"')
        elif statement:
            match = re.fullmatch(r"(\w+)\s*\((.*)\)", statement, flags=re.S)
            if not match:
                raise ValueError(f"statement of an unknown form: {statement[:60]}")
            stack[-1]["attributes"][match.group(1)] = match.group(2)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(argument):
    return [float(value) for value in argument.replace('"', "").replace("\\", "").split(",") if value.strip()]


def table_value(table, load):
    values = numbers(table["attributes"]["values"])
    if len(values) == 1:
        return values[0]
    points = numbers(table["attributes"]["index_1"])
    if len(points) != len(values):
        raise ValueError("a table holds more than one dimension")
    for index in range(len(points) - 1):
        low, high = points[index], points[index + 1]
        if load <= high or index == len(points) - 2:
            return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def pins_of(group):
    for child in group["groups"]:
        if child["name"] == "pin":
            yield child
        elif child["name"] == "bus":
            yield from pins_of(child)


def read_model(path, load):
    if not Path(path).is_file():
        raise ValueError(f"{path} missing")
    library = parse(Path(path).read_text())
    cells = [group for library_group in library["groups"] for group in library_group["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    arcs = {}
    for pin in pins_of(cells[0]):
        pins[pin["args"]] = pin["attributes"].get("direction")
        for timing in pin["groups"]:
            if timing["name"] != "timing":
                continue
            kind = timing["attributes"].get("timing_type")
            related = timing["attributes"].get("related_pin", pin["args"])
            for table in timing["groups"]:
                if table["name"] in VALUE_GROUPS:
                    arcs[(pin["args"], related, kind, table["name"])] = table_value(table, load)
    if not pins:
        raise ValueError(f"{path} has no pins")
    return pins, arcs
