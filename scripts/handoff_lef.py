"""Reader for the block's abstract LEF: outline, pins, their shapes and layers."""

import re


class LefError(Exception):
    pass


def _statements(text):
    """Tokens of the LEF, comments removed, as a flat list."""
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def _until_semicolon(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def _read_port(tokens, index):
    """Shapes of one PORT up to its END, as (layer, x0, y0, x1, y1)."""
    shapes = []
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            return shapes, index + 1
        statement, index = _until_semicolon(tokens, index)
        if word == "LAYER":
            layer = statement[1]
        elif word == "RECT":
            numbers = statement[1:]
            if numbers[0] == "MASK":
                numbers = numbers[2:]
            if layer is None or len(numbers) != 4:
                raise LefError(f"RECT without a layer or with {len(numbers)} numbers")
            x0, y0, x1, y1 = (float(value) for value in numbers)
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "POLYGON":
            numbers = [float(value) for value in statement[1:] if value != "MASK"]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    raise LefError("PORT without END")


def _read_pin(tokens, index, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if index + 1 >= len(tokens) or tokens[index + 1] != name:
                raise LefError(f"pin {name} ends with END {tokens[index + 1:index + 2]}")
            return pin, index + 2
        if word == "PORT":
            shapes, index = _read_port(tokens, index + 1)
            pin["shapes"].extend(shapes)
            continue
        statement, index = _until_semicolon(tokens, index)
        if word == "DIRECTION":
            pin["direction"] = statement[1]
        elif word == "USE":
            pin["use"] = statement[1]
    raise LefError(f"pin {name} without END")


def _skip_block(tokens, index):
    """Skips an OBS or similar group up to its bare END."""
    while index < len(tokens):
        if tokens[index] == "END":
            return index + 1
        _, index = _until_semicolon(tokens, index)
    raise LefError("group without END")


def _read_macro(tokens, index, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}}
    while index < len(tokens):
        word = tokens[index]
        if word == "END":
            if tokens[index + 1] != name:
                raise LefError(f"macro {name} ends with END {tokens[index + 1]}")
            return macro, index + 2
        if word == "PIN":
            pin_name = tokens[index + 1]
            if pin_name in macro["pins"]:
                raise LefError(f"pin {pin_name} appears twice")
            macro["pins"][pin_name], index = _read_pin(tokens, index + 2, pin_name)
            continue
        if word == "OBS":
            index = _skip_block(tokens, index + 1)
            continue
        statement, index = _until_semicolon(tokens, index)
        if word == "SIZE":
            if len(statement) != 4 or statement[2] != "BY":
                raise LefError(f"SIZE of {name} reads {' '.join(statement)}")
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif word == "ORIGIN":
            macro["origin"] = (float(statement[1]), float(statement[2]))
        elif word == "CLASS":
            macro["class"] = " ".join(statement[1:])
    raise LefError(f"macro {name} without END")


def read_macros(path):
    """Every MACRO of a LEF file, by name."""
    with open(path) as handle:
        tokens = _statements(handle.read())
    macros = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            name = tokens[index + 1]
            macros[name], index = _read_macro(tokens, index + 2, name)
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            _, index = _until_semicolon(tokens, index)
        elif word == "UNITS":
            index = _skip_block(tokens, index + 1) + 1
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            index += 2
        else:
            raise LefError(f"unexpected {word} at token {index}")
    return macros


def read_block(path, top):
    """The abstract of one block: its MACRO must be the only one in the file, with a SIZE."""
    macros = read_macros(path)
    if list(macros) != [top]:
        raise LefError(f"{path} holds the macros {sorted(macros)}, expected only {top}")
    block = macros[top]
    if block["size"] is None:
        raise LefError(f"{top} has no SIZE")
    for name, pin in block["pins"].items():
        if not pin["shapes"]:
            raise LefError(f"pin {name} has no shape")
        if pin["direction"] is None:
            raise LefError(f"pin {name} has no DIRECTION")
    return block


def edge_of(shape, size, tolerance=0.001):
    """The die edge that a pin shape touches: north, south, east, west, or None."""
    _, x0, y0, x1, y1 = shape
    width, height = size
    if y1 >= height - tolerance:
        return "north"
    if y0 <= tolerance:
        return "south"
    if x1 >= width - tolerance:
        return "east"
    if x0 <= tolerance:
        return "west"
    return None


def split_bit(name):
    """('ref_in_data', 7) for ref_in_data[7], (name, None) for a scalar."""
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None
