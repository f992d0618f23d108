"""Cells of Liberty files as the power scripts need them: pins, functions, flops, clock gates and clock pins."""

import gzip
import re
import sys


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_gate = False
        self.memory = False
        # Flop outputs that hold the complement of the bit taken at D
        self.inverting = {}
        # Clock pins with the mean energy of one transition (pJ)
        self.clock_pins = {}


def fail(message):
    sys.exit(f"{sys.argv[0].rsplit('/', 1)[-1]}: {message}")


BRACES = re.compile(r"[{}]")


def block(text, start):
    """The text between the brace at start and its partner."""
    depth = 0
    for brace in BRACES.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()]
    fail("a Liberty group is not closed")


def evaluate(function, values):
    """A Liberty function's value; every name it uses must be in values."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    expression = re.sub(r"\b1\b", " True ", re.sub(r"\b0\b", " False ", expression))
    unknown = set(re.findall(r"[A-Za-z_]\w*", expression)) - set(values) - {"not", "and", "or", "True", "False"}
    if unknown:
        fail(f"function {function} names {', '.join(sorted(unknown))}")
    return bool(eval(expression, {}, dict(values)))


def energy(pin_body):
    """Mean of the rise and fall energies of a pin's internal power, or None."""
    values = []
    for table in re.finditer(r"\b(rise_power|fall_power)\s*\([^)]*\)\s*\{", pin_body):
        found = re.search(r"\bvalues\s*\(([^)]*)\)", block(pin_body, table.end() - 1))
        if found:
            numbers = [float(number) for number in re.findall(r"[-+0-9.eE]+", found.group(1).replace('"', " "))]
            values.append(sum(numbers) / len(numbers))
    return sum(values) / len(values) if values else None


def read(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            fail(str(error))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            body = block(text, match.end() - 1)
            cell = Cell(match.group(1))
            cell.sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            cell.clock_gate = "clock_gating_integrated_cell" in body
            cell.memory = re.search(r"\bmemory\s*\(", body) is not None
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(2))
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell.clock_pins[pin.group(2)] = energy(pin_body)
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(2)] = function.group(1) if function else None
            state = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            if state and "D" in cell.inputs:
                # An output inverts when it is low after the flop has taken a 1 at D.
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", block(body, state.end() - 1))
                stored = evaluate(next_state.group(1), {pin: pin == "D" for pin in cell.inputs})
                for out, function in cell.outputs.items():
                    if function:
                        cell.inverting[out] = not evaluate(function, {state.group(1): stored, state.group(2): not stored})
            cells.setdefault(cell.name, cell)
    if not cells:
        fail("no cell in the Liberty files")
    return cells
