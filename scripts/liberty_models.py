# ============================================================================
# liberty_models.py  Zero-delay Verilog cell models from Liberty functions
# ============================================================================

import itertools
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
def read_liberty(path):
    """The cells of a Liberty file by name."""
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attrs[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:close] if arg != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attrs[token] = args
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    cells = {}
    for library in root.find("library"):
        for cell in library.find("cell"):
            cells[cell.args[0]] = cell
    return cells


# ----------------------------------------------------------------------------
# Boolean functions
# ----------------------------------------------------------------------------
class Expression:
    """Liberty function syntax to a fully bracketed Verilog expression."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def verilog(self):
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()} in function")
        return result

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", "^", ")", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.parse_unary()})"
        result = self.parse_primary()
        while self.peek() == "'":
            self.take()
            result = f"(~{result})"
        return result

    def parse_primary(self):
        token = self.take()
        if token == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced brackets in function")
            return result
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token} in function")
        return token


def verilog_of(function):
    return Expression(function).verilog()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def table_outcome(rows, given):
    """Next state of a state table for inputs in 0, 1 and x: L, H, N (hold),
    N+L or N+H (hold or that value) or X, over every completion of the x inputs."""
    outcomes = set()
    unknown = [index for index, value in enumerate(given) if value == "x"]
    for completion in itertools.product("01", repeat=len(unknown)):
        values = list(given)
        for index, value in zip(unknown, completion):
            values[index] = value
        following = "N"
        for pattern, result in rows:
            if all(want == "-" or {"L": "0", "H": "1"}[want] == value for want, value in zip(pattern, values)):
                following = result
                break
        outcomes.add(following)
    if len(outcomes) == 1:
        return outcomes.pop()
    if outcomes in ({"N", "L"}, {"N", "H"}):
        return "N+" + (outcomes - {"N"}).pop()
    return "X"


def cell_model(name, cell, power_on=None, pessimistic=False):
    """A zero-delay model of one cell: functions, flip-flops, latches and state tables.

    A reset that is asserted from time zero gives its flop no edge. power_on
    names a global bit that the caller declares and raises once at the start,
    and gates the flops' clear and preset, so that such a flop takes its reset
    state then.

    A pessimistic model never gives a known state that an unknown input could
    change: a flop clocked by an edge through x, a latch open on an unknown
    enable and a state table row that an unknown input may select all leave
    x unless every choice gives the same value.
    """
    pins = [pin for pin in cell.find("pin") if pin.attrs.get("direction") != "internal"]
    ports = [pin.args[0] for pin in pins]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in pins:
        direction = pin.attrs.get("direction", "input")
        lines.append(f"  {direction} {pin.args[0]};")

    for flop in cell.find("ff"):
        state, inverse = flop.args[0], flop.args[1] if len(flop.args) > 1 else None
        clear, preset = flop.attrs.get("clear"), flop.attrs.get("preset")
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire {state}_clock = {verilog_of(flop.attrs['clocked_on'])};")
        events = [f"posedge {state}_clock"]
        gate = f" & {power_on}" if power_on else ""
        if clear:
            lines.append(f"  wire {state}_clear = {verilog_of(clear)}{gate};")
            events.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"  wire {state}_preset = {verilog_of(preset)}{gate};")
            events.append(f"posedge {state}_preset")
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if clear:
            branches.append(f"if ({state}_clear) {state} <= 1'b0;")
        if preset:
            branches.append(f"if ({state}_preset) {state} <= 1'b1;")
        following = verilog_of(flop.attrs['next_state'])
        if pessimistic:
            asynchronous = [f"{state}_{kind} !== 1'b0" for kind, given in (("clear", clear), ("preset", preset)) if given]
            if asynchronous:
                branches.append(f"if ({' || '.join(asynchronous)}) {state} <= 1'bx;")
            branches.append(f"if ({state}_clock !== 1'b1) {state} <= ({state} === {following}) ? {state} : 1'bx;")
        branches.append(f"{state} <= {following};")
        lines.append("    " + "\n    else ".join(branches))

    for latch in cell.find("latch"):
        state, inverse = latch.args[0], latch.args[1] if len(latch.args) > 1 else None
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        lines.append("  always_latch")
        branches = []
        if latch.attrs.get("clear"):
            branches.append(f"if ({verilog_of(latch.attrs['clear'])}) {state} = 1'b0;")
        if latch.attrs.get("preset"):
            branches.append(f"if ({verilog_of(latch.attrs['preset'])}) {state} = 1'b1;")
        enable, data = verilog_of(latch.attrs['enable']), verilog_of(latch.attrs['data_in'])
        branches.append(f"if ({enable}) {state} = {data};")
        if pessimistic:
            branches.append(f"if ({enable} !== 1'b0 && {state} !== {data}) {state} = 1'bx;")
        lines.append("    " + "\n    else ".join(branches))

    # A state table row holds the state where its next state is N, so the
    # table becomes a latch.
    for table in cell.find("statetable"):
        inputs, states = table.args[0].split(), table.args[1].split()
        if len(states) != 1:
            raise ValueError(f"{name}: state table with {len(states)} states")
        state = states[0]
        rows = []
        for row in table.attrs["table"].split(","):
            given, current, following = (field.split() for field in row.split(":"))
            if len(given) != len(inputs) or current != ["-"] or len(following) != 1:
                raise ValueError(f"{name}: state table row '{row.strip()}' is not supported")
            if following[0] not in ("L", "H", "N"):
                raise ValueError(f"{name}: state table output {following[0]} is not supported")
            rows.append((given, following[0]))
        lines.append(f"  reg {state};")
        lines.append("  always_latch")
        if pessimistic:
            # Every combination of 0, 1 and x is listed, so only a z input
            # reaches the default.
            lines.append(f"    case ({{{', '.join(inputs)}}})")
            for given in itertools.product("01x", repeat=len(inputs)):
                outcome = table_outcome(rows, given)
                item = f"      {len(inputs)}'b{''.join(given)}:"
                if outcome in ("L", "H"):
                    lines.append(f"{item} {state} = 1'b{int(outcome == 'H')};")
                elif outcome == "N":
                    lines.append(f"{item} ;")
                elif outcome == "X":
                    lines.append(f"{item} {state} = 1'bx;")
                else:
                    value = int(outcome[-1] == "H")
                    lines.append(f"{item} {state} = ({state} === 1'b{value}) ? 1'b{value} : 1'bx;")
            lines.append(f"      default: {state} = 1'bx;")
        else:
            lines.append(f"    casez ({{{', '.join(inputs)}}})")
            for given, following in rows:
                pattern = "".join({"L": "0", "H": "1"}.get(value, "?") for value in given)
                if following in ("L", "H"):
                    lines.append(f"      {len(inputs)}'b{pattern}: {state} = 1'b{int(following == 'H')};")
            lines.append("      default: ;")
        lines.append("    endcase")

    for pin in pins:
        function = pin.attrs.get("function") or pin.attrs.get("state_function")
        if pin.attrs.get("direction") in ("output", "inout") and function:
            lines.append(f"  assign {pin.args[0]} = {verilog_of(function)};")
        elif pin.attrs.get("direction") in ("output", "inout"):
            raise ValueError(f"{name}: output {pin.args[0]} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def empty_model(name, ports):
    """A cell without a function, such as a filler, corner or bond pad."""
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {port};" for port in ports]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
