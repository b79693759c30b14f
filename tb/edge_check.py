import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<number>\d[\d_]*(?:\.\d+)?(?:fs|ps|ns|us|ms|s)?(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?
              |'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ])
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<operator><<=|>>=|<<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||\+\+|--|\+=|-=|\*=|/=|&=|\|=|\^=|::|->|\#\#|.)
""", re.VERBOSE | re.DOTALL)

# Directives that take the rest of their line
LINE_DIRECTIVES = {"`timescale", "`define", "`include", "`default_nettype", "`undef", "`resetall"}
CLOCK_PORT = re.compile(r"(clk|clock|rxc|sck)", re.IGNORECASE)
ASSIGN_OPERATORS = {"=", "<=", "+=", "-=", "*=", "/=", "&=", "|=", "^=", "<<=", ">>="}
DECLARATION_WORDS = {"reg", "wire", "logic", "bit", "byte", "int", "integer", "longint", "shortint", "real",
                     "realtime", "time", "string", "event", "genvar", "automatic", "static", "var", "signed",
                     "unsigned", "localparam", "parameter", "typedef", "const"}
QUEUE_METHODS = {"push_back", "push_front", "pop_back", "pop_front", "delete", "insert"}


class Token:
    def __init__(self, kind, text, line):
        self.kind, self.text, self.line = kind, text, line


def tokenize(text):
    tokens, line, position = [], 1, 0
    skip_line = False
    while position < len(text):
        match = TOKEN.match(text, position)
        kind, value = match.lastgroup, match.group()
        if skip_line and "\n" in value and kind in ("space", "comment"):
            skip_line = False
        if kind == "directive" and value in LINE_DIRECTIVES:
            skip_line = True
        elif kind not in ("space", "comment", "directive") and not skip_line:
            tokens.append(Token(kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def closing(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position].text == "(":
            depth += 1
        elif tokens[position].text == ")":
            depth -= 1
            if depth == 0:
                return position
    return len(tokens) - 1


def closing_back(tokens, index):
    depth = 0
    for position in range(index, -1, -1):
        if tokens[position].text == "]":
            depth += 1
        elif tokens[position].text == "[":
            depth -= 1
            if depth == 0:
                return position
    return 0


def assigned_names(tokens):
    found, depth = [], 0
    for position, token in enumerate(tokens):
        if token.text in ("[", "("):
            depth += 1
        elif token.text in ("]", ")"):
            depth -= 1
        elif depth == 0 and token.kind == "name" and (position == 0 or tokens[position - 1].text != "."):
            found.append(token.text)
    return found


def names_in(tokens):
    found = []
    for position, token in enumerate(tokens):
        if token.kind != "name" or token.text.startswith("$"):
            continue
        if position > 0 and tokens[position - 1].text in (".", "'"):
            continue
        found.append(token.text)
    return found


# MODULE HEADERS

class Module:
    def __init__(self, name, path, tokens):
        self.name, self.path, self.tokens = name, path, tokens
        self.ports, self.directions = [], {}
        self.tasks = {}
        self.instances = []


def read_ports(module):
    tokens = module.tokens
    index = 2
    if index < len(tokens) and tokens[index].text == "#":
        index = closing(tokens, index + 1) + 1
    if index < len(tokens) and tokens[index].text == "(":
        end = closing(tokens, index)
        direction = None
        depth = 0
        for position in range(index + 1, end):
            token = tokens[position]
            if token.text in ("[", "("):
                depth += 1
            elif token.text in ("]", ")"):
                depth -= 1
            elif depth == 0 and token.text in ("input", "output", "inout"):
                direction = token.text
            elif depth == 0 and token.kind == "name" and tokens[position + 1].text in (",", ")"):
                module.ports.append(token.text)
                if direction:
                    module.directions[token.text] = direction
    for position, token in enumerate(tokens):
        if token.text in ("input", "output", "inout") and tokens[position - 1].text == ";":
            end = position
            while tokens[end].text != ";":
                end += 1
            for name_position in range(position + 1, end):
                name = tokens[name_position]
                if name.kind == "name" and tokens[name_position + 1].text in (",", ";"):
                    module.directions[name.text] = token.text


def split_modules(path):
    tokens = tokenize(path.read_text(errors="replace"))
    modules, start = [], None
    for position, token in enumerate(tokens):
        if token.text in ("module", "macromodule") and start is None:
            start = position
        elif token.text == "endmodule" and start is not None:
            module = Module(tokens[start + 1].text, path, tokens[start:position + 1])
            read_ports(module)
            modules.append(module)
            start = None
    return modules


# INSTANCES AND DRIVEN NAMES

def split_list(tokens):
    items, current, depth = [], [], 0
    for token in tokens:
        if token.text in ("(", "[", "{"):
            depth += 1
        elif token.text in (")", "]", "}"):
            depth -= 1
        if token.text == "," and depth == 0:
            items.append(current)
            current = []
        else:
            current.append(token)
    items.append(current)
    return items


def find_instances(module, library):
    tokens = module.tokens
    for position in range(1, len(tokens) - 2):
        kind = tokens[position].text
        if kind not in library or tokens[position - 1].text not in (";", ")", "begin", "end", "else", ":"):
            continue
        index = position + 1
        if tokens[index].text == "#":
            index = closing(tokens, index + 1) + 1
        if tokens[index].kind != "name" or tokens[index + 1].text != "(":
            continue
        end = closing(tokens, index + 1)
        connections = {}
        for order, item in enumerate(split_list(tokens[index + 2:end])):
            if len(item) >= 3 and item[0].text == "." and item[2].text == "(":
                connections[item[1].text] = item[3:-1]
            elif item and item[0].text != "." and order < len(library[kind].ports):
                connections[library[kind].ports[order]] = item
        module.instances.append((kind, tokens[index].text, connections))


def driven_names(module, library, drivers):
    targets, clocks = set(), set()
    for kind, _, connections in module.instances:
        if kind in drivers:
            continue
        inputs = library[kind].directions
        for port, expression in connections.items():
            if inputs.get(port) in ("input", "inout"):
                names = names_in(expression)
                targets.update(names)
                if CLOCK_PORT.search(port):
                    clocks.update(names)
    if module.name in drivers:
        targets.update(name for name, direction in module.directions.items() if direction == "output")
    # Continuous assignments carry a driven name back to what it is made of
    tokens = module.tokens
    assigns = []
    for position, token in enumerate(tokens):
        if token.text in ("assign", "wire") and position + 1 < len(tokens):
            end = position
            while end < len(tokens) and tokens[end].text != ";":
                end += 1
            statement = tokens[position + 1:end]
            if "=" in [part.text for part in statement]:
                equal = [part.text for part in statement].index("=")
                assigns.append((names_in(statement[:equal]), names_in(statement[equal + 1:])))
    changed = True
    while changed:
        changed = False
        for left, right in assigns:
            if set(left) & targets and not set(right) <= targets:
                targets.update(right)
                changed = True
    for position, token in enumerate(tokens[:-3]):
        if (token.kind == "name" and tokens[position + 1].text == "=" and tokens[position + 2].text in ("~", "!")
                and tokens[position + 3].text == token.text):
            clocks.add(token.text)
    return targets, clocks


# PROCESS WALK
# A state is a set of (clock, kind): kind "timed" after a resumption at the edge in a process with
# timing controls, "static" at the entry of an always block on that edge, "entry" at a task's start.

class Walker:
    def __init__(self, module, targets, clocks, findings, summaries):
        self.module, self.targets, self.clocks = module, targets, clocks
        self.findings, self.summaries = findings, summaries
        self.tokens = module.tokens
        self.entry_drives = []

    def report(self, token, name, blocking, state):
        if ("", "entry") in state:
            self.entry_drives.append((token.line, name, blocking))
        timed = sorted(clock for clock, kind in state if kind == "timed")
        static = sorted(clock for clock, kind in state if kind == "static")
        how = "blocking" if blocking else "nonblocking"
        if timed:
            self.findings.append((self.module.path, token.line, f"{how} assignment to {name} in a process "
                                  f"resumed by posedge {' or '.join(timed)}"))
        elif static and blocking:
            self.findings.append((self.module.path, token.line, f"{how} assignment to {name} in an always "
                                  f"block on posedge {' or '.join(static)}"))

    def statement(self, index, state):
        tokens = self.tokens
        if index >= len(tokens):
            return index, state
        token = tokens[index]
        text = token.text
        if text == ";":
            return index + 1, state
        if text in ("begin", "fork"):
            return self.block(index, state)
        if text in ("unique", "priority", "unique0") and tokens[index + 1].text in ("case", "casez", "casex", "if"):
            return self.statement(index + 1, state)
        if text == "if":
            end = closing(tokens, index + 1)
            index, taken = self.statement(end + 1, state)
            if index < len(tokens) and tokens[index].text == "else":
                index, other = self.statement(index + 1, state)
                return index, taken | other
            return index, taken | state
        if text in ("case", "casez", "casex", "randcase"):
            return self.case(index, state)
        if text in ("forever", "repeat", "while", "for", "foreach"):
            body = index + 1 if text == "forever" else closing(tokens, index + 1) + 1
            return self.loop(body, state)
        if text == "do":
            index, result = self.loop(index + 1, state)
            if tokens[index].text == "while":
                index = closing(tokens, index + 1) + 1
            return index + (1 if index < len(tokens) and tokens[index].text == ";" else 0), result
        if text == "@":
            index, state = self.event(index, state)
            return self.statement(index, state)
        if text == "#":
            index, state = self.delay(index, state)
            return self.statement(index, state)
        # A wait is taken to end the time step, as it does unless its condition already holds
        if text == "wait":
            if tokens[index + 1].text == "fork":
                return index + 3, set()
            return self.statement(closing(tokens, index + 1) + 1, set())
        if text == "void":
            end = self.skip_statement(index)
            self.methods(self.tokens[index:end], state)
            return end, state
        if text in ("disable", "return", "break", "continue", "->", "assert", "assume", "cover", "force",
                    "release", "deassign", "$display", "$write"):
            return self.skip_statement(index), state
        if text in DECLARATION_WORDS or (token.kind == "name" and tokens[index + 1].kind == "name"
                                         and tokens[index + 1].text not in ("=",)):
            return self.skip_statement(index), state
        return self.simple(index, state)

    def task(self, index, state):
        while index < len(self.tokens) and self.tokens[index].text not in ("endtask", "endfunction"):
            index, state = self.statement(index, state)
        return index, state

    def skip_statement(self, index):
        depth = 0
        while index < len(self.tokens):
            text = self.tokens[index].text
            if text in ("(", "[", "{"):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            elif text == ";" and depth == 0:
                return index + 1
            index += 1
        return index

    def block(self, index, state):
        tokens = self.tokens
        is_fork = tokens[index].text == "fork"
        index += 1
        if index < len(tokens) and tokens[index].text == ":":
            index += 2
        results = []
        current = state
        while index < len(tokens) and tokens[index].text not in ("end", "join", "join_any", "join_none"):
            if is_fork:
                index, branch = self.statement(index, state)
                results.append(branch)
            else:
                index, current = self.statement(index, current)
        ending = tokens[index].text if index < len(tokens) else "end"
        index += 1
        if index < len(tokens) and tokens[index].text == ":":
            index += 2
        if not is_fork:
            return index, current
        if ending == "join_none" or not results:
            return index, state
        merged = set()
        for branch in results:
            merged |= branch
        return index, merged

    def case(self, index, state):
        tokens = self.tokens
        index = closing(tokens, index + 1) + 1
        merged, has_default = set(), False
        while index < len(tokens) and tokens[index].text != "endcase":
            if tokens[index].text == "default":
                has_default = True
                index += 1
                if tokens[index].text == ":":
                    index += 1
            else:
                depth = 0
                while index < len(tokens):
                    text = tokens[index].text
                    if text in ("(", "[", "{"):
                        depth += 1
                    elif text in (")", "]", "}"):
                        depth -= 1
                    elif text == ":" and depth == 0:
                        break
                    index += 1
                index += 1
            index, branch = self.statement(index, state)
            merged |= branch
        return index + 1, merged | (set() if has_default else state)

    # Every loop is taken to run at least once, so a loop of waits on the falling edge leaves the
    # rising edge behind even when its count could be zero.
    def loop(self, body, state):
        end, out = self.statement(body, state)
        seen = set(out)
        while True:
            end, out = self.statement(body, state | seen)
            if out <= seen:
                return end, seen
            seen |= out

    def event(self, index, state):
        tokens = self.tokens
        if tokens[index + 1].text == "(":
            end = closing(tokens, index + 1)
            inner = tokens[index + 2:end]
            index = end + 1
        else:
            inner = [tokens[index + 1]]
            index += 2
        edges = set()
        for position, part in enumerate(inner):
            if part.text != "posedge" or position + 1 >= len(inner):
                continue
            name = inner[position + 1].text
            if name in self.clocks or CLOCK_PORT.search(name):
                edges.add((name, "timed"))
        return index, edges

    def delay(self, index, state):
        tokens = self.tokens
        if tokens[index + 1].text == "(":
            end = closing(tokens, index + 1)
            zero = [part.text for part in tokens[index + 2:end]] == ["0"]
            return end + 1, state if zero else set()
        return index + 2, state if tokens[index + 1].text == "0" else set()

    def methods(self, statement, state):
        for position, part in enumerate(statement):
            if part.text in QUEUE_METHODS and position > 1 and statement[position - 1].text == ".":
                base = position - 2
                while base > 0 and statement[base].text == "]":
                    base = closing_back(statement, base) - 1
                if statement[base].text in self.targets:
                    self.report(part, statement[base].text, True, state)

    def simple(self, index, state):
        tokens = self.tokens
        end = self.skip_statement(index)
        statement = tokens[index:end - 1]
        self.methods(statement, state)
        depth = 0
        for position, part in enumerate(statement):
            if part.text in ("(", "[", "{"):
                depth += 1
            elif part.text in (")", "]", "}"):
                depth -= 1
            elif depth == 0 and part.text in ASSIGN_OPERATORS:
                names = [name for name in assigned_names(statement[:position]) if name in self.targets]
                right = statement[position + 1:]
                delayed = bool(right) and right[0].text == "#"
                blocking = part.text != "<="
                if delayed and blocking:
                    return end, set()
                if not delayed:
                    for name in dict.fromkeys(names):
                        self.report(part, name, blocking, state)
                return end, state
            elif depth == 0 and part.text in ("++", "--"):
                for name in assigned_names(statement):
                    if name in self.targets:
                        self.report(part, name, True, state)
                return end, state
        return end, self.call(statement, state)

    def call(self, statement, state):
        if not statement or statement[0].kind != "name" or statement[0].text.startswith("$"):
            return state
        name = statement[0].text
        owner = self.module.name
        if len(statement) > 2 and statement[1].text == ".":
            instance = [kind for kind, instance_name, _ in self.module.instances if instance_name == name]
            if not instance:
                return state
            owner, name = instance[0], statement[2].text
        summary = self.summaries.summary(owner, name)
        if summary is None:
            return state
        drives, exits = summary
        if drives:
            if ("", "entry") in state:
                self.entry_drives.extend(drives)
            timed = sorted(clock for clock, kind in state if kind == "timed")
            static = sorted(clock for clock, kind in state if kind == "static")
            blocking = [drive for drive in drives if drive[2]]
            first = drives[0] if timed else (blocking[0] if blocking else None)
            if first and (timed or static):
                self.findings.append((self.module.path, statement[0].line,
                                      f"call of {name}, which assigns {first[1]} at once (line {first[0]}), "
                                      f"at posedge {' or '.join(timed or static)}"))
        result = set()
        for element in exits:
            if element == ("", "entry"):
                result |= state
            else:
                result.add(element)
        return result


class Summaries:
    def __init__(self, modules, analyses):
        self.modules, self.analyses = modules, analyses
        self.cache, self.active = {}, set()

    def summary(self, owner, name):
        key = (owner, name)
        if key in self.cache:
            return self.cache[key]
        module = self.modules.get(owner)
        if module is None or name not in module.tasks or key in self.active or owner not in self.analyses:
            return None
        self.active.add(key)
        targets, clocks = self.analyses[owner]
        walker = Walker(module, targets, clocks, [], self)
        _, exits = walker.task(module.tasks[name], {("", "entry")})
        self.active.discard(key)
        self.cache[key] = (walker.entry_drives, exits)
        return self.cache[key]


# Functions are summarized as tasks, since a function called from an always block can change a
# model queue that drives the design.
def task_bodies(module):
    tokens = module.tokens
    for position, token in enumerate(tokens):
        if token.text not in ("task", "function") or tokens[position - 1].kind == "string":
            continue
        index = position + 1
        while tokens[index].text not in ("(", ";"):
            index += 1
        name = tokens[index - 1].text
        if tokens[index].text == "(":
            index = closing(tokens, index) + 1
        index += 1
        # Port declarations of an old-style task come first
        while tokens[index].text in ("input", "output", "inout", "ref") or tokens[index].text in DECLARATION_WORDS:
            while tokens[index].text != ";":
                index += 1
            index += 1
        body = index
        module.tasks[name] = body


def processes(module):
    tokens = module.tokens
    position = 0
    while position < len(tokens):
        text = tokens[position].text
        if text in ("function", "task"):
            end = {"function": "endfunction", "task": "endtask"}[text]
            while position < len(tokens) and tokens[position].text != end:
                position += 1
        elif text in ("initial", "always", "always_ff", "always_comb", "always_latch"):
            yield position
        position += 1


def check_module(module, analyses, summaries, findings):
    targets, clocks = analyses[module.name]
    if not targets:
        return
    walker = Walker(module, targets, clocks, findings, summaries)
    tokens = module.tokens
    for position in processes(module):
        kind = tokens[position].text
        if kind == "initial":
            walker.statement(position + 1, set())
            continue
        index = position + 1
        if kind in ("always", "always_ff") and tokens[index].text == "@":
            index, edges = walker.event(index, set())
            state = {(clock, "static") for clock, _ in edges}
            walker.statement(index, state)
        elif kind == "always":
            walker.loop(index, set())
    for body in module.tasks.values():
        walker.task(body, set())


def main():
    parser = argparse.ArgumentParser(description="flags testbench assignments to design inputs made "
                                                 "at a rising clock edge")
    parser.add_argument("--library", action="append", default=[],
                        help="folder of design and model sources (repeatable)")
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    library = {}
    for folder in arguments.library or ["rtl", "sim"]:
        for path in sorted(pathlib.Path(folder).rglob("*.v")):
            for module in split_modules(path):
                library[module.name] = module
    if not library:
        print("edge check: no design module found")
        return 2
    benches = {}
    for path in arguments.files:
        if not path.is_file():
            print(f"edge check: no file {path}")
            return 2
        for module in split_modules(path):
            benches[module.name] = module
            library[module.name] = module
    if not benches:
        print("edge check: no module in the files given")
        return 2

    # A testbench module instantiated by another one drives the design through its outputs
    for module in benches.values():
        find_instances(module, library)
        task_bodies(module)
    drivers = {kind for module in benches.values() for kind, _, _ in module.instances if kind in benches}
    analyses = {name: driven_names(module, library, drivers) for name, module in benches.items()}
    summaries = Summaries(benches, analyses)
    findings = []
    for module in benches.values():
        check_module(module, analyses, summaries, findings)

    findings = sorted(set(findings), key=lambda item: (str(item[0]), item[1], item[2]))
    for path, line, text in findings:
        print(f"{path}:{line}: {text}")
    driven = sum(len(analyses[name][0]) for name in benches)
    if driven == 0:
        print("edge check: no design input driven by the files given")
        return 2
    print(f"edge check: {len(benches)} modules in {len(arguments.files)} files, {driven} driven names, "
          f"{len(findings)} assignments at a rising edge")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
