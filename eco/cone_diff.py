#!/usr/bin/env python3
"""Compare two synthesized netlists of the block, module by module, and list the cones that differ.

Each register is matched by its instance name without Yosys's cell suffix, and its reset value is read from
that suffix ($_DFF_PN1_ and the like). A reset-only flop that resets to one holds the inverted bit, so its Q
and D are taken inverted. Every register's next value and every output of a module are simulated on the same
random values of the cone's leaves (inputs, register values, outputs of other modules and macros) in both
netlists, and a point differs when any vector gives another value. For a point that differs, the leaves that
hold one value on every differing vector are printed, which names the condition of the change.
"""
import argparse
import os
import random
import re
import sys

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
VECTORS = 3 * 4096


class Failure(Exception):
    pass


def read_liberty(path):
    functions, directions, cell, pin = {}, {}, None, None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                functions[cell], directions[cell] = {}, {}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions, directions


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Za-z_]\w*)'", r"~\1", text)


def name_token(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []

    def bits(self, expression):
        """Net bits of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_top(expression[1:-1]) for bit in self.bits(part)]
        match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
        if match:
            width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
            value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
            return [f"const{(value >> index) & 1}" for index in reversed(range(width))]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[(\d+)(:(\d+))?\])?", expression)
        if not match:
            raise Failure(f"{self.name}: cannot read connection {expression}")
        net = name_token(match.group(1))
        if match.group(2):
            high = int(match.group(3))
            low = int(match.group(5)) if match.group(5) else high
            return [f"{net}[{index}]" for index in range(high, low - 1, -1)]
        width = self.widths.get(net)
        if width is None or width == "scalar":
            return [net]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{net}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    with open(path) as stream:
        text = re.sub(r"\(\*.*?\*\)", "", stream.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(name_token(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for raw in split_top(declaration.group(5)):
                    net = name_token(raw)
                    if declaration.group(2):
                        module.widths[net] = (int(declaration.group(3)), int(declaration.group(4)))
                    else:
                        module.widths[net] = "scalar"
                    if kind == "input":
                        module.inputs.append(net)
                    elif kind == "output":
                        module.outputs.append(net)
                continue
            instance = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
            if instance and instance.group(1) not in ("assign",):
                pins = {}
                for connection in split_top(instance.group(3)):
                    pin = re.fullmatch(r"\.(\w+)\s*\((.*)\)", connection, re.S)
                    if not pin:
                        raise Failure(f"{module.name}: cannot read pin {connection[:60]}")
                    if pin.group(2).strip():
                        pins[pin.group(1)] = pin.group(2).strip()
                module.instances.append((name_token(instance.group(1)), name_token(instance.group(2)), pins))
            elif statement.startswith("assign"):
                raise Failure(f"{module.name}: assign statements are not read")
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


REGISTER = re.compile(r"^(.*?)\$_(S?DFFE?|DFFSRE?|SDFFC?E?|ALDFFE?|DLATCH)_([NP01]+)_$")


def register_key(instance):
    """Register name, Yosys cell type and its letters; an asynchronous reset's value is the third letter."""
    match = REGISTER.match(instance)
    return (match.group(1), match.group(2), match.group(3)) if match else (instance, "", "")


class Cones:
    """The combinational cones of one module."""

    def __init__(self, module, modules, functions, directions):
        self.module = module
        self.driver = {}
        self.registers = {}
        self.observed = {}
        for master, instance, pins in module.instances:
            if master in functions:
                sequential = any(pin in directions[master] and "CLK" in pin for pin in pins) or \
                    master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate")
                if sequential:
                    name, kind, suffix = register_key(instance)
                    reset_one = kind in ("DFF", "DFFE") and len(suffix) >= 3 and suffix[2] == "1"
                    inverted = reset_one and "SET_B" not in directions[master]
                    outputs = [module.bits(pins[pin])[0] for pin in ("Q", "Q_N") if pin in pins]
                    self.registers[name] = {"suffix": f"{kind}_{suffix}" if kind else "", "inverted": inverted, "master": master,
                                            "d": module.bits(pins["D"])[0] if "D" in pins else None,
                                            "q": module.bits(pins["Q"])[0] if "Q" in pins else None,
                                            "qn": module.bits(pins["Q_N"])[0] if "Q_N" in pins else None}
                    continue
                for pin, expression in pins.items():
                    if directions[master].get(pin) == "output" and pin in functions[master]:
                        self.driver[module.bits(expression)[0]] = (master, pin, pins)
            else:
                child = modules.get(master)
                for pin, expression in pins.items():
                    if child is not None and pin in child.inputs or child is None and master.startswith("RM_") \
                            and not re.search(r"DOUT|DO", pin):
                        for index, bit in enumerate(reversed(module.bits(expression))):
                            self.observed[f"{instance}.{pin}[{index}]"] = bit
        for port in module.outputs:
            for index, bit in enumerate(reversed(module.bits(port))):
                self.observed[f"output {port}[{index}]"] = bit
        for name, register in self.registers.items():
            if register["d"]:
                self.observed[f"register {name}"] = register["d"]

    def evaluate(self, leaves, mask):
        values = {"const0": 0, "const1": mask}
        for name, register in self.registers.items():
            value = leaves(f"register {name}")
            stored = (~value & mask) if register["inverted"] else value
            if register["q"]:
                values[register["q"]] = stored
            if register["qn"]:
                values[register["qn"]] = ~stored & mask
        results = {}
        stack_limit = sys.getrecursionlimit()
        sys.setrecursionlimit(max(stack_limit, 200000))

        def value_of(net):
            if net in values:
                return values[net]
            if net not in self.driver:
                values[net] = leaves(f"net {net}")
                return values[net]
            master, pin, pins = self.driver[net]
            inputs = {name: value_of(self.module.bits(expression)[0]) for name, expression in pins.items()
                      if name in INPUT_PINS[master]}
            values[net] = eval(EXPRESSIONS[master][pin], {}, inputs) & mask
            return values[net]

        self.support = {}
        owner = {}
        for name, register in self.registers.items():
            for net in (register["q"], register["qn"]):
                if net:
                    owner[net] = f"register {name}"
        supports = {}

        def support_of(net):
            if net in supports:
                return supports[net]
            if net in owner:
                found = {owner[net]}
            elif net not in self.driver:
                found = set() if net.startswith("const") else {f"net {net}"}
            else:
                master, pin, pins = self.driver[net]
                found = set()
                for name, expression in pins.items():
                    if name in INPUT_PINS[master]:
                        found |= support_of(self.module.bits(expression)[0])
            supports[net] = found
            return found

        for key, net in self.observed.items():
            self.support[key] = support_of(net)
            result = value_of(net)
            if key.startswith("register "):
                register = self.registers[key[len("register "):]]
                result = (~result & mask) if register["inverted"] else result
            results[key] = result
        return results, values


EXPRESSIONS, INPUT_PINS = {}, {}


def leaf_source(seed):
    generator = random.Random(seed)
    cache = {}
    third = VECTORS // 3

    def draw(key):
        if key not in cache:
            value = 0
            for index in range(VECTORS):
                chance = 0.5 if index < third else 0.03 if index < 2 * third else 0.97
                if generator.random() < chance:
                    value |= 1 << index
            cache[key] = value
        return cache[key]
    return draw, cache


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("released", help="synthesized netlist of the release")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", help="cell library, the kit's typical Liberty without it")
    args = parser.parse_args()
    try:
        liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", ""), LIBERTY)
        for path in (args.released, args.patched, liberty):
            if not os.path.isfile(path):
                raise Failure(f"{path} not found")
        functions, directions = read_liberty(liberty)
        for cell, pins in directions.items():
            INPUT_PINS[cell] = {pin for pin, direction in pins.items() if direction == "input"}
            EXPRESSIONS[cell] = {pin: python_expression(text) for pin, text in functions[cell].items()}
        released = read_netlist(args.released)
        patched = read_netlist(args.patched)
    except Failure as error:
        print(f"cone-diff: cannot run: {error}")
        return 2

    mask = (1 << VECTORS) - 1
    changed = 0
    only = sorted(set(released) ^ set(patched))
    for name in only:
        print(f"cone-diff: module {name} only in the {'release' if name in released else 'patched netlist'}")
        changed += 1
    for name in sorted(set(released) & set(patched)):
        old = Cones(released[name], released, functions, directions)
        new = Cones(patched[name], patched, functions, directions)
        for register in sorted(set(old.registers) | set(new.registers)):
            if register not in old.registers or register not in new.registers:
                print(f"cone-diff: {name}: register {register} only in the "
                      f"{'release' if register in old.registers else 'patched netlist'}")
                changed += 1
                continue
            before, after = old.registers[register]["suffix"], new.registers[register]["suffix"]
            if before != after:
                print(f"cone-diff: {name}: register {register} reset {before} -> {after}")
                changed += 1
        draw, drawn = leaf_source(1)
        old_results, _ = old.evaluate(draw, mask)
        new_results, _ = new.evaluate(draw, mask)
        for key in sorted(set(old_results) | set(new_results)):
            if key not in old_results or key not in new_results:
                print(f"cone-diff: {name}: {key} only in the {'release' if key in old_results else 'patched netlist'}")
                changed += 1
                continue
            difference = old_results[key] ^ new_results[key]
            if not difference:
                continue
            changed += 1
            fixed = []
            for leaf, value in sorted(drawn.items()):
                if leaf not in old.support.get(key, set()) | new.support.get(key, set()):
                    continue
                if value & difference == difference:
                    fixed.append(f"{leaf}=1")
                elif value & difference == 0:
                    fixed.append(f"{leaf}=0")
            count = bin(difference).count("1")
            print(f"cone-diff: {name}: {key} differs on {count} of {VECTORS} vectors, where "
                  f"{', '.join(fixed) if len(fixed) <= 40 else str(len(fixed)) + ' leaves are fixed'}; "
                  f"release gives {bin(old_results[key] & difference).count('1')} ones there, patched "
                  f"{bin(new_results[key] & difference).count('1')}")
    print(f"cone-diff: {changed} differences in {len(set(released) & set(patched))} modules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
