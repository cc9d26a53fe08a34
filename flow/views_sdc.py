#!/usr/bin/env python3
# ==============================================================================
# views_sdc.py : self-contained SDC of one mode for hand-off
# ==============================================================================
# Run as: python3 flow/views_sdc.py --sdc constraints/spr_func.sdc
#           --arrivals arrival_func.tsv --out views/spr_func.sdc

import argparse
import pathlib
import re
import sys
import textwrap

HELPER = "/opt/signoff/sdc.tcl"
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_fanout",
    "set_max_capacitance",
}


def fail(message):
    sys.exit(f"views_sdc.py: {message}")


def read_arrivals(path):
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) < 5 or (len(fields) - 2) % 3:
            fail(f"{path}:{number}: expected clock, pin, then corner, mean and pin arrival")
        clock, pin = fields[0], fields[1]
        try:
            means = [(fields[index], float(fields[index + 1]), float(fields[index + 2]))
                     for index in range(2, len(fields), 3)]
        except ValueError:
            fail(f"{path}:{number}: a mean arrival is not a number")
        references[clock] = (pin, means)
    if not references:
        fail(f"{path} names no clock")
    return references


def closing(text, start):
    # Brackets count only outside braces, as in Tcl
    braces = 0
    brackets = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif braces == 0 and char == "[":
            brackets += 1
        elif braces == 0 and char == "]":
            brackets -= 1
            if brackets == 0:
                return index
    return -1


def commands(text):
    pending = ""
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            yield number, line
            continue
        if not pending:
            start = number
        pending += line + "\n"
        braces = pending.count("{") - pending.count("}")
        if braces < 0:
            fail(f"line {number}: unbalanced braces")
        if braces == 0 and not line.endswith("\\"):
            yield start, pending.rstrip("\n")
            pending = ""
    if pending:
        fail(f"line {start}: command never closed")


def words_of(braced, where):
    body = braced.strip()
    if not (body.startswith("{") and body.endswith("}")):
        fail(f"{where}: expected a braced list, found {body}")
    names = body[1:-1].split()
    for name in names:
        if not re.fullmatch(r"[A-Za-z_]\w*(\[(\d+|\*)\])?", name):
            fail(f"{where}: '{name}' is not a plain port name")
    return names


class Generator:
    def __init__(self, references):
        self.references = references
        self.lists = {}
        self.objects = {}
        self.bound = {}

    def assign(self, name, value, where):
        reference = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", value)
        if reference:
            clock = reference.group(1)
            if clock not in self.references:
                fail(f"{where}: no reference for {clock} in the arrivals")
            self.bound[name] = clock
            pin, means = self.references[clock]
            spread = ", ".join(f"{mean:.1f}\0ps at {corner}" for corner, mean, _ in means)
            offset = max(abs(own - mean) for _, mean, own in means)
            note = (f"Budgets on {clock} count from its mean arrival at the registers ({spread}). "
                    f"The reference register arrives within {offset:.1f}\0ps of that mean at every corner, "
                    "while sign-off picks the nearest register at each corner on its own.")
            return ["# " + line.replace("\0", " ") for line in textwrap.wrap(note, 76)]
        if value.startswith("{"):
            self.lists[name] = words_of(value, where)
            return []
        if value.startswith("[get_ports "):
            self.objects[name] = self.expand(value, where)
            return []
        fail(f"{where}: can't resolve 'set {name} {value}'")

    def concat(self, arguments, where):
        parts = re.findall(r"\{[^{}]*\}|\$\w+|\S+", arguments)
        names = []
        for part in parts:
            if part.startswith("{"):
                names += words_of(part, where)
            elif part.startswith("$"):
                if part[1:] not in self.lists:
                    fail(f"{where}: {part} is not a list of names")
                names += self.lists[part[1:]]
            else:
                names += words_of("{" + part + "}", where)
        return "{" + " ".join(names) + "}"

    def expand(self, text, where):
        for name, clock in self.bound.items():
            pin = self.references[clock][0]
            text = text.replace("{*}$" + name, f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
        while "[concat " in text:
            first = text.index("[concat ")
            last = closing(text, first)
            if last < 0:
                fail(f"{where}: concat is never closed")
            text = text[:first] + self.concat(text[first + 8:last], where) + text[last + 1:]
        for name, names in self.lists.items():
            text = re.sub(r"\$" + name + r"\b", "{" + " ".join(names) + "}", text)
        for name, objects in self.objects.items():
            text = re.sub(r"\$" + name + r"\b", lambda match: objects, text)
        return text

    def residue(self, text, where):
        plain = re.sub(r"\[get_pins \{[^{}]*\}\]", "", text)
        for token in ("$", "{*}", "[concat", "[at_mean_arrival", "[mean_clock_arrival", "[expr", "[lindex"):
            if token in plain:
                fail(f"{where}: '{token}' is left after substitution in: {text}")


def generate(source, references):
    text = source.read_text()
    generator = Generator(references)
    lines = text.splitlines()
    if len(lines) < 3 or not lines[1].startswith(f"# {source.name} : "):
        fail(f"{source} does not start with its banner")
    description = lines[1].split(" : ", 1)[1]
    rule = lines[0]
    out = [
        rule,
        f"# {source.name} : {description}, self-contained",
        rule,
        f"# Generated by flow/views_sdc.py from {source.as_posix()} and the",
        "# mean clock arrivals of the routed database. Edit the source, not this file.",
    ]
    clocks_done = False
    after_clock = False
    dropped = False
    for start, command in commands("\n".join(lines[3:])):
        where = f"{source}:{start + 3}"
        stripped = command.strip()
        name = stripped.split()[0] if stripped and not stripped.startswith("#") else ""
        if after_clock and name != "create_clock":
            out.append("set_propagated_clock [all_clocks]")
            after_clock = False
            clocks_done = True
        if not name:
            # A blank line after dropped lines would part a comment from its commands
            if not (dropped and not stripped):
                out.append(command)
            dropped = False
            continue
        if name == "create_clock" and not clocks_done:
            after_clock = True
        if name == "source":
            if stripped.split()[1:] != [HELPER]:
                fail(f"{where}: only {HELPER} may be sourced, and it is dropped")
            dropped = True
            continue
        if name == "set":
            assignment = re.fullmatch(r"set\s+(\w+)\s+(.*)", stripped, re.S)
            if not assignment:
                fail(f"{where}: can't read '{stripped}'")
            notes = generator.assign(assignment.group(1), assignment.group(2).strip(), where)
            out += notes
            dropped = not notes
            continue
        if name not in COMMANDS:
            fail(f"{where}: '{name}' is not an SDC command that this generator passes on")
        expanded = generator.expand(command, where)
        generator.residue(expanded, where)
        out.append(expanded)
        dropped = False
    if not clocks_done:
        fail(f"{source} creates no clock")
    while out and not out[-1].strip():
        out.pop()
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write a mode's SDC with numbers in place of Tcl")
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--arrivals", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    result = generate(args.sdc, read_arrivals(args.arrivals))
    args.out.write_text(result)
    print(f"views_sdc.py: wrote {args.out} ({len(result.splitlines())} lines)")


if __name__ == "__main__":
    main()
