#!/usr/bin/env python3
# ==========================================================================
# engine_unreset.py  Engine registers without a reset, as a testbench include
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path

# The engine's units, as polcalock_core instantiates them
ENGINE_UNITS = {
    "agc", "cell_manager", "correlator_lane", "decimator", "history_bank", "history_reader",
    "history_writer", "kalman_filter", "peak_detector", "reference_sequencer", "tracker",
    "window_rotator",
}

# rst_n alone resets the cell state's arbiter, so the engine reset leaves it alone
CORE_DOMAIN = {"state_arbiter"}

KEYWORDS = set("""
    always always_comb always_ff always_latch and assert assign assume automatic begin bit break byte case
    casex casez cover default disable do else end endcase endfunction endgenerate endmodule endpackage
    endtask enum final for foreach forever function generate genvar if iff import initial inout input int
    integer localparam logic longint module negedge or output package packed parameter posedge priority
    property real reg repeat return shortint signed struct task typedef unique unique0 unsigned var void
    while wire
""".split())

TYPE_WORDS = {"logic", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "wire", "var"}


class RtlError(Exception):
    pass


# ==========================================================================
# Source text
# ==========================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ](?![\w'])|\d[\d_]*(?:\.\d+)?)
  | (?P<name>\$?[A-Za-z_][\w$]*)
  | (?P<operator><<<=|>>>=|<<<|>>>|===|!==|==\?|!=\?|<<=|>>=|\+:|-:|::|<=|>=|==|!=|&&|\|\||<<|>>|\*\*|\+\+|--
                 |\+=|-=|\*=|/=|&=|\|=|\^=|->|'\{|'\(|[-+*/%<>=!~&|^?:;,.()\[\]{}#@'])
""", re.VERBOSE)


def read_source(path, include_dirs):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*\s*[A-Za-z_][^*]*\*\)", " ", text)
    lines = []
    for line in text.split("\n"):
        directive = re.match(r"\s*`(\w+)\s*(.*)", line)
        if not directive:
            lines.append(line)
        elif directive[1] == "include":
            name = directive[2].strip().strip('"')
            found = [folder / name for folder in include_dirs if (folder / name).exists()]
            if not found:
                raise RtlError(f"{path}: include {name} not found")
            lines.append(read_source(found[0], include_dirs))
        elif directive[1] == "timescale":
            lines.append("")
        else:
            raise RtlError(f"{path}: directive `{directive[1]} is not handled")
    return "\n".join(lines)


def tokenize(text, where):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise RtlError(f"{where}: cannot read {text[position:position + 30]!r}")
        if match.lastgroup != "space":
            tokens.append(match.group())
        position = match.end()
    return tokens


def is_name(token):
    return re.fullmatch(r"[A-Za-z_][\w$]*", token) is not None and token not in KEYWORDS


CLOSING = {"(": ")", "[": "]", "{": "}", "'{": "}", "'(": ")"}


def skip_group(tokens, i):
    """Index after the bracket group that opens at i"""
    depth = 0
    while i < len(tokens):
        if tokens[i] in CLOSING:
            depth += 1
        elif tokens[i] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    raise RtlError("unbalanced brackets")


def split_top(tokens, separator):
    """Split tokens at separator outside brackets"""
    parts = [[]]
    depth = 0
    for token in tokens:
        if token in CLOSING:
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append([])
        else:
            parts[-1].append(token)
    return parts if parts != [[]] else []


def find_top(tokens, wanted, start=0):
    depth = 0
    for i in range(start, len(tokens)):
        if tokens[i] in CLOSING:
            depth += 1
        elif tokens[i] in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and tokens[i] in wanted:
            return i
    return -1


# ==========================================================================
# Constant expressions
# ==========================================================================

class Evaluator:
    BINARY = [
        ("||",), ("&&",), ("|",), ("^",), ("&",), ("==", "!=", "===", "!=="), ("<", "<=", ">", ">="),
        ("<<", ">>", "<<<", ">>>"), ("+", "-"), ("*", "/", "%"), ("**",),
    ]

    def __init__(self, tokens, lookup):
        self.tokens = tokens
        self.lookup = lookup
        self.i = 0

    def value(self):
        result = self.ternary()
        if self.i != len(self.tokens):
            raise RtlError(f"cannot evaluate {' '.join(self.tokens)}")
        return result

    def peek(self):
        return self.tokens[self.i] if self.i < len(self.tokens) else None

    def take(self, token=None):
        current = self.peek()
        if current is None or (token is not None and current != token):
            raise RtlError(f"cannot evaluate {' '.join(self.tokens)}")
        self.i += 1
        return current

    def ternary(self):
        condition = self.binary(0)
        if self.peek() == "?":
            self.take()
            first = self.ternary()
            self.take(":")
            second = self.ternary()
            return first if condition else second
        return condition

    def binary(self, level):
        if level == len(self.BINARY):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.BINARY[level]:
            operator = self.take()
            right = self.binary(level + 1)
            left = self.apply(operator, left, right)
        return left

    @staticmethod
    def apply(operator, left, right):
        if operator in ("/", "%"):
            if right == 0:
                raise RtlError("division by zero in a constant")
            quotient = abs(left) // abs(right) * (1 if (left < 0) == (right < 0) else -1)
            return quotient if operator == "/" else left - quotient * right
        return {
            "||": lambda: int(bool(left) or bool(right)), "&&": lambda: int(bool(left) and bool(right)),
            "|": lambda: left | right, "^": lambda: left ^ right, "&": lambda: left & right,
            "==": lambda: int(left == right), "!=": lambda: int(left != right),
            "===": lambda: int(left == right), "!==": lambda: int(left != right),
            "<": lambda: int(left < right), "<=": lambda: int(left <= right),
            ">": lambda: int(left > right), ">=": lambda: int(left >= right),
            "<<": lambda: left << right, ">>": lambda: left >> right,
            "<<<": lambda: left << right, ">>>": lambda: left >> right,
            "+": lambda: left + right, "-": lambda: left - right, "*": lambda: left * right,
            "**": lambda: left ** right,
        }[operator]()

    def unary(self):
        token = self.peek()
        if token in ("+", "-", "!", "~"):
            self.take()
            operand = self.unary()
            return {"+": operand, "-": -operand, "!": int(not operand), "~": ~operand}[token]
        return self.primary()

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.ternary()
            self.take(")")
            return self.cast(result)
        if token == "$clog2":
            self.take("(")
            operand = self.ternary()
            self.take(")")
            return max(0, (operand - 1).bit_length())
        if re.match(r"\d|'", token):
            return self.cast(self.number(token))
        if token in ("signed", "unsigned", "int") and self.peek() == "'(":
            return self.cast(None)
        if is_name(token):
            return self.cast(self.lookup(token))
        raise RtlError(f"cannot evaluate {' '.join(self.tokens)}")

    def cast(self, width):
        """A size cast N'(expression), or the value before it"""
        if self.peek() != "'(":
            return width
        self.take()
        result = self.ternary()
        self.take(")")
        return result if width is None else result & ((1 << width) - 1)

    @staticmethod
    def number(token):
        token = token.replace("_", "")
        plain = re.fullmatch(r"\d+", token)
        if plain:
            return int(token)
        fill = re.fullmatch(r"'([01])", token)
        if fill:
            return int(fill[1])
        based = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F]+)", token)
        if not based:
            raise RtlError(f"cannot evaluate the number {token}")
        return int(based[3], {"b": 2, "o": 8, "d": 10, "h": 16}[based[2].lower()])


class Scope:
    """Constants visible in one module instance or generate block"""

    def __init__(self, parent=None):
        self.parent = parent
        self.expressions = {}
        self.values = {}
        self.busy = set()

    def define(self, name, tokens, scope=None):
        self.expressions[name] = (tokens, scope or self)

    def set(self, name, value):
        self.values[name] = value

    def lookup(self, name):
        if name in self.values:
            return self.values[name]
        if name in self.expressions:
            if name in self.busy:
                raise RtlError(f"{name} is defined through itself")
            self.busy.add(name)
            tokens, scope = self.expressions[name]
            self.values[name] = scope.evaluate(tokens)
            self.busy.discard(name)
            return self.values[name]
        if self.parent:
            return self.parent.lookup(name)
        raise RtlError(f"{name} is no constant")

    def evaluate(self, tokens):
        return Evaluator(tokens, self.lookup).value()


# ==========================================================================
# Modules
# ==========================================================================

class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.parameters = []
        self.ports = set()
        self.items = []


class Parser:
    def __init__(self, tokens, source, typedefs):
        self.tokens = tokens
        self.source = source
        self.typedefs = typedefs
        self.i = 0

    def error(self, text):
        near = " ".join(self.tokens[self.i:self.i + 12])
        raise RtlError(f"{self.source}: {text} near: {near}")

    def peek(self, offset=0):
        index = self.i + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, token=None):
        current = self.peek()
        if current is None or (token is not None and current != token):
            self.error(f"expected {token}")
        self.i += 1
        return current

    def until(self, token):
        """Tokens up to token outside brackets, which is taken too"""
        end = find_top(self.tokens, {token}, self.i)
        if end < 0:
            self.error(f"no {token}")
        tokens = self.tokens[self.i:end]
        self.i = end + 1
        return tokens

    def group(self):
        end = skip_group(self.tokens, self.i)
        tokens = self.tokens[self.i + 1:end - 1]
        self.i = end
        return tokens

    def file(self):
        modules = {}
        packages = []
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                modules[module.name] = module
            elif self.peek() == "package":
                packages.append(self.package())
            else:
                self.error("expected a module or a package")
        return modules, packages

    def package(self):
        self.take("package")
        self.take()
        self.take(";")
        items = self.items({"endpackage"})
        self.take("endpackage")
        return items

    def module(self):
        self.take("module")
        module = Module(self.take(), self.source)
        while self.peek() == "import":
            self.until(";")
        if self.peek() == "#":
            self.take()
            for part in split_top(self.group(), ","):
                module.parameters.append(self.parameter(part))
        if self.peek() == "(":
            ports = split_top(self.group(), ",")
            if ports and not {"input", "output", "inout"} & set(ports[0]):
                raise RtlError(f"{self.source}: the port list of {module.name} is not ANSI")
            for part in ports:
                module.ports.add(declared_name(part))
        self.take(";")
        module.items = self.items({"endmodule"})
        self.take("endmodule")
        return module

    def parameter(self, tokens):
        equals = find_top(tokens, {"="})
        if equals < 0:
            raise RtlError(f"{self.source}: parameter without a value: {' '.join(tokens)}")
        return declared_name(tokens[:equals]), tokens[equals + 1:]

    def items(self, ends):
        items = []
        while self.peek() not in ends:
            if self.peek() is None:
                self.error("unexpected end of file")
            item = self.item()
            if item:
                items.append(item)
        return items

    def item(self):
        token = self.peek()
        if token in ("localparam", "parameter"):
            self.take()
            return ("constants", [self.parameter(part) for part in split_top(self.until(";"), ",")])
        if token == "typedef":
            tokens = self.until(";")
            self.typedefs.add(tokens[-1])
            return None
        if token in ("import", "genvar", "assign") or (token in ("assert", "assume", "cover")
                                                       and self.peek(1) == "property"):
            self.until(";")
            return None
        if token in ("generate", "endgenerate", ";"):
            self.take()
            return None
        if token in ("function", "task"):
            end = "end" + token
            while self.take() != end:
                pass
            return None
        if token in ("always_comb", "always_latch", "always", "initial", "final"):
            self.take()
            skip_statement(self)
            return None
        if token == "always_ff":
            self.take()
            self.take("@")
            events = self.group()
            start = self.i
            skip_statement(self)
            return ("always_ff", events, self.tokens[start:self.i])
        if token == "for":
            return self.generate_for()
        if token == "if":
            return self.generate_if()
        if token == "begin":
            label, items = self.block()
            return ("block", label, items)
        if token in TYPE_WORDS or token in self.typedefs or token in ("signed", "unsigned"):
            return ("declaration", declarations(self.until(";")))
        if is_name(token):
            return self.instance()
        self.error("unexpected text")

    def block(self):
        self.take("begin")
        label = None
        if self.peek() == ":":
            self.take()
            label = self.take()
        items = self.items({"end"})
        self.take("end")
        if self.peek() == ":":
            self.take()
            self.take()
        return label, items

    def generate_for(self):
        self.take("for")
        header = split_top(self.group(), ";")
        if len(header) != 3:
            self.error("generate loop header")
        init = [token for token in header[0] if token != "genvar"]
        if len(init) < 3 or init[1] != "=":
            self.error("generate loop start")
        label, items = self.block()
        if label is None:
            self.error("generate loop without a label")
        return ("for", init[0], init[2:], header[1], header[2], label, items)

    def generate_if(self):
        self.take("if")
        condition = self.group()
        if self.peek() == "begin":
            then_label, then_items = self.block()
        else:
            then_label, then_items = None, [self.item()]
        else_label, else_items = None, []
        if self.peek() == "else":
            self.take()
            if self.peek() == "if":
                else_items = [self.generate_if()]
            elif self.peek() == "begin":
                else_label, else_items = self.block()
            else:
                else_items = [self.item()]
        return ("if", condition, (then_label, [item for item in then_items if item]),
                (else_label, [item for item in else_items if item]))

    def instance(self):
        module = self.take()
        overrides = []
        if self.peek() == "#":
            self.take()
            overrides = split_top(self.group(), ",")
        name = self.take()
        if not is_name(name):
            self.error("instance name")
        if self.peek() == "[":
            self.error(f"instance array {name} is not handled")
        connections = self.group()
        self.take(";")
        return ("instance", module, overrides, name, connections)


