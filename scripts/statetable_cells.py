#!/usr/bin/env python3
"""Verilog models of the Liberty cells that are described by a statetable (the kit's clock gates)."""

import re
import sys


def read_group(text, start):
    depth = 0
    quoted = False
    for index in range(start, len(text)):
        character = text[index]
        if character == '"' and text[index - 1] != "\\":
            quoted = not quoted
        elif quoted:
            continue
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group at offset %d" % start)


def subgroups(body, kind):
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % kind, body):
        found.append((match.group(1), read_group(body, match.end() - 1)))
    return found


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, body)
    return match.group(1).strip() if match else None


# Liberty expressions: ! and postfix ' negate, ^ before * (or & or a space) before + (or |)
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*+^&|()]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.sum()
        if self.peek() is not None:
            raise ValueError("cannot read expression at %r" % self.peek())
        return result

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        factors = [self.factor()]
        while self.peek() == "^":
            self.take()
            factors.append(self.factor())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def factor(self):
        token = self.take()
        if token == "!":
            return "~" + self.factor()
        if token == "(":
            result = self.sum()
            if self.take() != ")":
                raise ValueError("missing )")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError("unexpected %r" % token)
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def statetable_model(name, body):
    head = re.search(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{", body)
    table_group = read_group(body, head.end() - 1)
    inputs = head.group(1).split()
    nodes = head.group(2).split()
    table = re.search(r"table\s*:\s*\"(.*?)\"\s*;", table_group, re.S).group(1)
    rows = [row.replace("\\", "").strip() for row in table.split(",") if row.replace("\\", "").strip()]

    ports = []
    outputs = []
    for pin, pin_body in subgroups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction == "input":
            ports.append(("input", pin))
        elif direction == "output":
            function = attribute(pin_body, "state_function") or attribute(pin_body, "function")
            if function is None:
                raise ValueError("%s: output %s has no function" % (name, pin))
            ports.append(("output", pin))
            outputs.append((pin, Expression(function).convert()))

    lines = ["module %s (%s);" % (name, ", ".join(pin for _, pin in ports))]
    lines += ["  %s %s;" % port for port in ports]
    lines += ["  reg %s;" % node for node in nodes]
    lines.append("  always @*")
    lines.append("    casez ({%s})" % ", ".join(inputs))
    for row in rows:
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != len(nodes):
            raise ValueError("%s: cannot read statetable row %r" % (name, row))
        pattern = "".join({"L": "0", "H": "1", "-": "?"}[value] for value in fields[0])
        actions = []
        for node, value in zip(nodes, fields[2]):
            if value in ("L", "H"):
                actions.append("%s = 1'b%s;" % (node, "1" if value == "H" else "0"))
            elif value != "N":
                raise ValueError("%s: next state %r is not L, H or N" % (name, value))
        lines.append("      %d'b%s: %s" % (len(inputs), pattern, " ".join(actions) if actions else ";"))
    lines.append("      default: ;")
    lines.append("    endcase")
    lines += ["  assign %s = %s;" % output for output in outputs]
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: statetable_cells.py LIBERTY OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    models = []
    for name, body in subgroups(text, "cell"):
        if re.search(r"\bstatetable\s*\(", body):
            models.append(statetable_model(name, body))
    if not models:
        sys.exit("no statetable cell in %s" % sys.argv[1])
    with open(sys.argv[2], "w") as handle:
        handle.write("// Generated by scripts/statetable_cells.py from %s\n" % sys.argv[1].rsplit("/", 1)[-1])
        handle.write("\n\n".join(models) + "\n")
    print("statetable cells: %s" % ", ".join(re.match(r"module (\S+)", model).group(1) for model in models))


if __name__ == "__main__":
    main()
