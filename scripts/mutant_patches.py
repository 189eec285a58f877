#!/usr/bin/env python3
"""Patches of the RTL, one per mutant of the sign-off's mutant draw."""

import argparse
import csv
import difflib
import json
import re
import sys
from pathlib import Path

COLUMNS = ["number", "draw", "verdict", "run", "change"]
CONTROL_WORDS = re.compile(r"^(if|for|else|case|casez|unique|end|endcase|endfunction|endtask|endgenerate|endmodule)\b")
BLOCK_WORDS = re.compile(r"\b(begin|end)\b")
ASSIGN = re.compile(r"^(\s*(?:assign\s+)?)([A-Za-z_]\w*)((?:\s*\[[^\]]*\])*)(\s*(<=|=)(?!=)\s*)")
DECLARATION = re.compile(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\b\s*(signed\b)?\s*((?:\[[^\]]*\]\s*)*)(.*)$")
LITERAL = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d*'[01]")
PIN = re.compile(r" \(Yosys's \$\w+, pin (\w+), bit (\d+) of (\d+)\)$")
LOGIC_OF = re.compile(r", in the logic of ([\w.\[\]]+)$")


class Untranslatable(Exception):
    pass


def code(line):
    return line.split("//", 1)[0].rstrip()


def indent(line):
    return line[:len(line) - len(line.lstrip())]


def identifiers(text):
    return set(re.findall(r"(?<![\w$'])[A-Za-z_]\w*", LITERAL.sub(" ", text)))


def is_control(text):
    text = text.strip()
    return bool(CONTROL_WORDS.match(text) or BLOCK_WORDS.search(text) or re.match(r"^\w+\s*:\s*begin\b", text))


def parenthesized(text):
    text = text.strip()
    if re.fullmatch(r"[\w.]+(\[[^\]]*\])*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_]+|'[01]", text):
        return text
    return f"({text})"


def split_path(path):
    parts = re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", path)
    if ".".join(parts) != path:
        raise Untranslatable(f"cannot read the name {path}")
    return parts


def split_index(part):
    found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", part)
    return found.group(1), None if found.group(2) is None else int(found.group(2))


def find_once(text, piece, what):
    count = text.count(piece)
    if count != 1:
        raise Untranslatable(f"'{piece}' occurs {count} times in {what}")
    return text.index(piece)


class Module:
    def __init__(self, name, path, first, last, lines):
        self.name = name
        self.path = path
        self.first = first
        self.last = last
        self.lines = lines
        self.scopes = {}
        stack = []
        for index in range(first, last + 1):
            self.scopes[index] = list(stack)
            for word in BLOCK_WORDS.findall(code(lines[index])):
                if word == "begin":
                    stack.append(index)
                elif stack:
                    stack.pop()

    def text(self, index):
        return code(self.lines[index])

    def branch_end(self, header):
        """Line of the end that closes the branch opened on line header."""
        return self.end_of(header, "branch")

    def block_end(self, header):
        """Line of the end that closes the block opened on line header, with its else branches."""
        return self.end_of(header, "block")

    def end_of(self, header, what):
        """A branch ends at the first word that closes it; a block only where a line leaves it closed."""
        depth = 0
        for index in range(header, self.last + 1):
            for word in BLOCK_WORDS.findall(self.text(index)):
                depth += 1 if word == "begin" else -1
                if depth == 0 and what == "branch":
                    return index
            if depth == 0 and what == "block":
                return index
        raise Untranslatable(f"{self.path}:{header + 1}: no end to the {what}")

    def closing(self, header):
        """Line of the end that closes the block opened on line header, which may itself begin with an end."""
        depth = 1
        for index in range(header + 1, self.last + 1):
            for word in BLOCK_WORDS.findall(self.text(index)):
                depth += 1 if word == "begin" else -1
            if depth <= 0:
                return index
        raise Untranslatable(f"{self.path}:{header + 1}: no end to the block")

    def loops(self, index):
        """Loop variables around a line, with whether each is a genvar."""
        found = {}
        for header in self.scopes[index]:
            loop = re.match(r"\s*for\s*\(\s*(genvar|int|integer)?\s*(\w+)\s*=", self.text(header))
            if loop:
                found[loop.group(2)] = loop.group(1) == "genvar"
        return found

    def labels(self, index):
        return {re.search(r"begin\s*:\s*(\w+)", self.text(header)).group(1)
                for header in self.scopes[index] if re.search(r"begin\s*:\s*\w+", self.text(header))}

    def generate_loop(self, label):
        for index in range(self.first, self.last + 1):
            loop = re.match(rf"\s*for\s*\(\s*genvar\s+(\w+)\s*=.*\bbegin\s*:\s*{label}\b", self.text(index))
            if loop:
                return loop.group(1)
        return None

    def statements(self, first, last):
        """Simple statements between two lines: first line, last line and the joined text."""
        found = []
        index = first
        while index <= last:
            text = self.text(index)
            if not text.strip() or is_control(text):
                index += 1
                continue
            end = index
            while not self.text(end).endswith(";"):
                end += 1
                if end > last or is_control(self.text(end)):
                    raise Untranslatable(f"{self.path}:{index + 1}: cannot read the statement")
            found.append((index, end, " ".join(self.text(k).strip() for k in range(index, end + 1))))
            index = end + 1
        return found

    def statement_at(self, index):
        start = index
        while start - 1 > self.first:
            text = self.text(start - 1)
            if not text.strip() or is_control(text) or text.endswith(";"):
                break
            start -= 1
        end = index
        while not self.text(end).endswith(";"):
            end += 1
        return start, end

    def declaration(self, name):
        found = []
        for index in range(self.first, self.last + 1):
            text = self.text(index)
            match = DECLARATION.match(text)
            if not match:
                continue
            for item in match.group(3).split(","):
                item = item.strip().rstrip(";").strip()
                declared = re.match(r"(\w+)\s*((?:\[[^\]]*\]\s*)*)", item)
                if declared and declared.group(1) == name:
                    dims = re.findall(r"\[([^\]]*)\]", match.group(2))
                    found.append((dims, re.findall(r"\[([^\]]*)\]", declared.group(2)), bool(match.group(1))))
        if len(found) != 1:
            raise Untranslatable(f"{name} is declared {len(found)} times in {self.name}")
        return found[0]

    def vector(self, name):
        """Most and least significant bit of a one-dimensional vector, and its sign."""
        packed, unpacked, signed = self.declaration(name)
        if unpacked or len(packed) > 1:
            raise Untranslatable(f"{name} in {self.name} is not a plain vector")
        if not packed:
            return 0, 0, signed
        bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", packed[0])
        if not bounds:
            raise Untranslatable(f"{name} in {self.name} has the range [{packed[0]}], not a number")
        return int(bounds.group(1)), int(bounds.group(2)), signed