def declared_name(tokens):
    """Name in one declarator: the last name outside brackets"""
    depth = 0
    name = None
    for token in tokens:
        if token in CLOSING:
            depth += 1
        elif token in (")", "]", "}"):
            depth -= 1
        elif depth == 0 and is_name(token):
            name = token
    if name is None:
        raise RtlError(f"no name in {' '.join(tokens)}")
    return name


def declarations(tokens):
    """(name, unpacked dimensions) of each variable in one declaration"""
    result = []
    for part in split_top(tokens, ","):
        equals = find_top(part, {"="})
        if equals >= 0:
            part = part[:equals]
        name = declared_name(part)
        position = max(i for i, token in enumerate(part) if token == name)
        dimensions = []
        i = position + 1
        while i < len(part) and part[i] == "[":
            end = skip_group(part, i)
            dimensions.append(part[i + 1:end - 1])
            i = end
        if i != len(part):
            raise RtlError(f"cannot read the declaration {' '.join(tokens)}")
        result.append((name, dimensions))
    return result


# ==========================================================================
# Statements
# ==========================================================================

def skip_statement(parser):
    token = parser.peek()
    if token == "begin":
        parser.take()
        if parser.peek() == ":":
            parser.take()
            parser.take()
        while parser.peek() != "end":
            if parser.peek() is None:
                parser.error("no end")
            skip_statement(parser)
        parser.take()
        if parser.peek() == ":":
            parser.take()
            parser.take()
    elif token in ("unique", "unique0", "priority"):
        parser.take()
        skip_statement(parser)
    elif token == "if":
        parser.take()
        parser.group()
        skip_statement(parser)
        if parser.peek() == "else":
            parser.take()
            skip_statement(parser)
    elif token in ("case", "casez", "casex"):
        parser.take()
        parser.group()
        while parser.peek() != "endcase":
            if parser.peek() is None:
                parser.error("no endcase")
            parser.until(":")
            skip_statement(parser)
        parser.take()
    elif token in ("for", "foreach", "while", "repeat"):
        parser.take()
        parser.group()
        skip_statement(parser)
    elif token in ("@", "#"):
        parser.take()
        if parser.peek() == "(":
            parser.group()
        else:
            parser.take()
        skip_statement(parser)
    elif token in ("assert", "assume", "cover"):
        parser.take()
        if parser.peek() in ("final", "#"):
            parser.take()
            if parser.peek() == "0":
                parser.take()
        parser.group()
        if parser.peek() == ";":
            parser.take()
        else:
            if parser.peek() != "else":
                skip_statement(parser)
            if parser.peek() == "else":
                parser.take()
                skip_statement(parser)
    elif token == ";":
        parser.take()
    else:
        parser.until(";")


