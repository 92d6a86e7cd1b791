#!/usr/bin/env python3
"""Zero-delay Verilog models, from Liberty, of the cells that a netlist uses."""

import argparse
import gzip
import re
import sys

CELL_HEADER = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'([A-Za-z_][A-Za-z0-9_]*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)')
OPERATORS = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Unsupported(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().replace("\\\n", " ")


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise Unsupported("unbalanced braces")


def split_group(body):
    """Return the attributes at the top of a group body and its subgroups as (header, body)."""
    top = []
    groups = []
    index = 0
    segment_start = 0
    while index < len(body):
        if body[index] == "{":
            header_start = max(body.rfind(";", 0, index), body.rfind("}", 0, index)) + 1
            top.append(body[segment_start:header_start])
            end = matching_brace(body, index)
            groups.append((body[header_start:index].strip(), body[index + 1:end]))
            index = end + 1
            segment_start = index
        else:
            index += 1
    top.append(body[segment_start:])
    attributes = {}
    for name, value in ATTRIBUTE.findall("".join(top)):
        attributes[name] = value.strip().strip('"')
    return attributes, groups


def group_name(header):
    match = re.match(r'([A-Za-z_]+)\s*\((.*)\)\s*$', header, re.S)
    if not match:
        return header, ""
    return match.group(1), match.group(2).strip().strip('"')


def expression(text, names):
    """Translate a Liberty Boolean function to a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    output = []
    previous_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous_operand and starts_operand:
            output.append("&")
        if token == "'":
            raise Unsupported(f"postfix negation in {text!r}")
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                raise Unsupported(f"unknown name {token} in {text!r}")
            output.append(names[token])
        elif token in ("0", "1"):
            output.append("1'b" + token)
        elif token in OPERATORS:
            output.append(OPERATORS[token])
        else:
            raise Unsupported(f"operator {token} in {text!r}")
        previous_operand = token == ")" or bool(re.match(r"[A-Za-z_01]", token))
    return " ".join(output)


def cell_model(name, body):
    attributes, groups = split_group(body)
    pins = {}
    sequential = []
    for header, group_body in groups:
        kind, argument = group_name(header)
        if kind == "pin":
            pins[argument] = split_group(group_body)[0]
        elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            sequential.append((kind, argument, split_group(group_body)[0]))
        elif kind == "bus" or kind == "bundle":
            raise Unsupported(f"{kind} pins")

    inputs = sorted(pin for pin, values in pins.items() if values.get("direction") == "input")
    outputs = sorted(pin for pin, values in pins.items() if values.get("direction") == "output")
    names = {pin: pin for pin in inputs}
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]

    # Model the clock gate latch, open while the clock is low
    gating = attributes.get("clock_gating_integrated_cell", "")
    if gating:
        if gating != "latch_posedge_precontrol":
            raise Unsupported(f"clock gate style {gating}")
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        enables = [pin for pin in inputs if pins[pin].get("clock_gate_enable_pin") == "true"
                   or pins[pin].get("clock_gate_test_pin") == "true"]
        if len(clock) != 1 or not enables:
            raise Unsupported("clock gate pins")
        lines.append("    reg IQ;")
        lines.append(f"    always @({' or '.join(clock + enables)})")
        lines.append(f"        if (!{clock[0]}) IQ = {' | '.join(enables)};")
        names["IQ"] = "IQ"
        sequential = [entry for entry in sequential if entry[0] != "statetable"]

    for kind, argument, values in sequential:
        if kind != "ff":
            raise Unsupported(kind)
        if "clear" in values or "preset" in values:
            raise Unsupported("flop with clear or preset")
        state, inverse = [part.strip().strip('"') for part in argument.split(",")]
        clock = values["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append(f"    always @({edge} {clock.lstrip('!').strip()})")
        lines.append(f"        {state} <= {expression(values['next_state'], names)};")
        names[state] = state
        names[inverse] = inverse

    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise Unsupported(f"output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def used_cells(netlist):
    used = {}
    with open(netlist) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1)
                connected = match.group(3) not in ("", ")")
                used[cell] = used.get(cell, False) or connected
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--provided", nargs="*", default=[], help="cells modelled elsewhere")
    arguments = parser.parse_args()

    used = used_cells(arguments.netlist)
    wanted = {cell for cell in used if cell not in arguments.provided}
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in CELL_HEADER.finditer(text):
            cell = match.group(1)
            if cell in wanted and cell not in models:
                end = matching_brace(text, match.end() - 1)
                try:
                    models[cell] = cell_model(cell, text[match.end():end])
                except Unsupported as error:
                    sys.exit(f"scan_cell_models: {cell}: {error}")

    # Cells without Liberty, such as taps, are allowed only where no instance connects a pin
    for cell in sorted(wanted - set(models)):
        if used[cell]:
            sys.exit(f"scan_cell_models: no Liberty model for {cell}, which has connected pins")
        models[cell] = f"module {cell} ();\nendmodule"

    with open(arguments.output, "w") as stream:
        stream.write("// Zero-delay cell models from Liberty\n\n")
        stream.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(models):
            stream.write(models[cell] + "\n\n")
    print(f"scan_cell_models: {len(models)} cell models for {len(used)} cell types")


if __name__ == "__main__":
    main()
