"""Command check of the layout scripts and constraints"""

import argparse
import ast
import bisect
import os
import re
import shlex
import subprocess
import sys


OPTION = re.compile(r"^-[A-Za-z_][A-Za-z0-9_]*$")
SHELL_WORD = re.compile(r"[^\s;|&(){}'\"`]+")
SEPARATORS = " \t\r"


class ParseError(Exception):
    def __init__(self, position, text):
        super().__init__(text)
        self.position = position


class Word:
    def __init__(self, start, literal, scripts, expand=False, braced=None):
        self.start = start
        self.literal = literal
        self.scripts = scripts
        self.expand = expand
        self.braced = braced


class Command:
    def __init__(self, position, words):
        self.position = position
        self.words = words


# Tcl source split into commands and words, with every bracketed script parsed in place
class TclSource:
    def __init__(self, text):
        self.text = text
        self.line_starts = [0] + [match.end() for match in re.finditer("\n", text)]

    def line_of(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def at(self, position):
        return self.text[position] if position < len(self.text) else ""

    def skip_blanks(self, position, stop, newlines=False):
        while position < stop:
            char = self.text[position]
            if char in SEPARATORS or (newlines and char == "\n"):
                position += 1
            elif char == "\\" and self.at(position + 1) == "\n":
                position += 2
            else:
                break
        return position

    def script(self, start, stop, bracket=False):
        commands = []
        position = start
        while True:
            while position < stop and (self.text[position] in SEPARATORS + "\n;" or
                                       (self.text[position] == "\\" and self.at(position + 1) == "\n")):
                position += 2 if self.text[position] == "\\" else 1
            if position >= stop:
                if bracket:
                    raise ParseError(start, "missing close-bracket")
                return commands, position
            if bracket and self.text[position] == "]":
                return commands, position + 1
            if self.text[position] == "#":
                while position < stop and self.text[position] != "\n":
                    position += 2 if self.text[position] == "\\" else 1
                continue
            words = []
            first = position
            while True:
                position = self.skip_blanks(position, stop)
                if position >= stop or self.text[position] in "\n;" or (bracket and self.text[position] == "]"):
                    break
                word, position = self.word(position, stop, bracket)
                words.append(word)
            commands.append(Command(first, words))

    def list_words(self, start, stop):
        words = []
        position = start
        while True:
            position = self.skip_blanks(position, stop, newlines=True)
            if position >= stop:
                return words
            word, position = self.word(position, stop, False)
            words.append(word)

    def ends_word(self, position, stop, bracket):
        char = self.at(position)
        return position >= stop or char in SEPARATORS + "\n;" or (bracket and char == "]") or \
            (char == "\\" and self.at(position + 1) == "\n")

    def word(self, start, stop, bracket):
        position = start
        expand = False
        if self.text.startswith("{*}", position) and not self.ends_word(position + 3, stop, bracket):
            expand = True
            position += 3
        char = self.text[position]
        if char == "{":
            depth = 1
            inner = position + 1
            while True:
                if inner >= stop:
                    raise ParseError(position, "missing close-brace")
                char = self.text[inner]
                if char == "\\":
                    inner += 2
                    continue
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                    if not depth:
                        break
                inner += 1
            if not self.ends_word(inner + 1, stop, bracket):
                raise ParseError(inner, "extra characters after close-brace")
            literal = re.sub(r"\\\n\s*", " ", self.text[position + 1:inner])
            return Word(start, literal, [], expand, (position + 1, inner)), inner + 1
        if char == '"':
            literal, scripts, position = self.substitute(position + 1, stop, '"')
            if not self.ends_word(position, stop, bracket):
                raise ParseError(position, "extra characters after close-quote")
            return Word(start, literal, scripts, expand), position
        literal, scripts, position = self.substitute(position, stop, None, bracket)
        return Word(start, literal, scripts, expand), position

    # Read up to the closing quote (or the word's end) with variable, command and backslash substitution
    def substitute(self, start, stop, closing, bracket=False):
        position = start
        pieces = []
        scripts = []
        plain = True
        while True:
            if position >= stop:
                if closing:
                    raise ParseError(start, "missing close-quote" if closing == '"' else "missing close-parenthesis")
                break
            char = self.text[position]
            if closing == '"' and char == '"':
                position += 1
                break
            if closing == ")" and char == ")":
                position += 1
                break
            if closing is None and self.ends_word(position, stop, bracket):
                break
            if char == "\\":
                escaped = self.at(position + 1)
                pieces.append({"n": "\n", "t": "\t", "\n": " "}.get(escaped, escaped))
                position += 2
            elif char == "[":
                commands, position = self.script(position + 1, stop, bracket=True)
                scripts.append(commands)
                plain = False
            elif char == "$":
                found, inner, position = self.variable(position, stop)
                scripts.extend(inner)
                if found:
                    plain = False
                else:
                    pieces.append("$")
            else:
                pieces.append(char)
                position += 1
        return ("".join(pieces) if plain else None), scripts, position

    def variable(self, start, stop):
        position = start + 1
        if self.at(position) == "{":
            close = self.text.find("}", position, stop)
            if close < 0:
                raise ParseError(start, "missing close-brace for variable name")
            return True, [], close + 1
        name = position
        while position < stop:
            if self.text[position].isalnum() or self.text[position] == "_":
                position += 1
            elif self.text.startswith("::", position):
                position += 2
            else:
                break
        if position == name:
            return False, [], position
        scripts = []
        if self.at(position) == "(":
            _, scripts, position = self.substitute(position + 1, stop, ")")
        return True, scripts, position

    # Command substitutions inside an expression
    def expression(self, start, stop):
        scripts = []
        position = start
        while position < stop:
            char = self.text[position]
            if char == "\\":
                position += 2
            elif char == "[":
                commands, position = self.script(position + 1, stop, bracket=True)
                scripts.append(commands)
            elif char == "{":
                opening = position
                depth = 0
                while position < stop:
                    if self.text[position] == "{":
                        depth += 1
                    elif self.text[position] == "}":
                        depth -= 1
                        if not depth:
                            break
                    position += 1
                if depth:
                    raise ParseError(opening, "missing close-brace in expression")
                position += 1
            elif char == '"':
                _, inner, position = self.substitute(position + 1, stop, '"')
                scripts.extend(inner)
            elif char == "$":
                _, inner, position = self.variable(position, stop)
                scripts.extend(inner)
            else:
                position += 1
        return scripts


# Commands, usages and proc bodies of one tool, from tools/list_commands.tcl
class CommandList:
    def __init__(self, tool_command, script):
        try:
            run = subprocess.run(shlex.split(tool_command) + [script], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise SystemExit(f"commands: FAIL '{tool_command}' did not run: {error}")
        self.commands = set()
        self.usages = {}
        self.bodies = {}
        block = None
        lines = []
        for line in run.stdout.splitlines():
            if block is not None:
                if line in ("help-end", "body-end"):
                    kind, name = block
                    text = "\n".join(lines)
                    if kind == "body":
                        self.bodies[name] = text
                    else:
                        usage = text.split("\n\n")[0]
                        if re.match(re.escape(name) + r"(\s|$)", usage):
                            self.usages[name] = set(re.findall(r"(?<![\w-])-[A-Za-z_][A-Za-z0-9_]*", usage))
                    block = None
                else:
                    lines.append(line)
            elif line.startswith("command "):
                self.commands.add(line[8:])
            elif line.startswith(("help-begin ", "body-begin ")):
                kind, name = line.split(" ", 1)
                block = (kind[:4], name.lstrip(":") if kind == "help-begin" else name)
                lines = []
        if run.returncode or not self.commands:
            raise SystemExit(f"commands: FAIL '{tool_command} {script}' gave no command list (exit {run.returncode})")

    def has(self, name):
        return ("::" + name.lstrip(":")) in self.commands

    # Options from the usage, or else from the keys and flags that the proc itself parses
    def options(self, name, depth=0):
        if name in self.usages:
            return self.usages[name], "help"
        body = self.bodies.get("::" + name.lstrip(":"))
        if body is None or depth > 2:
            return None, None
        found = set()
        for keys, flags in re.findall(r"parse_key_args\s+\S+\s+\S+\s+keys\s+\{([^}]*)\}\s+flags\s+\{([^}]*)\}", body):
            found.update(re.findall(r"-[A-Za-z_][A-Za-z0-9_]*", keys + " " + flags))
        if found:
            return found, "proc"
        for callee in re.findall(r"\[\s*([\w:]+)[^\]]*\$args\b", body):
            space = name.lstrip(":").rpartition("::")[0]
            for candidate in (f"{space}::{callee}", callee, f"sta::{callee}"):
                options, _ = self.options(candidate.lstrip(":"), depth + 1)
                if options:
                    return options, "proc"
        return None, None

    def methods(self, method):
        found = set()
        for space in ("odb", "sta"):
            for command in self.commands:
                if command.startswith(f"::{space}::") and command.endswith("_" + method):
                    found.add(command[len(space) + 4:-len(method) - 1])
        return found


# Script, expression and body arguments of the control commands
def nested(name, words):
    kinds = []
    count = len(words)
    if name == "if":
        index = 1
        kinds.append((index, "expr"))
        index += 1
        while index < count:
            if words[index].literal == "then":
                index += 1
            kinds.append((index, "script"))
            index += 1
            if index < count and words[index].literal == "elseif":
                kinds.append((index + 1, "expr"))
                index += 2
            elif index < count and words[index].literal == "else":
                index += 1
            elif index < count:
                kinds.append((index, "script"))
                break
    elif name == "while":
        kinds = [(1, "expr"), (2, "script")]
    elif name == "for":
        kinds = [(1, "script"), (2, "expr"), (3, "script"), (4, "script")]
    elif name in ("foreach", "lmap"):
        kinds = [(count - 1, "script")]
    elif name == "dict" and count > 1 and words[1].literal in ("for", "map", "update", "with"):
        kinds = [(count - 1, "script")]
    elif name == "proc":
        kinds = [(3, "script")]
    elif name == "catch" or (name == "eval" and count == 2):
        kinds = [(1, "script")]
    elif name == "time":
        kinds = [(1, "script")]
    elif name == "expr" and count == 2:
        kinds = [(1, "expr")]
    elif name == "uplevel":
        kinds = [(count - 1, "script")]
    elif name == "namespace" and count > 1 and words[1].literal == "eval":
        kinds = [(count - 1, "script")]
    elif name == "with_output_to_variable":
        kinds = [(2, "script")]
    elif name == "try":
        kinds = [(1, "script")]
        index = 2
        while index < count:
            handler = words[index].literal
            step = {"on": 3, "trap": 3, "finally": 1}.get(handler)
            if step is None:
                break
            kinds.append((index + step, "script"))
            index += step + 1
    elif name == "switch":
        index = 1
        while index < count and (words[index].literal or "").startswith("-"):
            index += 1 + (words[index].literal in ("-matchvar", "-indexvar"))
            if words[index - 1].literal == "--":
                break
        index += 1
        if count - index == 1:
            kinds = [(index, "switch")]
        else:
            kinds = [(body, "script") for body in range(index + 1, count, 2)]
    return [(index, kind) for index, kind in kinds if index < count]


class Checker:
    def __init__(self, reference, layout, builtins, tool_names):
        self.reference = reference
        self.layout = layout
        self.builtins = builtins
        self.tool_names = tool_names
        self.layout_only = {name[2:] for name in layout.commands - reference.commands if name.count("::") == 1}
        self.procs = {}
        self.failures = 0
        self.collected = None

    # A finding fails the check, or is only collected while the layout tool's own procs are read
    def fail(self, where, text, finding=None):
        if self.collected is not None:
            if finding:
                self.collected.add(finding)
            return
        self.failures += 1
        print(f"  FAIL  {where}: {text}")

    # A line that cannot be parsed always fails
    def unparsed(self, path, source, error):
        self.failures += 1
        print(f"  FAIL  {path}:{source.line_of(error.position)}: cannot parse: {error}")

    def parse(self, path, source, start, stop, report=True):
        try:
            return source.script(start, stop)[0]
        except ParseError as error:
            if report:
                self.unparsed(path, source, error)
            return None

    # Procs that a Tcl file defines, at any depth, with the namespace they are defined in
    def tcl_procs(self, path, text, report=False):
        source = TclSource(text)
        names = {}
        pending = [(self.parse(path, source, 0, len(text), report) or [], "")]
        while pending:
            commands, space = pending.pop()
            for command in commands:
                literal = [word.literal for word in command.words]
                if len(literal) == 4 and literal[0] == "proc" and literal[1]:
                    name = literal[1][2:] if literal[1].startswith("::") else "::".join(filter(None, [space, literal[1]]))
                    names[name] = f"{path}:{source.line_of(command.position)}"
                inner = space
                if len(literal) > 2 and literal[:2] == ["namespace", "eval"] and literal[2]:
                    inner = literal[2][2:] if literal[2].startswith("::") else "::".join(filter(None, [space, literal[2]]))
                for index, kind in nested(literal[0] if literal else None, command.words):
                    word = command.words[index]
                    if kind == "script" and word.braced:
                        pending.append((self.parse(path, source, *word.braced, report) or [], inner))
        return names

    def tcl_file(self, path, text):
        source = TclSource(text)
        self.used = {}
        self.methods = {}
        self.sourced = {}
        self.dynamic = []
        commands = self.parse(path, source, 0, len(text))
        if commands is None:
            return
        self.walk(path, source, commands)
        if self.collected is not None:
            return
        for name in sorted(name for name, found in self.used.items() if found[0] == "OpenROAD"):
            options = " ".join(sorted(self.used[name][1]))
            print(f"  {path}: {name} {options}".rstrip())
        for kind in ("Tcl", "project", "sourced"):
            names = sorted(name for name, found in self.used.items() if found[0] == kind)
            if names:
                print(f"  {path}: {kind} {' '.join(names)}")
        if self.methods:
            print(f"  {path}: methods {' '.join(sorted(self.methods))}")
        for where, text in self.dynamic:
            print(f"  {where}: not followed, {text}")

    def walk(self, path, source, commands):
        for command in commands:
            where = f"{path}:{source.line_of(command.position)}"
            for word in command.words:
                for script in word.scripts:
                    self.walk(path, source, script)
            if not command.words:
                continue
            first = command.words[0]
            if first.literal is None or first.expand:
                self.object_call(where, command, source.text[first.start])
                continue
            self.command(where, first.literal, command)
            for index, kind in nested(first.literal, command.words):
                self.body(path, source, command.words[index], kind, first.literal)

    def body(self, path, source, word, kind, name):
        where = f"{path}:{source.line_of(word.start)}"
        try:
            if kind == "expr":
                for script in source.expression(*word.braced) if word.braced else []:
                    self.walk(path, source, script)
            elif not word.braced:
                if word.literal is None:
                    self.dynamic.append((where, f"the script of {name} is built at run time"))
            elif kind == "switch":
                for body in source.list_words(*word.braced)[1::2]:
                    if body.literal != "-":
                        self.body(path, source, body, "script", name)
            else:
                self.walk(path, source, source.script(*word.braced)[0])
        except ParseError as error:
            self.unparsed(path, source, error)

    # A call on an object: the method must be an odb or sta method of some class
    def object_call(self, where, command, opening):
        first = command.words[0]
        if first.expand or opening not in "$[" or len(first.scripts) > 1 or len(command.words) < 2 \
                or command.words[1].literal is None:
            self.fail(where, "the command word is built at run time")
            return
        method = command.words[1].literal
        classes = self.reference.methods(method)
        if not classes:
            extra = " (laypnr has it)" if self.layout.methods(method) else ""
            self.fail(where, f"method {method} is no odb or sta method of OpenROAD{extra}", f"method {method}")
            return
        self.methods[method] = classes

    def command(self, where, name, command):
        qualified = name.lstrip(":")
        if qualified in self.procs:
            self.used.setdefault(qualified, ("project", set()))
            return
        if qualified in self.sourced:
            self.used.setdefault(qualified, ("sourced", set()))
            return
        if not self.reference.has(qualified):
            extra = " (laypnr has it)" if self.layout.has(qualified) else ""
            self.fail(where, f"{name} is no OpenROAD command{extra}", name)
            return
        if self.builtins.has(qualified):
            self.used.setdefault(qualified, ("Tcl", set()))
            if qualified == "source":
                self.source(where, command)
            return
        found = self.used.setdefault(qualified, ("OpenROAD", set()))
        known, origin = self.reference.options(qualified)
        for word in command.words[1:]:
            if word.braced or word.literal is None or not OPTION.match(word.literal):
                continue
            option = word.literal
            if known is None:
                self.fail(where, f"{name} {option}: OpenROAD gives no options for {name}", f"{name} {option}")
            elif option not in known:
                laypnr_options, _ = self.layout.options(qualified)
                extra = " (laypnr's help lists it)" if option in (laypnr_options or ()) else ""
                self.fail(where, f"{name} {option} is not in OpenROAD's help{extra}", f"{name} {option}")
            else:
                found[1].add(option if origin == "help" else option + "*")

    # A file sourced from outside the repository lends its procs; the project's own are checked as files
    def source(self, where, command):
        if len(command.words) != 2:
            return
        path = command.words[1].literal
        if path is None:
            self.dynamic.append((where, "a file sourced from a run-time path"))
        elif os.path.isabs(path):
            if not os.path.isfile(path):
                self.fail(where, f"sourced file {path} is missing")
                return
            with open(path) as handle:
                names = self.tcl_procs(path, handle.read(), report=True)
            self.sourced.update(names)
            print(f"  {where}: {path} defines {' '.join(sorted(names))}, whose bodies are not checked")

    # Make files run tools only through the variables of tools/tools.mk
    def make_file(self, path, text):
        logical = []
        for number, line in enumerate(text.splitlines(), 1):
            if logical and logical[-1][1].endswith("\\"):
                logical[-1] = (logical[-1][0], logical[-1][1][:-1] + " " + line)
            else:
                logical.append((number, line))
        runs = {}
        for number, line in logical:
            if line.lstrip().startswith("#"):
                continue
            for word in SHELL_WORD.findall(line):
                if word in self.tool_names:
                    self.fail(f"{path}:{number}", f"names the tool {word}; use a variable of tools/tools.mk")
                elif word in self.layout_only:
                    self.fail(f"{path}:{number}", f"{word} is no OpenROAD command (laypnr has it)")
            for variable, script in re.findall(r"\$\((\w+_RUN)\)\s+(\S+)", line):
                runs.setdefault(variable, set()).add(script)
        for variable, scripts in sorted(runs.items()):
            print(f"  {path}: $({variable}) runs {' '.join(sorted(scripts))}")
        for script in sorted(set(re.findall(r"(?<![\w/.)])(?:flow|tools|constraints)/[\w.]+", text))):
            if not os.path.exists(script):
                self.fail(path, f"names {script}, which does not exist")

    # Python files run no tools and name none of the layout tool's own commands
    def python_file(self, path, text):
        try:
            tree = ast.parse(text, path)
        except SyntaxError as error:
            self.fail(f"{path}:{error.lineno}", f"cannot parse: {error.msg}")
            return
        imports = set()
        for node in ast.walk(tree):
            if isinstance(node, ast.Import):
                imports.update(alias.name for alias in node.names)
            elif isinstance(node, ast.ImportFrom):
                imports.add(node.module)
            elif isinstance(node, ast.Constant) and isinstance(node.value, str):
                for word in SHELL_WORD.findall(node.value):
                    if word in self.tool_names:
                        self.fail(f"{path}:{node.lineno}", f"names the tool {word}")
                    elif word in self.layout_only:
                        self.fail(f"{path}:{node.lineno}", f"{word} is no OpenROAD command (laypnr has it)")
        if "subprocess" in imports or re.search(r"\bos\.(system|popen|exec\w*|spawn\w*)\(", text):
            self.fail(path, "runs a program; tools run from tools/tools.mk")
        print(f"  {path}: imports {' '.join(sorted(imports))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--openroad", required=True, help="command line that runs OpenROAD on a script")
    parser.add_argument("--layout", required=True, help="command line that runs the layout tool on a script")
    parser.add_argument("--tclsh", default="tclsh")
    parser.add_argument("--procs", action="append", default=[], help="Tcl file of procs that the scripts may call")
    parser.add_argument("--tool", action="append", default=[], help="tool name that make and Python files must not name")
    parser.add_argument("paths", nargs="+")
    arguments = parser.parse_args()
    lister = os.path.join(os.path.dirname(os.path.abspath(__file__)), "list_commands.tcl")

    # Read the command lists
    print(f"commands: reading the commands of '{arguments.openroad}', '{arguments.layout}' and '{arguments.tclsh}'")
    reference = CommandList(arguments.openroad, lister)
    layout = CommandList(arguments.layout, lister)
    builtins = CommandList(arguments.tclsh, lister)
    checker = Checker(reference, layout, builtins, set(arguments.tool))
    print("commands: options marked * are the keys and flags that OpenROAD's own proc parses, where its help gives no usage")
    print(f"commands: OpenROAD has {len(reference.commands)} commands, {len(reference.usages)} with a usage, "
          f"laypnr {len(layout.commands)}, Tcl {len(builtins.commands)}; "
          f"laypnr has {len(checker.layout_only)} global commands that OpenROAD lacks")

    # Collect the files
    files = []
    for path in arguments.paths:
        if os.path.isdir(path):
            for folder, subfolders, names in os.walk(path):
                subfolders[:] = sorted(name for name in subfolders if name != "__pycache__")
                files.extend(os.path.join(folder, name) for name in sorted(names))
        elif os.path.isfile(path):
            files.append(path)
        else:
            checker.fail(path, "no such file or folder")

    # Collect the project's procs
    for path in arguments.procs + [path for path in files if path.endswith((".tcl", ".sdc"))]:
        with open(path) as handle:
            checker.procs.update(checker.tcl_procs(path, handle.read()))
    for path in arguments.procs:
        names = sorted(name for name, where in checker.procs.items() if where.startswith(path + ":"))
        print(f"commands: {path} gives the scripts {' '.join(names)}")

    # Check every file by its kind
    checked = 0
    for path in files:
        with open(path) as handle:
            text = handle.read()
        print(f"commands: {path}")
        checked += 1
        if path.endswith((".tcl", ".sdc")):
            checker.tcl_file(path, text)
        elif path.endswith(".mk") or os.path.basename(path) == "Makefile":
            checker.make_file(path, text)
        elif path.endswith(".py"):
            checker.python_file(path, text)
        elif path.endswith((".rst", ".md")):
            print(f"  {path}: documentation, not checked")
            checked -= 1
        else:
            checker.fail(path, "neither Tcl, SDC, make, Python nor documentation")

    # Name what the procs files hold beyond OpenROAD
    for path in arguments.procs:
        with open(path) as handle:
            text = handle.read()
        checker.collected = set()
        checker.tcl_file(path, text)
        print(f"commands: {path} holds laypnr's own {', '.join(sorted(checker.collected)) or 'nothing'}")
        checker.collected = None

    print(f"commands: {checked} of {len(files)} files checked, {checker.failures} failures")
    if checker.failures:
        sys.exit(1)
    print("commands: every command and option is OpenROAD's, Tcl's or the project's")


if __name__ == "__main__":
    main()