class Design:
    def __init__(self, root):
        config = json.loads((root / "design.json").read_text())
        self.top = config["top"]
        self.lines = {}
        self.modules = {}
        for path in config["files"]:
            lines = (root / path).read_text().splitlines(keepends=True)
            if lines and not lines[-1].endswith("\n"):
                lines[-1] += "\n"
            self.lines[path] = lines
            for index, line in enumerate(lines):
                start = re.match(r"module\s+(\w+)", line)
                if start:
                    name, first = start.group(1), index
                elif line.startswith("endmodule"):
                    self.modules[name] = Module(name, path, first, index, lines)
        self.instances = {name: self.find_instances(module) for name, module in self.modules.items()}

    def find_instances(self, module):
        names = "|".join(sorted(self.modules))
        pattern = re.compile(rf"^\s*({names})\s*(#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S | re.M)
        body = "".join(code(module.lines[k]) + "\n" for k in range(module.first + 1, module.last))
        found = {}
        for match in pattern.finditer(body):
            line = module.first + 1 + body.count("\n", 0, match.start(1))
            found[match.group(3)] = (match.group(1), line, match.group(2) is not None)
        return found

    def count(self, name):
        """Instances of a module in the design; None for one inside a generate loop."""
        if name == self.top:
            return 1
        total = 0
        for parent, instances in self.instances.items():
            for module, line, _ in instances.values():
                if module != name:
                    continue
                above = self.count(parent)
                if above is None or any(self.modules[parent].loops(line).values()):
                    return None
                total += above
        return total

    def module_at(self, place):
        path, line = place
        for module in self.modules.values():
            if module.path == path and module.first <= line <= module.last:
                return module
        raise Untranslatable(f"no module of the design holds {path}:{line + 1}")


class Mutation:
    """Edits of the design's files for one mutant, and the patch that they make."""

    def __init__(self, design, row):
        self.design = design
        self.row = row
        self.edits = {}
        match = re.match(r"^(rtl/[\w./]+):(\d+): (.*)$", row["change"])
        if not match:
            raise Untranslatable("the change names no place file:line")
        self.path = match.group(1)
        if self.path not in design.lines:
            raise Untranslatable(f"{self.path} is not a file of the design")
        self.line = int(match.group(2)) - 1
        self.text = match.group(3)
        self.module = design.module_at((self.path, self.line))
        self.conditions = []

    # edits
    def replace(self, index, new_lines, path=None):
        path = path or self.path
        if (path, index) in self.edits:
            raise Untranslatable(f"two edits of {path}:{index + 1}")
        self.edits[(path, index)] = new_lines

    def patch(self):
        output = []
        for path in sorted({path for path, _ in self.edits}):
            old = self.design.lines[path]
            new = []
            for index, line in enumerate(old):
                new.extend(self.edits.get((path, index), [line]))
            if new == old:
                continue
            output.extend(difflib.unified_diff(old, new, f"a/{path}", f"b/{path}"))
        if not output:
            raise Untranslatable("the change leaves the RTL as it is")
        return "".join(output)

    # names
    def resolve(self, name):
        """The part of a hierarchical name inside the changed module, with the generate loops it picks."""
        parts = split_path(name)
        module = self.design.modules[self.design.top]
        chain = []
        while module is not self.module:
            if not parts or parts[0] not in self.design.instances[module.name]:
                raise Untranslatable(f"{name} does not lead to {self.module.name}")
            chain.append((module, parts[0]))
            module = self.design.modules[self.design.instances[module.name][parts.pop(0)][0]]
        conditions = []
        labels = set()
        while len(parts) > 1:
            label, index = split_index(parts[0])
            variable = self.module.generate_loop(label) if index is not None else None
            if variable is None:
                break
            conditions.append(f"{variable} == {index}")
            labels.add(label)
            parts.pop(0)
        self.single_instance(chain)
        return parts, conditions, labels

    def single_instance(self, chain):
        """A module with more instances is changed under a parameter that only the named one sets."""
        count = self.design.count(self.module.name)
        if count == 1 or "MUTANT" in self.conditions:
            return
        parent, instance = chain[-1]
        _, line, has_parameters = self.design.instances[parent.name][instance]
        if count is None or any(parent.loops(line).values()):
            raise Untranslatable(f"{self.module.name} has instances in generate loops")
        if self.design.count(parent.name) != 1:
            raise Untranslatable(f"{instance} stands in {parent.name}, which has more than one instance")
        self.conditions.append("MUTANT")
        header = self.module.lines[self.module.first]
        if re.fullmatch(r"module \w+ \(\n", header):
            self.replace(self.module.first, [header.replace(" (\n", " #(\n"), "  parameter bit MUTANT = 1'b0\n", ") (\n"])
        elif re.fullmatch(r"module \w+ #\(\n", header):
            self.replace(self.module.first, [header, "  parameter bit MUTANT = 1'b0,\n"])
        else:
            raise Untranslatable(f"cannot add a parameter to the header of {self.module.name}")
        text = parent.lines[line]
        space = indent(text)
        if has_parameters and text.rstrip().endswith("#("):
            self.replace(line, [text, f"{space}  .MUTANT (1'b1),\n"], parent.path)
        elif not has_parameters:
            found = re.fullmatch(rf"(\s*)(\w+) ({instance} \(\n)", text)
            if not found:
                raise Untranslatable(f"cannot read the instance {instance} of {parent.name}")
            self.replace(line, [f"{space}{found.group(2)} #(\n", f"{space}  .MUTANT (1'b1)\n", f"{space}) {found.group(3)}"],
                         parent.path)
        else:
            raise Untranslatable(f"cannot set a parameter of the instance {instance} of {parent.name}")

    def guard(self, conditions, changed, original):
        conditions = self.conditions + conditions
        if not conditions:
            return changed
        test = " && ".join(conditions)
        test = test if re.fullmatch(r"\w+", test) else f"({test})"
        return f"{test} ? {changed} : {parenthesized(original)}"

    def check_loops(self, text, conditions, index=None):
        """A change inside a loop must name its iteration, unless it is the same in every one."""
        index = self.line if index is None else index
        pinned = identifiers(" ".join(self.conditions + conditions))
        open_ = [name for name in self.module.loops(index) if name in identifiers(text) and name not in pinned]
        if open_:
            raise Untranslatable(f"'{text}' depends on the loop variable {', '.join(open_)} and the change does not say "
                                 f"which iteration")

    # changes
    def translate(self):
        text = PIN.sub("", self.text)
        pin = PIN.search(self.text)
        logic_of = LOGIC_OF.search(text)
        target = logic_of.group(1) if logic_of else None
        text = LOGIC_OF.sub("", text)
        forms = [
            (r"^([\w.\[\]]+) stuck at ([01])$", self.stuck_signal),
            (r"^([\w.\[\]]+) is never reset$", self.lost_reset),
            (r"^([\w.\[\]]+) (stuck at [01]|inverted) in '(.+)'$", self.operand),
            (r"^'(.+)' (stuck at [01]|inverted)(?: in '(.+)')?$", self.expression),
            (r"^the case match for '(.+)' (inverted|stuck at [01])$", self.case_match),
            (r"^(?:bit (\d+) of )?the value after '(if \(.+\) begin)' (inverted|stuck at [01])$", self.value_after),
        ]
        for pattern, method in forms:
            match = re.match(pattern, text)
            if match:
                return method(*match.groups(), target=target, pin=pin)
        raise Untranslatable(f"no translation for the form of '{self.text}'")

    def stuck_signal(self, name, value, target, pin):
        parts, conditions, labels = self.resolve(name)
        if len(parts) != 1:
            raise Untranslatable(f"{name} is not a signal of {self.module.name}")
        signal, bit = split_index(parts[0])
        msb, lsb, _ = self.module.vector(signal)
        found = self.assignments(signal, labels)
        for first, last, text in found:
            match = ASSIGN.match(self.module.lines[first])
            index = re.findall(r"\[([^\]]*)\]", match.group(3))
            rhs = text[ASSIGN.match(text).end():].rstrip(";").strip()
            local = []
            if bit is None and msb == lsb and not index:
                changed = f"1'b{value}"
            elif bit is not None and not index:
                if not lsb <= bit <= msb:
                    raise Untranslatable(f"{signal} has no bit {bit}")
                width = msb - lsb + 1
                mask = 1 << (bit - lsb)
                if value == "1":
                    changed = f"{parenthesized(rhs)} | {width}'h{mask:x}"
                else:
                    changed = f"{parenthesized(rhs)} & {width}'h{((1 << width) - 1) ^ mask:x}"
            elif bit is not None and len(index) == 1 and ":" not in index[0]:
                changed = f"1'b{value}"
                if re.fullmatch(r"\d+", index[0].strip()):
                    if int(index[0]) != bit:
                        continue
                else:
                    local = [f"{index[0].strip()} == {bit}"]
            else:
                raise Untranslatable(f"cannot single out {parts[0]} in {self.path}:{first + 1}")
            if changed == f"1'b{value}" and rhs in (f"1'b{value}", f"'{value}", value):
                continue
            self.rewrite(first, last, match, self.guard(conditions + local, changed, rhs))

    def assignments(self, signal, labels):
        module = self.module
        found = [statement for statement in module.statements(module.first + 1, module.last - 1)
                 if ASSIGN.match(statement[2]) and ASSIGN.match(statement[2]).group(2) == signal
                 and labels <= module.labels(statement[0])]
        every = sum(len(re.findall(rf"(?<![\w.]){signal}\s*(?:\[[^\]]*\]\s*)*(?:<=|=)(?!=)", module.text(k)))
                    for k in range(module.first + 1, module.last))
        inside = [s for s in module.statements(module.first + 1, module.last - 1)
                  if ASSIGN.match(s[2]) and ASSIGN.match(s[2]).group(2) == signal]
        if not found:
            raise Untranslatable(f"no assignment of {signal} in {module.name}")
        if every != len(inside):
            raise Untranslatable(f"{signal} is assigned in {module.name} in a way that cannot be read")
        return found

    def rewrite(self, first, last, match, rhs):
        line = self.module.lines[first]
        head = line[:match.end()]
        self.replace(first, [f"{head}{rhs};\n"])
        for index in range(first + 1, last + 1):
            self.replace(index, [])

    def lost_reset(self, name, target, pin):
        parts, conditions, labels = self.resolve(name)
        if len(parts) != 1 or split_index(parts[0])[1] is not None:
            raise Untranslatable(f"{name} is not a whole register of {self.module.name}")
        signal = parts[0]
        module = self.module
        header = self.line
        if not re.match(r"\s*always_ff\b", module.text(header)):
            headers = [k for k in module.scopes[header] if re.match(r"\s*always_ff\b", module.text(k))]
            if not headers:
                raise Untranslatable("the place is in no always_ff block")
            header = headers[-1]
        edges = re.findall(r"(?:pos|neg)edge\s+(\w+)", module.text(header))
        resets = edges[1:]
        branch = None
        for index in range(header + 1, module.block_end(header)):
            test = re.match(r"\s*if\s*\(\s*!?\s*(\w+)\s*\)\s*begin$", module.text(index))
            if test and test.group(1) in resets and module.scopes[index][-1] == header:
                branch = index
                break
        if branch is None:
            raise Untranslatable("no reset branch in the block")
        end = module.branch_end(branch)
        found = [s for s in module.statements(branch + 1, end - 1)
                 if ASSIGN.match(s[2]) and ASSIGN.match(s[2]).group(2) == signal]
        if not found:
            raise Untranslatable(f"{signal} has no reset in the block")
        for first, last, text in found:
            conditions_now = self.conditions + conditions
            if not conditions_now:
                for index in range(first, last + 1):
                    self.replace(index, [])
                continue
            negated = " || ".join(c.replace(" == ", " != ") if " == " in c else f"!{c}" for c in conditions_now)
            space = indent(module.lines[first])
            body = [f"  {module.lines[k]}" for k in range(first, last + 1)]
            self.replace(first, [f"{space}if ({negated}) begin\n"] + body + [f"{space}end\n"])
            for index in range(first + 1, last + 1):
                self.replace(index, [])

    def operand(self, name, change, expression, target, pin):
        line = self.module.text(self.line)
        find_once(line, expression, f"{self.path}:{self.line + 1}")
        signal, bit = split_index(split_path(name)[-1])
        occurrences = list(re.finditer(rf"(?<![\w.$']){signal}((?:\[[^\]]*\])*)", expression))
        if len(occurrences) != 1:
            raise Untranslatable(f"{signal} occurs {len(occurrences)} times in '{expression}'")
        occurrence = occurrences[0]
        index = re.findall(r"\[([^\]]*)\]", occurrence.group(1))
        local = []
        if index:
            if len(index) != 1 or ":" in index[0] or len(self.module.declaration(signal)[0]) != 1:
                raise Untranslatable(f"cannot single out one bit of {occurrence.group(0)}")
            if bit is not None:
                if re.fullmatch(r"\d+", index[0].strip()):
                    if int(index[0]) != bit:
                        raise Untranslatable(f"{name} is not {occurrence.group(0)}")
                else:
                    local = [f"{index[0].strip()} == {bit}"]
            changed = f"1'b{change[-1]}" if change.startswith("stuck") else f"!{occurrence.group(0)}"
        else:
            msb, lsb, signed = self.module.vector(signal)
            if bit is None and msb != lsb:
                raise Untranslatable(f"{name} names no bit of {signal}[{msb}:{lsb}]")
            bit = lsb if bit is None else bit
            if pin and (int(pin.group(3)) != msb - lsb + 1 or int(pin.group(2)) != bit - lsb):
                raise Untranslatable(f"the cell's bit {pin.group(2)} of {pin.group(3)} is not bit {bit} of {signal}[{msb}:{lsb}]")
            middle = f"1'b{change[-1]}" if change.startswith("stuck") else f"~{signal}[{bit}]" if msb != lsb else f"!{signal}"
            pieces = []
            if msb > bit:
                pieces.append(f"{signal}[{msb}]" if msb == bit + 1 else f"{signal}[{msb}:{bit + 1}]")
            pieces.append(middle)
            if bit > lsb:
                pieces.append(f"{signal}[{lsb}]" if bit == lsb + 1 else f"{signal}[{bit - 1}:{lsb}]")
            changed = "{" + ", ".join(pieces) + "}" if len(pieces) > 1 else middle
            if signed:
                changed = f"$signed({changed})"
        parts, conditions = self.scope(target)
        self.check_loops(expression, conditions + local)
        guarded = self.guard(conditions + local, changed, occurrence.group(0))
        if conditions or local or self.conditions:
            guarded = f"({guarded})"
        new_expression = expression[:occurrence.start()] + guarded + expression[occurrence.end():]
        self.apply(expression, new_expression, parts)

    def expression(self, expression, change, context, target, pin):
        line = self.module.text(self.line)
        context = context or expression
        find_once(line, context, f"{self.path}:{self.line + 1}")
        start = find_once(context, expression, f"'{context}'")
        if change.startswith("stuck"):
            if not (re.match(r"^!", expression) or re.search(r"==|!=|&&|\|\||<|>", expression)
                    or self.width(expression) == 1):
                raise Untranslatable(f"'{expression}' is not a one-bit expression")
            changed = f"1'b{change[-1]}"
        else:
            changed = f"!{parenthesized(expression)}"
        parts, conditions = self.scope(target)
        self.check_loops(expression, conditions)
        guarded = self.guard(conditions, changed, expression)
        if conditions or self.conditions:
            guarded = f"({guarded})"
        new_context = context[:start] + guarded + context[start + len(expression):]
        self.apply(context, new_context, parts)

    def width(self, expression):
        found = re.fullmatch(r"(\w+)(\[\d+\])?", expression.strip())
        if not found:
            return None
        msb, lsb, _ = self.module.vector(found.group(1))
        return 1 if found.group(2) else msb - lsb + 1

    def case_match(self, statement, change, target, pin):
        """The match of the case item whose body begins with the statement, as the target's logic sees it."""
        module = self.module
        line = module.text(self.line).strip()
        if " ".join(line.split()) != " ".join(statement.split()):
            raise Untranslatable(f"{self.path}:{self.line + 1} is not '{statement}'")
        item = self.line - 1
        while item > module.first and not module.text(item).strip():
            item -= 1
        labels = re.fullmatch(r"\s*([\w\s,']+?)\s*:\s*begin", module.text(item))
        if not labels or labels.group(1) == "default":
            raise Untranslatable(f"{self.path}:{self.line + 1} does not begin the body of a case item")
        start = next((k for k in range(item - 1, module.first, -1)
                      if re.match(r"\s*(unique\s+|priority\s+)?case\s*\(", module.text(k))
                      and len(indent(module.lines[k])) < len(indent(module.lines[item]))), None)
        if start is None:
            raise Untranslatable(f"no case statement around {self.path}:{item + 1}")
        subject = re.match(r"\s*(?:unique\s+|priority\s+)?case\s*\((.+)\)\s*$", module.text(start))
        finish = next((k for k in range(item, module.last) if module.text(k).strip() == "endcase"
                       and indent(module.lines[k]) == indent(module.lines[start])), None)
        if not subject or finish is None:
            raise Untranslatable(f"cannot read the case statement at {self.path}:{start + 1}")
        match = " || ".join(f"{subject.group(1)} == {label.strip()}" for label in labels.group(1).split(","))
        changed = f"!({match})" if change == "inverted" else f"1'b{change[-1]}"

        parts, conditions = self.scope(target)
        if parts is None or len(parts) != 1 or split_index(parts[0])[1] is not None:
            raise Untranslatable("the change names no whole register whose logic it is in")
        signal = parts[0]
        last = module.branch_end(item)
        elsewhere = [s for s in module.statements(start + 1, finish - 1)
                     if not item <= s[0] <= last and ASSIGN.match(s[2]) and ASSIGN.match(s[2]).group(2) == signal]
        if elsewhere:
            raise Untranslatable(f"{signal} is also set by another item, at {self.path}:{elsewhere[0][0] + 1}")
        self.check_loops(match, conditions, item)
        kept, copy = self.separate(item, last, signal)
        shift = len(indent(module.lines[item])) - len(indent(module.lines[start]))
        copy = [line[shift:] if line[:shift].isspace() else line for line in copy]
        copy[0] = f"{indent(module.lines[start])}if ({self.guard(conditions, changed, match)}) begin\n"
        self.replace(item, kept)
        for index in range(item + 1, last + 1):
            self.replace(index, [])
        self.replace(finish, [module.lines[finish]] + copy)

    def value_after(self, bit, statement, change, target, pin):
        """The target's value once the if statement has run, as the mux at its output gives it on."""
        module = self.module
        if " ".join(module.text(self.line).split()) != " ".join(statement.split()):
            raise Untranslatable(f"{self.path}:{self.line + 1} is not '{statement}'")
        if pin and pin.group(1) != "Y":
            raise Untranslatable(f"pin {pin.group(1)} of the if's mux is not the value after the if")
        parts, conditions = self.scope(target)
        if parts is None or len(parts) != 1:
            raise Untranslatable("the change names no register whose logic it is in")
        signal, element = split_index(parts[0])
        last = module.block_end(self.line)
        after = next((module.text(k).strip() for k in range(last + 1, module.last) if module.text(k).strip()), "")
        if after.startswith("else"):
            raise Untranslatable(f"cannot read the if statement at {self.path}:{self.line + 1}")

        # the element that the if sets, and its width
        mine = [s for s in module.statements(self.line + 1, last - 1)
                if ASSIGN.match(s[2]) and ASSIGN.match(s[2]).group(2) == signal]
        if not mine:
            raise Untranslatable(f"{signal} is not set under the if at {self.path}:{self.line + 1}")
        indexes = {re.sub(r"\s", "", ASSIGN.match(s[2]).group(3)) for s in mine}
        if len(indexes) != 1:
            raise Untranslatable(f"{signal} is set under the if with the indexes {', '.join(sorted(indexes))}")
        index = indexes.pop()
        selects = re.findall(r"\[([^\]]*)\]", index)
        if any(":" in select for select in selects):
            raise Untranslatable(f"cannot single out {signal}{index}")
        packed, unpacked, _ = module.declaration(signal)
        rest = (unpacked + packed)[len(selects):]
        if len(rest) > 1:
            raise Untranslatable(f"{signal}{index} is not a plain vector")
        msb, lsb = 0, 0
        if rest:
            bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", rest[0])
            if not bounds:
                raise Untranslatable(f"{signal}{index} has the range [{rest[0]}], not a number")
            msb, lsb = int(bounds.group(1)), int(bounds.group(2))
        width = msb - lsb + 1
        if bit is None and width != 1:
            raise Untranslatable(f"the change names no bit of {signal}{index}, {width} bits wide")
        offset = 0 if bit is None else int(bit)
        if offset >= width or (pin and (int(pin.group(3)) != width or int(pin.group(2)) != offset)):
            raise Untranslatable(f"bit {offset} of the value is not a bit of {signal}{index}, {width} bits wide")

        # which element, when the target names one
        local = []
        if element is not None:
            if len(selects) != 1:
                raise Untranslatable(f"cannot match {parts[0]} with {signal}{index}")
            if re.fullmatch(r"\d+", selects[0].strip()):
                if int(selects[0]) != element:
                    raise Untranslatable(f"{parts[0]} is not {signal}{index}")
            else:
                local = [f"{selects[0].strip()} == {element}"]

        # Nonblocking assignments cannot be read back, so in an always_ff the
        # target's assignments outside the reset branch go to a copy of it,
        # which the change then reads and the branch's end hands on.
        blocks = [k for k in module.scopes[self.line] if re.match(r"\s*always_(ff|comb)\b", module.text(k))]
        if not blocks:
            raise Untranslatable(f"{self.path}:{self.line + 1} is in no always_ff or always_comb block")
        block = blocks[-1]
        name = signal
        if re.match(r"\s*always_ff\b", module.text(block)):
            name = self.shadow(block, signal, packed, unpacked)
        elif any(ASSIGN.match(s[2]).group(5) != "=" for s in mine):
            raise Untranslatable(f"{signal} is set with <= in an always_comb block")

        target_text = f"{name}{index}" + (f"[{lsb + offset}]" if width > 1 else "")
        if change == "inverted":
            value = f"~{target_text}" if width > 1 else f"!{target_text}"
        else:
            value = f"1'b{change[-1]}"
        tests = self.conditions + conditions + local
        space = indent(module.lines[self.line])
        lines = [f"{space}{target_text} = {value};\n"]
        if tests:
            lines = [f"{space}if ({' && '.join(tests)}) begin\n", f"  {lines[0]}", f"{space}end\n"]
        self.replace(last, [module.lines[last]] + lines)

    def shadow(self, block, signal, packed, unpacked):
        """Send the register's assignments after the reset branch to a blocking copy; the copy's name."""
        module = self.module
        branch = next((k for k in range(block + 1, module.block_end(block))
                       if re.match(r"\s*if\s*\(\s*!?\s*\w+\s*\)\s*begin$", module.text(k))
                       and module.scopes[k][-1] == block), None)
        if branch is None:
            raise Untranslatable(f"no reset branch in the always_ff block at {self.path}:{block + 1}")
        start = module.branch_end(branch)
        if not re.fullmatch(r"\s*end\s+else\s+begin", module.text(start)):
            raise Untranslatable(f"the reset branch at {self.path}:{branch + 1} is not followed by a plain else")
        if not start < self.line:
            raise Untranslatable(f"{self.path}:{self.line + 1} is in the reset branch")
        finish = module.closing(start)
        copy = f"{signal}_mutant"
        if copy in identifiers("".join(module.lines[module.first:module.last + 1])):
            raise Untranslatable(f"{copy} is already a name in {module.name}")
        found = [s for s in module.statements(start + 1, finish - 1)
                 if ASSIGN.match(s[2]) and ASSIGN.match(s[2]).group(2) == signal]
        every = sum(len(re.findall(rf"(?<![\w.]){signal}\s*(?:\[[^\]]*\]\s*)*(?:<=|=)(?!=)", module.text(k)))
                    for k in range(start + 1, finish))
        if every != len(found) or any(ASSIGN.match(s[2]).group(5) != "<=" for s in found):
            raise Untranslatable(f"{signal} is set after the reset branch in a way that cannot be read")
        for first, _, _ in found:
            line = module.lines[first]
            match = ASSIGN.match(line)
            head = f"{match.group(1)}{copy}{match.group(3)}{match.group(4).replace('<=', '=', 1)}"
            self.replace(first, [head + line[match.end():]])
        space = indent(module.lines[start]) + "  "
        dimensions = "".join(f"[{d.strip()}] " for d in packed)
        arrays = "".join(f"[{d.strip()}]" for d in unpacked)
        self.replace(start, [module.lines[start], f"{space}logic {dimensions}{copy}{arrays};\n", f"{space}{copy} = {signal};\n"])
        self.replace(finish, [f"{space}{signal} <= {copy};\n", module.lines[finish]])
        return copy

    def scope(self, target):
        if target is None:
            if self.design.count(self.module.name) != 1:
                raise Untranslatable(f"{self.module.name} has more than one instance and the change names none")
            return None, []
        parts, conditions, _ = self.resolve(target)
        return parts, conditions

    # where the changed expression stands
    def apply(self, old, new, parts):
        module = self.module
        text = module.lines[self.line]
        port = re.match(r"\s*\.(\w+)\s*\(", text)
        if re.match(r"\s*if\s*\(.*\)\s*begin$", module.text(self.line)):
            if parts is None:
                self.replace(self.line, [text.replace(old, new, 1)])
            else:
                self.project(parts, old, new)
            return
        if re.match(r"\s*end\s+else\s+if\s*\(.*\)\s*begin$", module.text(self.line)):
            if parts is not None:
                self.alone_under(parts)
            self.replace(self.line, [text.replace(old, new, 1)])
            return
        if port:
            instance = self.instance_at(self.line)
            if parts is not None and parts != [instance, port.group(1)]:
                raise Untranslatable(f"{self.path}:{self.line + 1} connects {instance}.{port.group(1)}, not "
                                     f"{'.'.join(parts)}")
            self.replace(self.line, [text.replace(old, new, 1)])
            return
        first, last = module.statement_at(self.line)
        match = ASSIGN.match(module.lines[first])
        if not match:
            raise Untranslatable(f"{self.path}:{self.line + 1} is neither an assignment, a port nor an if")
        if parts is not None and (len(parts) != 1 or split_index(parts[0])[0] != match.group(2)):
            raise Untranslatable(f"{self.path}:{first + 1} assigns {match.group(2)}, not {'.'.join(parts)}")
        if parts is not None and split_index(parts[0])[1] is not None:
            raise Untranslatable(f"cannot single out {parts[0]} in {self.path}:{first + 1}")
        if first == self.line and text.find(old) < match.end():
            raise Untranslatable(f"'{old}' is not on the right of the assignment")
        self.replace(self.line, [text.replace(old, new, 1)])

    def instance_at(self, index):
        for name, (_, line, _) in self.design.instances[self.module.name].items():
            end = line
            while not self.module.text(end).endswith(");"):
                end += 1
            if line <= index <= end:
                return name
        raise Untranslatable(f"{self.path}:{index + 1} is in no instance")

    def alone_under(self, parts):
        """The condition of an else if governs its own branch and the ones after it: only the target may be set there."""
        module = self.module
        if len(parts) != 1 or split_index(parts[0])[1] is not None:
            raise Untranslatable(f"cannot single out {'.'.join(parts)} under the else if")
        signal = parts[0]
        last = module.closing(self.line)
        for first, _, text in module.statements(self.line + 1, last - 1):
            match = ASSIGN.match(text)
            if not match or match.group(2) != signal:
                raise Untranslatable(f"{self.path}:{first + 1} is governed by the else if at {self.path}:{self.line + 1} "
                                     f"and does not set {signal}")

    def project(self, parts, old, new):
        """The if statement's own copy for the target's assignments, with the changed condition."""
        module = self.module
        if len(parts) != 1 or split_index(parts[0])[1] is not None:
            raise Untranslatable(f"cannot single out {'.'.join(parts)} under the if")
        signal = parts[0]
        header = self.line
        last = module.block_end(header)
        after = next((module.text(k).strip() for k in range(last + 1, module.last) if module.text(k).strip()), "")
        if after.startswith("else"):
            raise Untranslatable(f"cannot read the if statement at {self.path}:{header + 1}")
        kept, copy = self.separate(header, last, signal)
        if old not in copy[0]:
            raise Untranslatable(f"'{old}' is not in the condition at {self.path}:{header + 1}")
        copy[0] = copy[0].replace(old, new, 1)
        self.replace(header, kept + copy)
        for index in range(header + 1, last + 1):
            self.replace(index, [])

    def separate(self, header, last, signal):
        """A block without the signal's assignments, and a copy of it with only them."""
        module = self.module
        found = module.statements(header + 1, last - 1)
        mine = [s for s in found if ASSIGN.match(s[2]) and ASSIGN.match(s[2]).group(2) == signal]
        others = [s for s in found if s not in mine]
        if not mine:
            raise Untranslatable(f"{signal} is not assigned in the block at {self.path}:{header + 1}")
        used = identifiers(module.text(header)) | identifiers(" ".join(s[2] for s in mine))
        comb = any(re.match(r"\s*always_comb\b", module.text(k)) for k in module.scopes[header])
        for first, _, text in others:
            match = ASSIGN.match(text)
            if match and match.group(5) == "=" and match.group(2) in used:
                raise Untranslatable(f"{self.path}:{first + 1} sets {match.group(2)}, which the copy reads")
            if comb and signal in identifiers(text):
                raise Untranslatable(f"{self.path}:{first + 1} reads {signal} in the same block")
        mine_lines = {k for first, end, _ in mine for k in range(first, end + 1)}
        other_lines = {k for first, end, _ in others for k in range(first, end + 1)}
        region = range(header, last + 1)
        kept = [module.lines[k] for k in region if k not in mine_lines]
        copy = [module.lines[k] for k in region if k not in other_lines and (k in mine_lines or is_control(module.text(k)))]
        return prune(kept), prune(copy)


def prune(lines):
    """Drop loops and branches left empty."""
    lines = list(lines)
    changed = True
    while changed:
        changed = False
        for k in range(len(lines) - 1):
            here = code(lines[k]).strip()
            if code(lines[k + 1]).strip() != "end":
                continue
            if re.match(r"^(if|for)\b.*\bbegin$", here):
                del lines[k:k + 2]
            elif re.match(r"^end\s+else\b.*\bbegin$", here):
                lines[k:k + 2] = [indent(lines[k]) + "end\n"]
            else:
                continue
            changed = True
            break
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="mutants.csv of a sign-off run")
    parser.add_argument("--out", required=True, help="folder of the patches")
    parser.add_argument("--number", type=int, action="append", help="this row, whatever its verdict (repeatable)")
    parser.add_argument("--root", default=".", help="the project's root")
    args = parser.parse_args()

    with open(args.csv, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            print(f"FAIL {args.csv}: columns {reader.fieldnames}, expected {COLUMNS}")
            return 1
        rows = list(reader)
    if args.number:
        chosen = [row for row in rows if int(row["number"]) in args.number]
        missing = set(args.number) - {int(row["number"]) for row in chosen}
        if missing:
            print(f"FAIL {args.csv}: no row numbered {', '.join(map(str, sorted(missing)))}")
            return 1
    else:
        chosen = [row for row in rows if row["verdict"] == "survived"]
        if not chosen:
            print(f"FAIL {args.csv}: no survivor")
            return 1

    # A patch written by hand for a row stands while the row names the same change.
    out = Path(args.out)
    by_hand = {}
    for path in out.glob("*.patch"):
        first = path.read_text().split("\n", 1)[0]
        if first.startswith("Written by hand"):
            by_hand[path.stem] = first

    design = Design(Path(args.root))
    patches = {}
    kept = []
    failed = 0
    for row in chosen:
        first = by_hand.get(row["number"], "")
        if first.endswith(f"row {row['number']} (draw {row['draw']}, {row['verdict']}): {row['change']}"):
            kept.append(row["number"])
            print(f"kept {out / (row['number'] + '.patch')}, written by hand")
            continue
        try:
            mutation = Mutation(design, row)
            mutation.translate()
            body = mutation.patch()
        except Untranslatable as problem:
            print(f"FAIL row {row['number']} ({row['draw']}, {row['verdict']}): {problem}; change: {row['change']}")
            failed += 1
            continue
        first = (f"Generated by scripts/mutant_patches.py from {args.csv}, row {row['number']} "
                 f"(draw {row['draw']}, {row['verdict']}): {row['change']}\n")
        patches[row["number"]] = first + body
    if failed:
        print(f"{failed} of {len(chosen)} rows not translated, no patch written")
        return 1

    out.mkdir(parents=True, exist_ok=True)
    if not args.number:
        for stale in out.glob("*.patch"):
            if stale.stem not in patches and stale.stem not in kept:
                stale.unlink()
    for number, text in patches.items():
        (out / f"{number}.patch").write_text(text)
        changed = sum(1 for line in text.splitlines()[1:] if line[:1] in "+-" and line[:3] not in ("+++", "---"))
        print(f"wrote {out / (number + '.patch')}: {changed} changed lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