def assigned_variables(tokens, source):
    """(name, first index tokens or None) of every variable a block assigns"""
    found = []
    local = set()

    def statement(i):
        token = tokens[i]
        if token == "begin":
            i += 1
            if tokens[i] == ":":
                i += 2
            while tokens[i] != "end":
                i = statement(i)
            i += 1
            if i < len(tokens) and tokens[i] == ":":
                i += 2
            return i
        if token in ("unique", "unique0", "priority"):
            return statement(i + 1)
        if token == "if":
            i = statement(skip_group(tokens, i + 1))
            if i < len(tokens) and tokens[i] == "else":
                i = statement(i + 1)
            return i
        if token in ("case", "casez", "casex"):
            i = skip_group(tokens, i + 1)
            while tokens[i] != "endcase":
                i = find_top(tokens, {":"}, i) + 1
                i = statement(i)
            return i + 1
        if token == "for":
            header = tokens[i + 2:skip_group(tokens, i + 1) - 1]
            first = split_top(header, ";")[0]
            if first and first[0] in TYPE_WORDS:
                local.add(declared_name(first[:find_top(first, {"="})]))
            return statement(skip_group(tokens, i + 1))
        if token in ("foreach", "while", "repeat"):
            return statement(skip_group(tokens, i + 1))
        if token in ("assert", "assume", "cover"):
            i = skip_group(tokens, i + 1)
            if tokens[i] == ";":
                return i + 1
            if tokens[i] != "else":
                i = statement(i)
            if i < len(tokens) and tokens[i] == "else":
                i = statement(i + 1)
            return i
        if token == ";":
            return i + 1
        end = find_top(tokens, {";"}, i)
        if end < 0:
            raise RtlError(f"{source}: statement without an end: {' '.join(tokens[i:i + 12])}")
        part = tokens[i:end]
        if token in TYPE_WORDS:
            for name, _ in declarations(part):
                local.add(name)
            return end + 1
        if token.startswith("$") or (is_name(token) and len(part) > 1 and part[1] == "(" and
                                     find_top(part, {"=", "<="}) < 0):
            return end + 1
        operator = find_top(part, {"<=", "=", "+=", "-=", "++", "--", "|=", "&=", "^="})
        if operator <= 0:
            raise RtlError(f"{source}: cannot read the statement {' '.join(part)}")
        target = part[:operator]
        if target[0] == "{":
            names = [piece for piece in split_top(target[1:-1], ",")]
        else:
            names = [target]
        for piece in names:
            if not is_name(piece[0]):
                raise RtlError(f"{source}: cannot read the target {' '.join(target)}")
            index = None
            if len(piece) > 1 and piece[1] == "[":
                index = piece[2:skip_group(piece, 1) - 1]
            elif len(piece) > 1 and piece[1] != ".":
                raise RtlError(f"{source}: cannot read the target {' '.join(target)}")
            found.append((piece[0], index))
        return end + 1

    i = 0
    while i < len(tokens):
        i = statement(i)
    return [(name, index) for name, index in found if name not in local]


