# ECO taps of the base netlist

import glob
import gzip
import os
import random
import re
import sys

width = 1024
mask = (1 << width) - 1


# Read each combinational cell's output functions and inputs from the kit's slow Liberty
def read_cells(lib_dir):
    functions = {}
    inputs = {}
    paths = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_*.lib*")))
    if not paths:
        raise SystemExit(f"taps: FAIL no Liberty in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            content = text.read()
        starts = [found for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", content)]
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(content)
            body = content[found.end():end]
            outputs = {}
            pins = []
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                elif direction and direction.group(1) == "input":
                    pins.append(pin.group(1))
            if re.search(r"\b(ff|latch|statetable)\b", body):
                outputs = {}
            functions.setdefault(found.group(1), outputs)
            inputs.setdefault(found.group(1), pins)
    return functions, inputs


# Read the flat netlist's instances
def read_netlist(path):
    with open(path) as text:
        content = text.read()
    instances = []
    for found in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", content, re.S | re.M):
        if found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", found.group(3)))
        instances.append((found.group(1), found.group(2).lstrip("\\"), pins))
    if not instances:
        raise SystemExit(f"taps: FAIL no instances in {path}")
    return instances


class Netlist:
    def __init__(self, instances, functions, inputs):
        self.instances = instances
        self.functions = functions
        self.inputs = inputs
        self.random = random.Random(1)
        self.values = {}
        self.driver = {}
        self.flops = {}
        for index, (cell, name, pins) in enumerate(instances):
            outputs = functions.get(cell, {})
            for pin in outputs:
                if pins.get(pin):
                    self.driver[pins[pin]] = index, pin
            if not outputs and "QN" in pins:
                self.flops[name] = pins

    # Evaluate a net on random register and input values, a bit a vector
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = {"1'b0": 0, "1'b1": mask}.get(current, self.random.getrandbits(width))
                stack.pop()
                continue
            index, pin = self.driver[current]
            cell, name, pins = self.instances[index]
            missing = [pins[p] for p in self.inputs[cell] if pins.get(p) and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[pins[p]] if pins.get(p) else 0 for p in self.inputs[cell]}
            self.values[current] = eval(self.functions[cell][pin], {}, scope) & mask
            stack.pop()
        return self.values[net]

    # The stored value of the flop whose name starts with a register's name
    def register(self, name):
        found = [flop for flop in self.flops if flop.split("$")[0].replace("\\", "") == name]
        if len(found) != 1:
            raise SystemExit(f"taps: FAIL register {name} matches {len(found)} flops")
        return mask ^ self.value(self.flops[found[0]]["QN"])


# The signals that the edits tap, as functions of the base's registers and ports
def signals(netlist):
    address = [netlist.register(f"u_ring.u_cdc.reg_address[{bit}]") for bit in range(8)]
    high_zero = mask ^ (address[3] | address[4] | address[5] | address[6] | address[7])
    valid = netlist.register("u_ring.u_cdc.reg_valid")
    droop = [netlist.register(f"u_throttle.droop_code[{bit}]") for bit in range(6)]
    threshold = [netlist.register(f"u_regs.threshold[{bit}]") for bit in range(6)]
    at_or_above = 0
    for vector in range(width):
        code = sum(((droop[bit] >> vector) & 1) << bit for bit in range(6))
        level = sum(((threshold[bit] >> vector) & 1) << bit for bit in range(6))
        if code >= level:
            at_or_above |= 1 << vector
    reset = netlist.value(netlist.flops["u_core_reset.stage_two$_DFF_PN0_"]["QN"]) & (mask ^ netlist.value("test_mode"))
    address_two = high_zero & (mask ^ address[0]) & address[1] & (mask ^ address[2])
    throttle_write = valid & netlist.register("u_ring.u_cdc.reg_write") & address_two
    return {
        "reg_address == 2": address_two,
        "THROTTLE write": throttle_write & (mask ^ reset),
        "THROTTLE held": (mask ^ throttle_write) & (mask ^ reset),
        "reg_address[7:3] == 0": high_zero,
        "reg_address > 6": mask ^ (high_zero & (mask ^ (address[0] & address[1] & address[2]))),
        "reg_address[0]": address[0],
        "reg_address[1]": address[1],
        "reg_address[2]": address[2],
        "reg_valid": valid,
        "reg_valid & reg_write": valid & netlist.register("u_ring.u_cdc.reg_write"),
        "reg_write_data[0]": netlist.register("u_ring.u_cdc.reg_write_data[0]"),
        "reg_write_data[1]": netlist.register("u_ring.u_cdc.reg_write_data[1]"),
        "alarm": netlist.register("u_throttle.alarm"),
        "alarm_seen": netlist.register("u_regs.alarm_seen"),
        "throttle_enable": netlist.register("u_regs.enable"),
        "droop_code >= threshold": at_or_above,
        "core reset": reset,
    }


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: taps.py NETLIST TAP_TABLE")
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    functions, inputs = read_cells(lib_dir)
    netlist = Netlist(read_netlist(sys.argv[1]), functions, inputs)
    expected = signals(netlist)
    failures = 0
    rows = 0
    with open(sys.argv[2]) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[1] not in ("true", "inverted"):
                raise SystemExit(f"taps: FAIL cannot read '{line.strip()}'")
            net, polarity, signal = fields[0], fields[1], fields[2].strip()
            rows += 1
            enable = re.fullmatch(r"enable of (\S+) with (\S+)", signal)
            if signal.startswith("next state of "):
                flop = netlist.flops.get(signal[len("next state of "):])
                ok = flop is not None and flop.get("D") == net
            elif enable:
                # The register must take the data where the net is high and hold where it is low
                held = netlist.register(enable.group(1))
                data = netlist.register(enable.group(2))
                found = [pins for name, pins in netlist.flops.items() if name.split("$")[0] == enable.group(1)]
                select = netlist.value(net) if polarity == "true" else mask ^ netlist.value(net)
                ok = len(found) == 1 and netlist.value(found[0]["D"]) == (select & data) | ((mask ^ select) & held)
            elif signal.startswith("register "):
                want = netlist.register(signal[len("register "):])
                ok = netlist.value(net) == (want if polarity == "true" else mask ^ want)
            elif signal not in expected:
                raise SystemExit(f"taps: FAIL no reference for '{signal}'")
            elif net not in netlist.driver and not any(pins.get("QN") == net for pins in netlist.flops.values()):
                ok = False
            else:
                want = expected[signal] if polarity == "true" else mask ^ expected[signal]
                ok = netlist.value(net) == want
            failures += not ok
            print(f"taps: {'ok  ' if ok else 'FAIL'} {net} carries {signal}{' inverted' if polarity == 'inverted' else ''}")
    if rows == 0:
        raise SystemExit("taps: FAIL the table lists no tap")
    print(f"taps: {rows - failures} of {rows} taps carry their signal on {width} random register values")
    sys.exit(1 if failures else 0)


main()
