import argparse
import re
import sys

import verilog_netlist

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_!][\w.\-+!*]*|-?[\d.]+(?:[eE][-+]?\d+)?[A-Za-z]*|[(){}:;,]', re.S)

# cells whose behaviour Liberty gives only as a state table
CLOCK_GATES = {
    "sg13g2_slgcp_1": ("GATE | SCE", ["GATE", "SCE", "CLK"]),
    "sg13g2_lgcp_1": ("GATE", ["GATE", "CLK"]),
}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        return parse_liberty_text(handle.read(), path)


def parse_liberty_text(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    words = TOKEN.findall(text)
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(words):
            word = words[position]
            if word == "}":
                position += 1
                return group
            name = word
            position += 1
            if words[position] == ":":
                group.attributes[name] = words[position + 1].strip('"')
                position += 2
                if words[position] == ";":
                    position += 1
                continue
            if words[position] != "(":
                raise LibertyError(f"{path}: cannot read near {name} {words[position]}")
            position += 1
            arguments = []
            while words[position] != ")":
                if words[position] != ",":
                    arguments.append(words[position].strip('"'))
                position += 1
            position += 1
            if position < len(words) and words[position] == "{":
                position += 1
                group.groups.append(group_body(Group(name, arguments)))
            else:
                if position < len(words) and words[position] == ";":
                    position += 1
                group.attributes.setdefault(name, arguments)
        return group

    if words[:2] != ["library", "("]:
        raise LibertyError(f"{path} is not a Liberty library")
    position = 0
    library = group_body(Group("root", []))
    return library.find("library")[0]


class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'()*&|+^]", text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def convert(self):
        result = self.any_of()
        if self.peek() is not None:
            raise LibertyError(f"cannot read function at {self.peek()}")
        return result

    def any_of(self):
        parts = [self.all_of()]
        while self.peek() in ("|", "+"):
            self.take()
            parts.append(self.all_of())
        return parts[0] if len(parts) == 1 else "(" + " | ".join(parts) + ")"

    def all_of(self):
        parts = [self.either()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            parts.append(self.either())
        return parts[0] if len(parts) == 1 else "(" + " & ".join(parts) + ")"

    def either(self):
        parts = [self.unary()]
        while self.peek() == "^":
            self.take()
            parts.append(self.unary())
        return parts[0] if len(parts) == 1 else "(" + " ^ ".join(parts) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.unary()
        token = self.take()
        if token == "(":
            result = self.any_of()
            if self.take() != ")":
                raise LibertyError("unbalanced parentheses in a function")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.fullmatch(r"[A-Za-z_]\w*", token):
            result = token
        else:
            raise LibertyError(f"cannot read function at {token}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog(text):
    return Expression(text).convert()


def state_pair(arguments):
    return [name.strip() for name in arguments]


def clear_preset_value(attribute):
    return {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}.get(attribute.strip('"'), "1'bx")


def model(cell):
    name = cell.arguments[0]
    pins = [pin for pin in cell.find("pin") if pin.attributes.get("direction") in ("input", "output")]
    inputs = [pin.arguments[0] for pin in pins if pin.attributes["direction"] == "input"]
    outputs = [pin.arguments[0] for pin in pins if pin.attributes["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if name in CLOCK_GATES:
        enable, _ = CLOCK_GATES[name]
        lines += [
            "  reg enable_latch;",
            "  always @(CLK or GATE" + (" or SCE" if "SCE" in inputs else "") + ")",
            "    if (!CLK)",
            f"      enable_latch = {enable};",
            "  assign GCLK = CLK & enable_latch;",
            "endmodule",
        ]
        return "\n".join(lines)

    if cell.find("statetable"):
        raise LibertyError(f"{name} has a state table and no hand-written model")

    for ff in cell.find("ff"):
        state, inverse = state_pair(ff.arguments)
        clock = verilog(ff.attributes["clocked_on"])
        lines += [f"  reg {state};", f"  wire {state}_clock = {clock};"]
        sensitivity = [f"posedge {state}_clock"]
        clear = ff.attributes.get("clear")
        preset = ff.attributes.get("preset")
        if clear:
            lines.append(f"  wire {state}_clear = {verilog(clear)};")
            sensitivity.append(f"posedge {state}_clear")
        if preset:
            lines.append(f"  wire {state}_preset = {verilog(preset)};")
            sensitivity.append(f"posedge {state}_preset")
        lines.append(f"  always @({' or '.join(sensitivity)})")
        branch = "if"
        if clear and preset:
            both = clear_preset_value(ff.attributes.get("clear_preset_var1", "X"))
            lines += [f"    if ({state}_clear && {state}_preset)", f"      {state} <= {both};"]
            branch = "else if"
        if clear:
            lines += [f"    {branch} ({state}_clear)", f"      {state} <= 1'b0;"]
            branch = "else if"
        if preset:
            lines += [f"    {branch} ({state}_preset)", f"      {state} <= 1'b1;"]
            branch = "else if"
        indent = "    else\n      " if branch != "if" else "    "
        lines.append(f"{indent}{state} <= {verilog(ff.attributes['next_state'])};")
        inverse_value = f"~{state}"
        if clear and preset:
            both = clear_preset_value(ff.attributes.get("clear_preset_var2", "X"))
            inverse_value = f"({state}_clear && {state}_preset) ? {both} : ~{state}"
        lines.append(f"  wire {inverse} = {inverse_value};")

    for latch in cell.find("latch"):
        state, inverse = state_pair(latch.arguments)
        lines.append(f"  reg {state};")
        enable = verilog(latch.attributes["enable"])
        data = verilog(latch.attributes["data_in"])
        clear = latch.attributes.get("clear")
        preset = latch.attributes.get("preset")
        lines.append("  always @*")
        branch = "if"
        if clear:
            lines += [f"    if ({verilog(clear)})", f"      {state} = 1'b0;"]
            branch = "else if"
        if preset:
            lines += [f"    {branch} ({verilog(preset)})", f"      {state} = 1'b1;"]
            branch = "else if"
        lines += [f"    {branch} ({enable})", f"      {state} = {data};"]
        lines.append(f"  wire {inverse} = ~{state};")

    for pin in pins:
        if pin.attributes["direction"] != "output":
            continue
        function = pin.attributes.get("function")
        if function is None:
            raise LibertyError(f"{name}/{pin.arguments[0]} has no function")
        lines.append(f"  assign {pin.arguments[0]} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--require", nargs="*", default=[], help="cells that must get a model")
    parser.add_argument("--netlist", nargs="*", default=[], help="every cell these use must get a model")
    parser.add_argument("--macro", nargs="*", default=[], help="modules that come from elsewhere")
    args = parser.parse_args()

    try:
        library = parse_liberty(args.liberty)
        models = {}
        skipped = []
        for cell in library.find("cell"):
            name = cell.arguments[0]
            if not any(pin.attributes.get("direction") == "output" for pin in cell.find("pin")):
                skipped.append(name)
                continue
            models[name] = model(cell)

        required = set(args.require)
        if args.netlist:
            modules = verilog_netlist.read(args.netlist)
            for module in modules.values():
                for cell, _ in module.instances.values():
                    if cell not in modules and cell not in args.macro:
                        required.add(cell)
        missing = sorted(required - set(models))
    except (LibertyError, verilog_netlist.NetlistError, KeyError, IndexError, OSError) as error:
        print(f"FAIL cell models: {error}")
        return 1
    if missing:
        print(f"FAIL cell models: no model for {' '.join(missing)}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models.values()) + "\n")
    print(f"{len(models)} cell models, {len(skipped)} cells without outputs left out, {len(required)} required")
    return 0


if __name__ == "__main__":
    sys.exit(main())