def event_count(events, source):
    parts = [part for chunk in split_top(events, ",") for part in split_top(chunk, "or")]
    for part in parts:
        if not part or part[0] not in ("posedge", "negedge") or len(part) < 2:
            raise RtlError(f"{source}: always_ff with the event list {' '.join(events)}")
    return len(parts)


# ==========================================================================
# Elaboration
# ==========================================================================

class Design:
    def __init__(self, modules, constants):
        self.modules = modules
        self.constants = constants
        self.unreset = []
        self.reset_assigned = set()
        self.external = []
        self.variables = {}
        self.instances = []

    def elaborate(self, module_name, path, overrides, parent_scope):
        module = self.modules[module_name]
        scope = Scope(self.constants)
        given = {}
        for position, override in enumerate(overrides):
            if override and override[0] == ".":
                given[override[1]] = override[3:-1]
            elif override:
                given[module.parameters[position][0]] = override
        for name, tokens in module.parameters:
            if name in given:
                scope.define(name, given.pop(name), parent_scope)
            else:
                scope.define(name, tokens)
        if given:
            raise RtlError(f"{path}: no parameter {', '.join(given)} in {module_name}")
        names = {port: (path, []) for port in module.ports}
        for port in module.ports:
            self.variables[path + port] = (module.name, [], scope)
        self.items(module, module.items, path, "", scope, names)

    def items(self, module, items, path, block, scope, names):
        names = dict(names)
        for item in items:
            if item[0] == "constants":
                for name, tokens in item[1]:
                    scope.define(name, tokens)
            elif item[0] == "declaration":
                for name, dimensions in item[1]:
                    names[name] = (path + block, dimensions)
                    self.variables[path + block + name] = (module.name, dimensions, scope)
        for item in items:
            kind = item[0]
            if kind == "always_ff":
                self.always_ff(module, item, path, scope, names)
            elif kind == "instance":
                _, child, overrides, name, connections = item
                full = f"{path}{block}{name}"
                self.instances.append((full, child, connections, module.name))
                if child in self.modules:
                    self.elaborate(child, full + ".", overrides, scope)
                else:
                    self.external.append((full, child))
            elif kind == "for":
                _, genvar, init, condition, step, label, body = item
                value = scope.evaluate(init)
                while True:
                    inner = Scope(scope)
                    inner.set(genvar, value)
                    if not inner.evaluate(condition):
                        break
                    self.items(module, body, path, f"{block}{label}[{value}].", inner, names)
                    value = self.step(step, genvar, value, inner)
            elif kind == "if":
                _, condition, (then_label, then_items), (else_label, else_items) = item
                label, chosen = (then_label, then_items) if scope.evaluate(condition) else (else_label, else_items)
                inner_block = f"{block}{label}." if label else block
                self.items(module, chosen, path, inner_block, Scope(scope), names)
            elif kind == "block":
                _, label, body = item
                self.items(module, body, path, f"{block}{label}." if label else block, Scope(scope), names)

    @staticmethod
    def step(tokens, genvar, value, scope):
        if tokens in ([genvar, "++"], ["++", genvar]):
            return value + 1
        if len(tokens) > 2 and tokens[0] == genvar and tokens[1] == "+=":
            return value + scope.evaluate(tokens[2:])
        if len(tokens) > 2 and tokens[0] == genvar and tokens[1] == "=":
            return scope.evaluate(tokens[2:])
        raise RtlError(f"generate loop step {' '.join(tokens)}")

    def always_ff(self, module, item, path, scope, names):
        _, events, body = item
        unreset = event_count(events, module.source) == 1
        for name, index in assigned_variables(body, module.source):
            if name not in names:
                raise RtlError(f"{module.source}: {name} is assigned but not declared in {module.name}")
            where, dimensions = names[name]
            variable = where + name
            if not unreset:
                self.reset_assigned.add(variable)
                continue
            if not dimensions:
                self.unreset.append((variable, variable))
                continue
            if len(dimensions) > 1:
                raise RtlError(f"{module.source}: {name} has more than one unpacked dimension")
            size = dimensions[0]
            if ":" in size:
                bounds = split_top(size, ":")
                low, high = sorted((scope.evaluate(bounds[0]), scope.evaluate(bounds[1])))
            else:
                low, high = 0, scope.evaluate(size) - 1
            try:
                elements = [scope.evaluate(index)]
            except RtlError:
                elements = range(low, high + 1)
            for element in elements:
                if not low <= element <= high:
                    raise RtlError(f"{module.source}: {name}[{element}] outside its dimension")
                self.unreset.append((variable, f"{variable}[{element}]"))


