import bisect
import gzip
import re

from lane_def import CheckError

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise CheckError(f"{path}: cannot read the Liberty text at {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(0)
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise CheckError(f"{path}: cannot read the Liberty text at {text[position:position + 40]!r}")


def _unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read(path):
    """The library group of a Liberty file, with every group, attribute and complex attribute."""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tokens = list(_tokens(text, path))
    stack = []
    top = None
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index] != value:
            found = tokens[index] if index < len(tokens) else "the end of the file"
            raise CheckError(f"{path}: expected {value!r} but found {found!r} near token {index}")
        index += 1

    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: a closing brace without a group")
            index += 1
            done = stack.pop()
            if not stack:
                top = done
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        name = token
        index += 1
        if index >= len(tokens):
            raise CheckError(f"{path}: the file ends after {name!r}")
        if tokens[index] == ":":
            index += 1
            value = []
            while index < len(tokens) and tokens[index] != ";":
                if tokens[index] in ("{", "}"):
                    raise CheckError(f"{path}: attribute {name} does not end before a brace, near token {index}")
                value.append(_unquote(tokens[index]))
                index += 1
            expect(";")
            if not stack:
                raise CheckError(f"{path}: attribute {name} outside every group")
            stack[-1].attributes[name] = " ".join(value)
        elif tokens[index] == "(":
            index += 1
            arguments = []
            while index < len(tokens) and tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(_unquote(tokens[index]))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index] == "{":
                index += 1
                group = Group(name, arguments)
                if stack:
                    stack[-1].groups.append(group)
                elif top is not None:
                    raise CheckError(f"{path}: a second group {name} after the library")
                stack.append(group)
            else:
                expect(";")
                if not stack:
                    raise CheckError(f"{path}: attribute {name} outside every group")
                stack[-1].complex.setdefault(name, []).append(arguments)
        else:
            raise CheckError(f"{path}: cannot read {name!r} followed by {tokens[index]!r}")
    if stack or top is None or top.kind != "library":
        raise CheckError(f"{path}: the library group is not closed")
    return top


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A lookup table of one or two variables, read as the Liberty library defines it."""

    def __init__(self, group, templates):
        template = templates.get(group.names[0]) if group.names else None
        if group.names and group.names[0] != "scalar" and template is None:
            raise CheckError(f"table {group.kind} uses template {group.names[0]}, which the library does not define")
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                continue
            own = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            if not own:
                raise CheckError(f"table {group.kind} has no index_{number}")
            self.variables.append(variable)
            self.indices.append(numbers(own[0][0]))
        rows = group.complex.get("values")
        if not rows:
            raise CheckError(f"table {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        if len(self.variables) > 2:
            raise CheckError(f"table {group.kind} has {len(self.variables)} variables, which the check does not read")
        expected_rows = len(self.indices[0]) if len(self.variables) == 2 else 1
        expected_columns = len(self.indices[-1]) if self.variables else 1
        if len(self.values) != expected_rows or any(len(row) != expected_columns for row in self.values):
            raise CheckError(f"table {group.kind} does not match the size of its index")

    def at(self, point):
        """The value at {variable: value}, by linear interpolation between the index points."""
        if not self.variables:
            return self.values[0][0]
        for variable in self.variables:
            if variable not in point:
                raise CheckError(f"no value given for {variable}")
        if len(self.variables) == 1:
            return _line(self.indices[0], self.values[0], point[self.variables[0]])
        column = [_line(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return _line(self.indices[0], column, point[self.variables[0]])


def _line(index, values, x):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


def templates(library):
    return {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}


def cell(library, name):
    found = [group for group in library.children("cell") if group.names and group.names[0] == name]
    if len(found) != 1:
        raise CheckError(f"library {library.names[0]} has {len(found)} cells named {name}")
    return found[0]


def pins(cell_group):
    """Every pin of a cell by bit name; a bus pin is taken apart only where its bits stand as pins."""
    found = {}
    for group in cell_group.groups:
        if group.kind == "pin":
            for name in group.names:
                found[name] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                for name in pin.names:
                    found[name] = pin
    return found
