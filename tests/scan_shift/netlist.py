"""Flat gate-level Verilog: instances, their pins, and small edits of a copy."""

import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)\s*\(", re.S)
MODEL = re.compile(r"^\s*(?:module|primitive|macromodule)\s+([A-Za-z_][\w$]*)", re.M)


class NetlistError(Exception):
    pass


def plain_name(name):
    """The name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\\(.)", r"\1", name)


def net_text(net):
    """A net as it may stand before a closing parenthesis: escaped names end in a space."""
    return net + " " if net.startswith("\\") and not net.endswith(" ") else net


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        if not text.strip():
            raise NetlistError(f"{path} is empty")
        head, found, self.tail = text.rpartition("endmodule")
        if not found:
            raise NetlistError(f"{path} has no endmodule")
        self.path = path
        self.statements = head.split(";")
        self.module = None
        self.instances = {}
        for index, statement in enumerate(self.statements):
            body = re.sub(r"//[^\n]*|/\*.*?\*/", "", statement, flags=re.S)
            if self.module is None:
                found = MODULE.match(body)
                if found:
                    self.module = found.group(1)
                    continue
            found = INSTANCE.match(body)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, name, connections = found.groups()
            pins = {pin: net_text(net) for pin, net in PIN.findall(connections)}
            self.instances[plain_name(name)] = (index, master, pins)
        if self.module is None:
            raise NetlistError(f"{path} holds no module")
        self.added = []

    def masters(self):
        return {master for _, master, _ in self.instances.values()}

    def find(self, name):
        entry = self.instances.get(plain_name(name))
        if entry is None:
            raise NetlistError(f"no instance {plain_name(name)} in {self.path}")
        return entry

    def connect(self, name, pin, net):
        """Connects a pin of an instance to another net."""
        index, master, pins = self.find(name)
        if pin not in pins:
            raise NetlistError(f"{plain_name(name)} ({master}) has no pin {pin} connected")
        statement = self.statements[index]
        net = net_text(net)
        pattern = re.compile(r"(\.%s\s*\()\s*%s\s*(\))" % (re.escape(pin), re.escape(pins[pin])))
        statement, count = pattern.subn(lambda found: found.group(1) + net + found.group(2), statement, count=1)
        if count != 1:
            raise NetlistError(f"pin {pin} of {plain_name(name)} not found in its text")
        self.statements[index] = statement
        pins[pin] = net

    def replace_master(self, name, master):
        index, old, pins = self.find(name)
        self.statements[index] = self.statements[index].replace(old, master, 1)
        self.instances[plain_name(name)] = (index, master, pins)

    def add(self, text):
        self.added.append(text)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(";".join(self.statements))
            for text in self.added:
                handle.write(f"\n  {text};")
            handle.write("\nendmodule" + self.tail)


def model_names(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            names.update(MODEL.findall(handle.read()))
    return names


def check_cells(netlist_path, model_paths):
    """Prints one result line; true when every master of the netlist has a model."""
    try:
        netlist = Netlist(netlist_path)
    except NetlistError as error:
        print(f"FAIL cell models: {error}")
        return False
    if not netlist.instances:
        print(f"FAIL cell models: no instance in {netlist_path}")
        return False
    if not model_paths:
        print("FAIL cell models: no model files")
        return False
    missing = sorted(netlist.masters() - model_names(model_paths))
    if missing:
        print(f"FAIL cell models: {len(missing)} masters without a model: {' '.join(missing[:12])}")
        return False
    print(f"PASS cell models: {len(netlist.masters())} masters of {len(netlist.instances)} instances, "
          f"each with a model")
    return True


if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] != "cells":
        sys.exit("usage: netlist.py cells NETLIST MODEL...")
    sys.exit(0 if check_cells(sys.argv[2], sys.argv[3:]) else 1)
