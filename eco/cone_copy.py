#!/usr/bin/env python3
"""Write the functional patch of a routed block: the fan-in cones that differ between two synthesized netlists.

Every register next value, clock gate enable and module output that differs (as eco/cone_diff.py finds them) is
a target. Its cone in the patched netlist is copied cell for cell, back to the leaves: registers, module inputs
and constants. A register only in the patched netlist is added, with its own cone. The patch is a JSON file for
the layout step, in the names of the routed database: hierarchical instance paths and bus bits with escaped
brackets, a slash before the cell's own name.

A leaf is named by a pin that carries it in the routed database: a register by its Q, a module input by the
first pin of the released module's cells on that net. A new register's clock and reset may come from any
released register of its module on the same clock and reset ("siblings"), so that the layout step can pick a
branch of the tree with room. A net of the patched cone that gives the same values as a
net of the released module, on every random vector of the comparison, is taken from that net's driver rather
than copied, so only the logic that changes is new; sign-off's equivalence proof covers the choice. New cells and
nets take the prefix given by --prefix.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_diff  # noqa: E402


class Failure(Exception):
    pass


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def module_path(module_name, top):
    marker = "$" + top + "."
    if marker not in module_name:
        raise Failure(f"module {module_name} has no instance path")
    return module_name.split(marker, 1)[1]


def layout_name(path, local):
    return "/".join(escaped(part) for part in path + [local])


def pins_on(module, modules, net, directions):
    """Cell pins of a module on a net, children's cells included, as (child path, instance, pin, direction)."""
    found = []
    for master, instance, pins in module.instances:
        for pin, expression in pins.items():
            if net not in module.bits(expression):
                continue
            if master in directions:
                found.append(([], instance, pin, directions[master].get(pin)))
            elif master in modules:
                child = modules[master]
                index = list(reversed(module.bits(expression))).index(net)
                port_bits = list(reversed(child.bits(pin)))
                for suffix, inner, inner_pin, direction in pins_on(child, modules, port_bits[index], directions):
                    found.append(([instance] + suffix, inner, inner_pin, direction))
    return found