def load_design(rtl_dir):
    typedefs = set()
    modules = {}
    constants = Scope()
    sources = sorted(rtl_dir.glob("*_pkg.sv")) + sorted(set(rtl_dir.glob("*.sv")) - set(rtl_dir.glob("*_pkg.sv")))
    for source in sources:
        tokens = tokenize(read_source(source, [rtl_dir]), source)
        found, packages = Parser(tokens, source, typedefs).file()
        for items in packages:
            for item in items:
                if item[0] == "constants":
                    for name, expression in item[1]:
                        constants.define(name, expression)
        for name in found:
            if name in modules:
                raise RtlError(f"module {name} is defined twice")
        modules.update(found)
    return Design(modules, constants)


def bench_instance(bench):
    text = re.sub(r"//[^\n]*", "", bench.read_text())
    names = re.findall(r"^\s*polcalock_chip\s+(\w+)\s*\(", text, flags=re.MULTILINE)
    if len(names) != 1:
        raise RtlError(f"{bench}: {len(names)} instances of polcalock_chip, expected one")
    return names[0]


# ==========================================================================
# Engine registers
# ==========================================================================

def engine_registers(design):
    design.elaborate("polcalock_chip", "", [], design.constants)
    cores = [path for path, module, _, _ in design.instances if module == "polcalock_core"]
    if len(cores) != 1:
        raise RtlError(f"{len(cores)} instances of polcalock_core, expected one")
    core = cores[0] + "."

    # Units of the core, each engine unit on the engine reset or on none
    units = {}
    for path, module, connections, parent in design.instances:
        if parent != "polcalock_core":
            continue
        ports = {part[1]: part[3:-1] for part in split_top(connections, ",") if part and part[0] == "."}
        on_engine_reset = ports.get("rst_n") == ["engine_rst_n"]
        if module in ENGINE_UNITS:
            units[path] = module
        elif on_engine_reset:
            raise RtlError(f"{path} ({module}) is on engine_rst_n but not an engine unit")
    missing = ENGINE_UNITS - set(units.values())
    if missing:
        raise RtlError(f"engine units not instantiated in polcalock_core: {', '.join(sorted(missing))}")
    for net in ("clk", "engine_rst_n"):
        if core + net not in design.variables:
            raise RtlError(f"polcalock_core declares no {net}")

    excluded = [path + "." for path, module, _, _ in design.instances if module in CORE_DOMAIN]
    registers = []
    for variable, reference in dict.fromkeys(design.unreset):
        unit = next((path for path in units if variable.startswith(path + ".")), None)
        if unit is None or any(variable.startswith(prefix) for prefix in excluded):
            continue
        if variable in design.reset_assigned:
            raise RtlError(f"{variable} is assigned in blocks with and without a reset")
        registers.append((unit, variable, reference))
    if not registers:
        raise RtlError("no register without a reset found in the engine's units")
    macros = sorted({module for path, module in design.external
                     if any(path.startswith(unit + ".") for unit in units)})
    return core, units, excluded, registers, macros


