#!/usr/bin/env python3
"""Fan-in cones of changed registers, copied from a reference netlist into a routed one.

Usage: cone_patch.py START.v REFERENCE.v LIBERTY_DIR REGISTER_REGEX PREFIX OUT.tcl

Both netlists are simulated on the same random patterns: every register and macro output, and every
input port, gets one random word keyed by its name, and each gate is evaluated from the Boolean
function that Liberty gives its output (scan enable held at 0). A net of the reference whose word
equals that of a net of the start is taken from the start; every other gate of the cone of the D pins
of the registers that REGISTER_REGEX names is copied under PREFIX. Nets whose words are almost all
ones or all zeros are never matched, since a rare value could match by chance; their gates are copied.

The output is a Tcl file for a round script: eco_cone_cells (name, master, pin and net pairs) and
eco_cone_d (register, net). A match by simulation is no proof: the round's netlist is proved equal to
the patched RTL afterwards.

With --compare START.v REFERENCE.v LIBERTY_DIR, it lists instead every register D pin and clock-gate
enable whose word differs between the two netlists, and exits 1 if there is one.
"""

import glob
import gzip
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram|fakeregfile)")
HELD = {"scan_en": 0}


def liberty_functions(folder):
    """Output functions of every cell of the slow corner's Liberty files, as Python expressions."""
    functions = {}
    files = sorted(glob.glob(folder + "/asap7sc7p5t_*_SS_*.lib*"))
    if not files:
        raise SystemExit(f"no Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin.group(2))
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[match.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return re.sub(r"\b1\b", "MASK", expression)


class Netlist:
    """A flat gate netlist and the random-pattern word of each net."""

    def __init__(self, path, functions):
        with open(path) as handle:
            text = handle.read()
        self.functions = functions
        self.instances = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net
            self.instances[name.lstrip("\\")] = (master, pins)
        self.aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in functions.get(master, {}) or (SEQUENTIAL.search(master) and pin in ("QN", "Q", "GCLK")):
                    self.driver[net] = (name, master, pin)
                elif master not in functions and re.match(r"\w+_out(\[\d+\])?$", pin):
                    self.driver[net] = (name, master, pin)
        self.words = {}

    def leaf(self, tag):
        return random.Random(tag).getrandbits(WIDTH)

    def combinational(self, net):
        if net not in self.driver:
            return False
        name, master, pin = self.driver[net]
        return not SEQUENTIAL.search(master) and pin in self.functions.get(master, {})

    def word(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.words[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.words[current] = MASK
            elif current not in self.driver and current in self.aliases:
                source = self.aliases[current]
                if source not in self.words:
                    stack.append(source)
                    continue
                self.words[current] = self.words[source]
            elif current not in self.driver:
                port = current.lstrip("\\")
                self.words[current] = HELD[port] if port in HELD else self.leaf("port:" + port)
            elif not self.combinational(current):
                name, master, pin = self.driver[current]
                self.words[current] = self.leaf(f"leaf:{name}/{pin}")
            else:
                name, master, pin = self.driver[current]
                pins = self.instances[name][1]
                inputs = re.findall(r"[A-Za-z_]\w*", self.functions[master][pin])
                missing = [pins[i] for i in inputs if i in pins and pins[i] not in self.words]
                if missing:
                    stack.extend(missing)
                    continue
                values = {i: self.words[pins[i]] if i in pins else 0 for i in inputs}
                self.words[current] = eval(python_expression(self.functions[master][pin]),
                                           {"v": values, "MASK": MASK}) & MASK
            stack.pop()
        return self.words[net]

    def points(self):
        """Word of each register's D pin and each clock gate's enable, by instance and pin."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if SEQUENTIAL.search(master) and not master.startswith("fake"):
                for pin in ("ENA",) if master.startswith("ICG") else ("D",):
                    if pin in pins:
                        points[f"{name}/{pin}"] = self.word(pins[pin])
        return points


def balanced(word):
    ones = bin(word).count("1")
    return 64 <= ones <= WIDTH - 64


def compare(start_path, reference_path, folder):
    functions = liberty_functions(folder)
    start = Netlist(start_path, functions).points()
    reference = Netlist(reference_path, functions).points()
    common = sorted(set(start) & set(reference))
    differ = [point for point in common if start[point] != reference[point]]
    print(f"compare: {len(common)} points in both, {len(set(start) ^ set(reference))} in one only, "
          f"{len(differ)} differ")
    for point in differ:
        print(f"compare: differs {point}")
    return 1 if differ or len(common) == 0 else 0


def patch(start_path, reference_path, folder, pattern, prefix, out_path):
    functions = liberty_functions(folder)
    start = Netlist(start_path, functions)
    reference = Netlist(reference_path, functions)
    by_word = {}
    for net in sorted(start.driver):
        if start.combinational(net):
            by_word.setdefault(start.word(net), net)
    roots = sorted(name for name, (master, pins) in reference.instances.items()
                   if re.search(pattern, name) and SEQUENTIAL.search(master))
    if not roots:
        raise SystemExit(f"no register of the reference matches {pattern}")
    mapping = {}
    cells = []
    pending = []

    def resolve(net):
        if net in mapping:
            return mapping[net]
        if net not in reference.driver or not reference.combinational(net):
            if net in reference.driver:
                name, master, pin = reference.driver[net]
                if name not in start.instances or pin not in start.instances[name][1]:
                    raise SystemExit(f"{name}/{pin} of the reference is not in the start")
                mapping[net] = start.instances[name][1][pin]
            else:
                raise SystemExit(f"net {net} of the reference has no driver in a cone")
            return mapping[net]
        word = reference.word(net)
        if balanced(word) and word in by_word:
            mapping[net] = by_word[word]
            return mapping[net]
        name, master, pin = reference.driver[net]
        cell = f"{prefix}{len(cells) + len(pending)}"
        pending.append(cell)
        mapping[net] = f"{cell}_out"
        connections = []
        for cell_pin, cell_net in sorted(reference.instances[name][1].items()):
            if cell_pin in functions[master]:
                if cell_net != net:
                    raise SystemExit(f"{name} drives a second output in the cone")
                connections.append((cell_pin, f"{cell}_out"))
            else:
                connections.append((cell_pin, resolve(cell_net)))
        pending.remove(cell)
        cells.append((cell, master, connections))
        return mapping[net]

    d_pins = [(name, resolve(reference.instances[name][1]["D"])) for name in roots]
    with open(out_path, "w") as out:
        out.write("# Generated by eco/r11/cone_patch.py; do not edit. Cells of the reference's cones of\n")
        out.write(f"# the registers matching {pattern} that the start lacks, and the registers' new D nets.\n")
        out.write("set eco_cone_cells {\n")
        for cell, master, connections in cells:
            out.write(f"  {{{cell} {master} {{{' '.join(f'{p} {{{n}}}' for p, n in connections)}}}}}\n")
        out.write("}\nset eco_cone_d {\n")
        for name, net in d_pins:
            out.write(f"  {{{{{name}}} {{{net}}}}}\n")
        out.write("}\n")
    print(f"cone patch: {len(roots)} registers, {len(cells)} cells copied, written to {out_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--compare":
        sys.exit(compare(*sys.argv[2:5]))
    if len(sys.argv) != 7:
        raise SystemExit(__doc__)
    sys.exit(patch(*sys.argv[1:7]))