class Patch:
    def __init__(self, old_module, new_module, old_modules, new_modules, top, prefix, functions, directions):
        self.old = old_module
        self.new = new_module
        self.old_modules = old_modules
        self.new_modules = new_modules
        self.directions = directions
        self.path = [module_path(new_module.name, top)]
        self.prefix = prefix
        self.old_cones = cone_diff.Cones(old_module, old_modules, functions, directions)
        self.new_cones = cone_diff.Cones(new_module, new_modules, functions, directions)
        self.register_of_q = {}
        for name, register in self.new_cones.registers.items():
            for net in (register["q"], register["qn"]):
                if net:
                    self.register_of_q[net] = name
        self.instance_of = {}
        for master, instance, pins in new_module.instances:
            self.instance_of[instance] = (master, pins)
        self.mask = (1 << cone_diff.VECTORS) - 1
        draw, _ = cone_diff.leaf_source(1)
        _, old_values = self.old_cones.evaluate(draw, self.mask)
        _, self.new_values = self.new_cones.evaluate(draw, self.mask)
        self.old_register_of_q = {register["q"]: name for name, register in self.old_cones.registers.items()
                                  if register["q"]}
        self.old_by_value = {}
        for net, value in old_values.items():
            if net in self.old_cones.driver:
                self.old_by_value.setdefault(value, net)
        self.reused = 0
        self.cells = []
        self.copied = {}
        self.new_nets = {}
        self.flops = []
        self.targets = []

    def full_instance(self, register):
        for master, instance, pins in self.new.instances:
            if cone_diff.register_key(instance)[0] == register and master in self.directions:
                return instance, master, pins
        raise Failure(f"{self.new.name}: no instance for register {register}")

    def old_pin_of(self, net):
        """A pin of the released module's cells on a net that both netlists name alike.

        The flow removes synthesis buffers, so a buffer's pin is taken only where no other cell reads the net."""
        pins = [(suffix, instance, pin) for suffix, instance, pin, direction
                in pins_on(self.old, self.old_modules, net, self.directions) if direction == "input"]
        pins.sort(key=lambda entry: self.is_buffer(entry[1]) if not entry[0] else False)
        for suffix, instance, pin in pins:
            return {"inst": layout_name(self.path + suffix, instance), "pin": pin}
        raise Failure(f"{self.old.name}: no cell reads {net}")

    def net_ref(self, net):
        """The layout net of a patched-netlist net: copied, a register's Q, a module input or a constant."""
        if net in self.new_nets:
            return {"new": self.new_nets[net]}
        if net in self.register_of_q:
            register = self.register_of_q[net]
            instance, master, pins = self.full_instance(register)
            pin = "Q" if self.new_cones.registers[register]["q"] == net else "Q_N"
            if register not in self.old_cones.registers:
                return {"new": self.flop_net(register, instance)}
            old_instance = self.old_register_instance(register)
            if pin != "Q" or self.old_cones.registers[register]["q"] is None:
                raise Failure(f"{self.new.name}: register {register} is read from {pin}")
            return {"inst": layout_name(self.path, old_instance), "pin": "Q"}
        if net in self.new_cones.driver:
            reused = self.reuse(net)
            return reused if reused else {"new": self.copy_cone(net)}
        if net.startswith("const"):
            raise Failure(f"{self.new.name}: a constant {net} reaches a copied cell")
        inputs = {bit for port in self.new.inputs for bit in self.new.bits(port)}
        if net in inputs:
            return self.old_pin_of(net)
        raise Failure(f"{self.new.name}: net {net} is neither copied, a register nor an input")

    def is_buffer(self, instance):
        return any(name == instance and master.startswith("sg13g2_buf_") for master, name, pins in self.old.instances)

    def reuse(self, net):
        """The released net that gives the same values, if there is one, named by its driver's output pin.

        A synthesis buffer is looked through, since the flow removes it."""
        value = self.new_values.get(net)
        if value is None or value in (0, self.mask):
            return None
        old_net = self.old_by_value.get(value)
        if old_net is None:
            return None
        self.reused += 1
        while True:
            if old_net in self.old_register_of_q:
                register = self.old_register_of_q[old_net]
                return {"inst": layout_name(self.path, self.old_register_instance(register)), "pin": "Q"}
            if old_net not in self.old_cones.driver:
                return self.old_pin_of(old_net)
            master, pin, pins = self.old_cones.driver[old_net]
            if not master.startswith("sg13g2_buf_"):
                instance = next(name for m, name, p in self.old.instances if p is pins)
                return {"inst": layout_name(self.path, instance), "pin": pin}
            old_net = self.old.bits(pins["A"])[0]

    def old_register_instance(self, register):
        for master, instance, pins in self.old.instances:
            if cone_diff.register_key(instance)[0] == register and master in self.directions:
                return instance
        raise Failure(f"{self.old.name}: no instance for register {register}")

    def new_net(self, net):
        if net not in self.new_nets:
            self.new_nets[net] = layout_name(self.path, f"{self.prefix}n{len(self.new_nets)}")
        return self.new_nets[net]

    def flop_net(self, register, instance):
        return self.new_net(self.new_cones.registers[register]["q"])

    def copy_cone(self, net):
        """Copies the cells that drive a net, back to the leaves, and returns the new net's name."""
        if net in self.new_nets:
            return self.new_nets[net]
        master, pin, pins = self.new_cones.driver[net]
        instance = next(name for name, (m, p) in self.instance_of.items() if p is pins)
        if instance in self.copied:
            return self.new_nets[net]
        self.copied[instance] = True
        name = layout_name(self.path, f"{self.prefix}{len(self.cells)}")
        record = {"name": name, "master": master, "pins": {}}
        self.cells.append(record)
        for cell_pin, expression in pins.items():
            if self.directions[master].get(cell_pin) == "output":
                record["pins"][cell_pin] = {"new": self.new_net(self.new.bits(expression)[0])}
        for cell_pin, expression in pins.items():
            if self.directions[master].get(cell_pin) == "input":
                record["pins"][cell_pin] = self.net_ref(self.new.bits(expression)[0])
        return self.new_nets[net]

    def add_register(self, register):
        instance, master, pins = self.full_instance(register)
        clock = self.new.bits(pins["CLK"])[0]
        reset = self.new.bits(pins["RESET_B"])[0] if "RESET_B" in pins else None
        siblings = []
        for old_master, old_instance, old_pins in self.old.instances:
            if old_master in self.directions and "CLK" in old_pins \
                    and self.old.bits(old_pins["CLK"])[0] == clock \
                    and (reset is None or self.old.bits(old_pins.get("RESET_B", "1'b1"))[0] == reset):
                siblings.append(layout_name(self.path, old_instance))
        if not siblings:
            raise Failure(f"{self.new.name}: no released register shares the clock and reset of {register}")
        sibling_name = siblings[0]
        record = {"name": layout_name(self.path, instance), "master": master, "pins": {}, "sibling": sibling_name,
                  "siblings": siblings}
        record["pins"]["Q"] = {"new": self.flop_net(register, instance)}
        record["pins"]["CLK"] = {"inst": sibling_name, "pin": "CLK"}
        if reset is not None:
            record["pins"]["RESET_B"] = {"inst": sibling_name, "pin": "RESET_B"}
        self.flops.append(record)
        self.flops_pending.append((record, self.new_cones.registers[register]["d"]))

    def build(self, keys):
        self.flops_pending = []
        for key in keys:
            if key.startswith("only "):
                self.add_register(key[len("only "):])
        for key in keys:
            if key.startswith("only "):
                continue
            net = self.new_cones.observed[key]
            if key.startswith("register "):
                register = key[len("register "):]
                target = [{"inst": layout_name(self.path, self.old_register_instance(register)), "pin": "D"}]
            elif key.startswith("output "):
                raise Failure(f"{self.new.name}: {key} differs; outputs are not patched")
            else:
                instance, _, rest = key.rpartition(".")
                port, _, index = rest.partition("[")
                child_master = next(m for m, i, p in self.new.instances if i == instance)
                child = self.new_modules[child_master]
                bit = list(reversed(child.bits(port)))[int(index.rstrip("]"))]
                target = [{"inst": layout_name(self.path + [instance] + suffix, inner), "pin": pin}
                          for suffix, inner, pin, direction in pins_on(child, self.new_modules, bit, self.directions)
                          if direction == "input"]
                if not target:
                    raise Failure(f"{self.new.name}: {key} reaches no cell")
            source = self.net_ref(net)
            for pin in target:
                self.targets.append({**pin, "net": source})
        for record, d in self.flops_pending:
            record["pins"]["D"] = self.net_ref(d)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("released", help="synthesized netlist of the release")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("output", help="patch for the layout step (JSON)")
    parser.add_argument("--top", default="dtp")
    parser.add_argument("--prefix", default="eco_", help="name prefix of new cells and nets")
    parser.add_argument("--liberty", help="cell library, the kit's typical Liberty without it")
    args = parser.parse_args()
    try:
        liberty = args.liberty or os.path.join(os.environ.get("PDK_ROOT", ""), cone_diff.LIBERTY)
        for path in (args.released, args.patched, liberty):
            if not os.path.isfile(path):
                raise Failure(f"{path} not found")
        functions, directions = cone_diff.read_liberty(liberty)
        for cell, pins in directions.items():
            cone_diff.INPUT_PINS[cell] = {pin for pin, direction in pins.items() if direction == "input"}
            cone_diff.EXPRESSIONS[cell] = {pin: cone_diff.python_expression(text)
                                           for pin, text in functions[cell].items()}
        released = cone_diff.read_netlist(args.released)
        patched = cone_diff.read_netlist(args.patched)
        if set(released) != set(patched):
            raise Failure("the netlists have different modules: " + ", ".join(sorted(set(released) ^ set(patched))))

        mask = (1 << cone_diff.VECTORS) - 1
        patches = []
        for name in sorted(released):
            old = cone_diff.Cones(released[name], released, functions, directions)
            new = cone_diff.Cones(patched[name], patched, functions, directions)
            keys = []
            for register in sorted(set(old.registers) | set(new.registers)):
                if register not in new.registers:
                    raise Failure(f"{name}: register {register} only in the release")
                if register not in old.registers:
                    keys.append("only " + register)
                elif old.registers[register]["suffix"] != new.registers[register]["suffix"]:
                    raise Failure(f"{name}: register {register} changes its reset value")
            draw, _ = cone_diff.leaf_source(1)
            old_results, _ = old.evaluate(draw, mask)
            new_results, _ = new.evaluate(draw, mask)
            for key in sorted(set(old_results) | set(new_results)):
                if key.startswith("register ") and key[len("register "):] not in old.registers:
                    continue
                if key not in old_results or key not in new_results:
                    raise Failure(f"{name}: {key} only in one netlist")
                if old_results[key] != new_results[key]:
                    keys.append(key)
            if not keys:
                continue
            patch = Patch(released[name], patched[name], released, patched, args.top, args.prefix, functions,
                          directions)
            patch.build(keys)
            print(f"cone-copy: {name}: {len(keys)} targets, {len(patch.cells)} cells and {len(patch.flops)} "
                  f"registers added, {patch.reused} released nets read")
            patches.append({"module": name, "targets": patch.targets, "cells": patch.cells, "flops": patch.flops})
        if not patches:
            raise Failure("no cone differs")
    except Failure as error:
        print(f"cone-copy: cannot run: {error}")
        return 2
    with open(args.output, "w") as stream:
        json.dump(patches, stream, indent=1)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