def netlist_registers(netlist, units, excluded):
    """Flip-flops without a reset in the engine's units, by variable"""
    names = {}
    pattern = re.compile(r"^\s*\S+\s+\\(\S+)\$_(\w+?)_\s")
    prefixes = tuple(unit + "." for unit in units)
    for number, line in enumerate(open(netlist), 1):
        match = pattern.match(line)
        if not match:
            continue
        kind = match[2]
        if re.fullmatch(r"DFFE?_[PN][PN][01][PN]?", kind):
            continue
        if not re.fullmatch(r"DFF_[PN]|DFFE_[PN][PN]", kind):
            raise RtlError(f"{netlist}:{number}: flip-flop type ${kind} is not handled")
        if match[1].startswith(prefixes) and not match[1].startswith(tuple(excluded)):
            path, _, leaf = match[1].rpartition(".")
            variable = f"{path}.{leaf.split('[')[0]}"
            names[variable] = names.get(variable, 0) + 1
    return names


# ==========================================================================
# Include file
# ==========================================================================

INCLUDE = """\
{rule}
// engine_unreset.svh  Generated by {command}
{rule}

`ifdef SCRAMBLE_ENGINE

  // Registers without a reset, by unit
{table}
  localparam int SCRAMBLE_REGISTERS = {count};

  // The design loads its registers in the edge's own time step, so the
  // values are injected after it, well before the next edge.
  localparam real SCRAMBLE_DELAY_NS = 1.0;

  // An x in a condition takes the else branch and can hide a read of the
  // register, so +scramble_engine=random injects values from $urandom.
  bit            scramble_random = 1'b0;
  logic [1023:0] scramble_noise;
  int            scramble_injections = 0;
  int            scramble_after_release = 0;
  bit            scramble_engine_released = 1'b0;

  // A released variable keeps the forced value until the design loads it
`define SCRAMBLE_REGISTER(register) \\
    for (int word = 0; word < $bits(register); word += 32) \\
      scramble_noise[word +: 32] = $urandom; \\
    force register = scramble_random ? scramble_noise[$bits(register)-1:0] : 'x; \\
    release register; \\
    unknown += int'($isunknown(register));

  task automatic scramble_registers(output int unknown);
    unknown = 0;
{forces}
  endtask

`undef SCRAMBLE_REGISTER

  // A simulator in two states would leave the registers known, and the
  // count of unknown registers fails the run then.
  task automatic scramble_edge();
    int unknown;
    @(posedge {clock});
    #(SCRAMBLE_DELAY_NS);
    scramble_registers(unknown);
    scramble_injections++;
    $display("scramble: %0d registers at %t", SCRAMBLE_REGISTERS, $realtime);
    check(unknown == (scramble_random ? 0 : SCRAMBLE_REGISTERS),
          $sformatf("scramble: %0d of %0d registers unknown after the injection", unknown, SCRAMBLE_REGISTERS));
  endtask

  always @(posedge {engine_reset})
    scramble_engine_released = 1'b1;

  // First and second edges after each assertion
  initial begin
    string mode;
    if ($value$plusargs("scramble_engine=%s", mode)) begin
      scramble_random = mode == "random";
      check(scramble_random, $sformatf("+scramble_engine=%s, expected random", mode));
    end
    if ($test$plusargs("scramble_engine"))
      forever begin
        @(negedge {engine_reset});
        if (scramble_engine_released)
          scramble_after_release++;
        scramble_engine_released = 1'b0;
        repeat (2)
          scramble_edge();
      end
  end

  task automatic check_engine_scramble();
    if ($test$plusargs("scramble_engine")) begin
      $display("scramble: %0d injections of %s, %0d engine resets after a release", scramble_injections,
               scramble_random ? "random values" : "x", scramble_after_release);
      check(scramble_injections > 0, "+scramble_engine given, but no engine reset was asserted");
    end
  endtask

`else

  // The injection reaches inside the design, which gate-level and
  // sign-off runs of the bench may not, so it is compiled only with
  // -DSCRAMBLE_ENGINE.
  initial
    if ($test$plusargs("scramble_engine"))
      fail("+scramble_engine needs the bench compiled with -DSCRAMBLE_ENGINE");

  task automatic check_engine_scramble();
  endtask

`endif
"""


def write_include(path, dut, core, units, registers, planted):
    groups = {module: [] for module in sorted(ENGINE_UNITS)}
    for unit, _, reference in registers:
        groups[units[unit]].append(f"{dut}.{reference}")
    if planted:
        groups["planted"] = [f"{dut}.{name}" for name in planted]
    width = max(len(name) for name in groups)

    # A planted register is injected only with SCRAMBLE_ENGINE_PLANT defined,
    # so that one include serves the check and its planted fault.
    forces = []
    for module, references in groups.items():
        if not references:
            continue
        lines = [f"    `SCRAMBLE_REGISTER({reference})" for reference in references]
        if module == "planted":
            lines = ["`ifdef SCRAMBLE_ENGINE_PLANT"] + lines + ["`endif"]
        forces += ["", f"    // {module}"] + lines
    path.write_text(INCLUDE.format(
        rule="// " + "=" * 74,
        command=" ".join(["python3", "scripts/engine_unreset.py"] + sys.argv[1:]),
        table="\n".join(f"  //   {module:<{width}}  {len(references):>4}" for module, references in groups.items()),
        count=sum(len(references) for module, references in groups.items() if module != "planted"),
        forces="\n".join(forces),
        clock=f"{dut}.{core}clk",
        engine_reset=f"{dut}.{core}engine_rst_n",
    ))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", type=Path)
    parser.add_argument("--bench", default="tb/polcalock_tb.sv", type=Path)
    parser.add_argument("--netlist", type=Path, help="synthesized netlist to compare the list with")
    parser.add_argument("--plant", action="append", default=[], metavar="PATH",
                        help="also inject into the register PATH below the bench's DUT when the bench "
                             "is compiled with SCRAMBLE_ENGINE_PLANT (planted fault)")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    try:
        design = load_design(args.rtl)
        dut = bench_instance(args.bench)
        core, units, excluded, registers, macros = engine_registers(design)
        for name in args.plant:
            if name not in design.variables and name.split("[")[0] not in design.variables:
                raise RtlError(f"--plant {name}: no such variable")
            if any(reference == name for _, _, reference in registers):
                raise RtlError(f"--plant {name}: already listed")
    except RtlError as error:
        sys.exit(f"engine_unreset: {error}")

    counts = {}
    for unit, _, _ in registers:
        counts[units[unit]] = counts.get(units[unit], 0) + 1
    for module in sorted(ENGINE_UNITS):
        print(f"{module:<20} {counts.get(module, 0):>4}")
    print(f"{'total':<20} {len(registers):>4}")
    print(f"not searched: {', '.join(macros)}")

    if args.netlist:
        try:
            found = netlist_registers(args.netlist, units, excluded)
        except RtlError as error:
            sys.exit(f"engine_unreset: {error}")
        listed = {variable for _, variable, _ in registers}
        for name in sorted(listed - set(found)):
            print(f"listed, not in the netlist: {name}")
        for name in sorted(set(found) - listed):
            print(f"in the netlist, not listed: {name}")
        if not found or listed != set(found):
            sys.exit(f"engine_unreset: the list differs from {args.netlist}")
        print(f"netlist: the same {len(found)} variables, {sum(found.values())} flip-flops")

    write_include(args.output, dut, core, units, registers, args.plant)
    print(f"wrote {args.output}: {len(registers) + len(args.plant)} registers")


if __name__ == "__main__":
    main()
