#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from pathlib import Path

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
AGREED_KEYS = ("*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NAME_ENTRY = re.compile(r"\*(\d+)\s+(\S+)")
KEYWORD = re.compile(r"\*[A-Z_]+")
VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.:;])")
DECLARATION = re.compile(r"(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", re.S)
PIN_EXPRESSION = re.compile(r"\.\s*(?:\\\S+|[\w$]+)\s*\(([^()]*)\)")
PLAIN_REFERENCE = re.compile(r"(?<![\w$.'\\])([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?")


class Failure(Exception):
    pass


def fail(message):
    print(f"flat_spef: FAIL, {message}")
    sys.exit(1)


def is_value(token):
    try:
        for part in token.split(":"):
            float(part)
    except ValueError:
        return False
    return token.count(":") in (0, 2)


def add_values(first, second):
    left = [float(part) for part in first.split(":")]
    right = [float(part) for part in second.split(":")]
    if len(left) != len(right):
        raise Failure(f"total capacitance {first} and {second} are not both single values or both triples")
    return ":".join(f"{a + b:.6g}" for a, b in zip(left, right))


# SPEF READER
class Net:
    __slots__ = ("token", "total", "connections", "caps", "resistors")

    def __init__(self, token, total):
        self.token = token
        self.total = total
        self.connections = []
        self.caps = []
        self.resistors = []


class Spef:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Failure(f"no SPEF {self.path}")
        self.header = []
        self.values = {}
        self.names = {}
        self.ports = []
        self.handle = open(self.path, "r", buffering=1 << 22)
        self.number = 0
        self.pending = None
        self.read_preamble()

    def where(self):
        return f"{self.path}:{self.number}"

    def unparsed(self, line, section):
        raise Failure(f"{self.where()}: line not understood in {section}: {line[:120]}")

    def lines(self):
        for line in self.handle:
            self.number += 1
            line = line.strip()
            if line and not line.startswith("//"):
                yield line

    def read_preamble(self):
        section = "header"
        for line in self.lines():
            keyword = line.split(None, 1)[0]
            if keyword == "*D_NET":
                self.pending = line
                break
            if keyword == "*NAME_MAP" and section == "header":
                section = "name map"
            elif keyword == "*PORTS" and section in ("header", "name map"):
                section = "ports"
            elif section == "header" and keyword in HEADER_KEYS:
                self.header.append(line)
                self.values[keyword] = line.split(None, 1)[1] if " " in line else ""
            elif section == "name map" and (match := NAME_ENTRY.fullmatch(line)):
                self.names[int(match.group(1))] = match.group(2)
            elif section == "ports" and not KEYWORD.match(keyword) and len(line.split()) >= 2 \
                    and line.split()[1] in ("I", "O", "B"):
                self.ports.append(line)
            else:
                self.unparsed(line, section)
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*C_UNIT", "*R_UNIT", "*T_UNIT"):
            if key not in self.values:
                raise Failure(f"{self.path} has no {key} line")
        self.divider = self.values["*DIVIDER"]
        self.delimiter = self.values["*DELIMITER"]

    def port_name(self, line):
        token = line.split()[0]
        return self.name(token)

    def name(self, token):
        if token.startswith("*"):
            index = token[1:]
            if not index.isdigit() or int(index) not in self.names:
                raise Failure(f"{self.where()}: {token} is not in the name map")
            return self.names[int(index)]
        return token

    def nets(self):
        net = None
        section = None
        line = self.pending
        source = self.lines()
        while line is not None:
            fields = line.split()
            keyword = fields[0]
            if keyword == "*D_NET":
                if net is not None:
                    self.unparsed(line, "a net without *END")
                if len(fields) != 3 or not is_value(fields[2]):
                    self.unparsed(line, "*D_NET")
                net = Net(fields[1], fields[2])
                section = "*D_NET"
            elif net is None:
                self.unparsed(line, "the nets")
            elif keyword in ("*CONN", "*CAP", "*RES") and len(fields) == 1:
                section = keyword
            elif keyword == "*END" and len(fields) == 1:
                yield net
                net = None
            elif section == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
                net.connections.append(fields)
            elif section == "*CAP" and fields[0].isdigit() and len(fields) in (3, 4) and is_value(fields[-1]):
                net.caps.append(fields)
            elif section == "*RES" and fields[0].isdigit() and len(fields) == 4 and is_value(fields[3]):
                net.resistors.append(fields)
            else:
                self.unparsed(line, section or "the nets")
            line = next(source, None)
        if net is not None:
            raise Failure(f"{self.path} ends inside net {net.token}")
        self.handle.close()


def largest_node_id(net, delimiter):
    largest = 0
    for fields in net.caps + net.resistors:
        for node in fields[1:-1]:
            head, sep, suffix = node.rpartition(delimiter)
            if sep and head == net.token and suffix.isdigit():
                largest = max(largest, int(suffix))
    return largest


# NETLISTS
def port_bit_names(port, width):
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


def module_text(path, module):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = path.read_text()
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} holds no module {module}")
    return match.group(1)


def slice_ports(path, module):
    widths = {}
    bits = []
    used_bits = set()
    used_buses = set()
    for statement in module_text(path, module).split(";")[1:]:
        statement = statement.strip()
        match = DECLARATION.fullmatch(statement)
        if match:
            direction, msb, lsb, names = match.groups()
            for name in [name.strip() for name in names.split(",")]:
                widths[name] = None if msb is None else (int(msb), int(lsb))
                bits += port_bit_names(name, widths[name])
            continue
        if not statement or re.match(r"(wire|supply0|supply1)\b", statement):
            continue
        if statement.startswith("assign"):
            expressions = [statement[len("assign"):]]
        else:
            expressions = PIN_EXPRESSION.findall(statement)
        for expression in expressions:
            expression = re.sub(r"\\\S+", " ", expression)
            for name, first, last in PLAIN_REFERENCE.findall(expression):
                if name not in widths:
                    continue
                if not first:
                    used_buses.add(name)
                elif not last:
                    used_bits.add(f"{name}[{first}]")
                else:
                    low, high = sorted((int(first), int(last)))
                    used_bits.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not bits:
        raise Failure(f"no ports declared in module {module} of {path}")
    unused = {bit for bit in bits if bit not in used_bits and bit.split("[")[0] not in used_buses}
    return widths, bits, unused


def slice_instances(path, top_module, module, widths):
    body = module_text(path, top_module)
    instances = {}
    for match in re.finditer(r"^\s*" + re.escape(module) + r"\s+(\\\S+|[\w$]+)\s*\(", body, re.M):
        name = match.group(1).lstrip("\\")
        tokens = []
        position = match.end()
        depth = 1
        while depth:
            token = VERILOG_TOKEN.match(body, position)
            if not token:
                raise Failure(f"instance {name} in {path} not understood near: {body[position:position + 60]!r}")
            position = token.end()
            text = token.group(1)
            depth += {"(": 1, ")": -1}.get(text, 0)
            if depth:
                tokens.append(text)
        try:
            instances[name] = instance_bits(name, tokens, widths)
        except IndexError:
            raise Failure(f"connections of instance {name} in {path} not understood")
    if not instances:
        raise Failure(f"{top_module} in {path} holds no {module} instance")
    return instances


def instance_bits(instance, tokens, widths):
    connected = {bit: None for port, width in widths.items() for bit in port_bit_names(port, width)}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            raise Failure(f"instance {instance}: connections must be by name, found {' '.join(tokens[index:index + 4])}")
        port = tokens[index + 1]
        if port not in widths:
            raise Failure(f"instance {instance} connects {port}, which the slice does not declare")
        end = index + 3
        depth = 1
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        expression = tokens[index + 3:end - 1]
        index = end
        names = port_bit_names(port, widths[port])
        nets = expression_bits(instance, port, expression, len(names))
        connected.update(zip(names, nets))
    return connected


def expression_bits(instance, port, expression, width):
    if not expression:
        return [None] * width
    if expression[0] == "{":
        if expression[-1] != "}":
            raise Failure(f"instance {instance} port {port}: concatenation not understood")
        parts = []
        part = []
        for token in expression[1:-1]:
            if token == ",":
                parts.append(part)
                part = []
            else:
                part.append(token)
        parts.append(part)
    else:
        parts = [expression]
    nets = []
    for part in parts:
        text = "".join(part)
        if re.fullmatch(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+", text):
            nets += [None] * int(text.split("'")[0])
        elif len(part) == 1 and len(parts) > 1:
            nets.append(part[0].lstrip("\\"))
        elif len(part) == 1:
            nets += [part[0].lstrip("\\")] * width
        elif len(part) == 4 and part[1] == "[" and part[3] == "]":
            nets.append(f"{part[0]}[{part[2]}]")
        else:
            raise Failure(f"instance {instance} port {port}: {text} not understood")
    if len(nets) != width:
        raise Failure(f"instance {instance} port {port}: {len(nets)} bits connected to a {width}-bit port")
    return nets


# MERGE
def merge(arguments):
    started = time.time()
    out = Path(arguments.out)
    out.unlink(missing_ok=True)
    widths, port_bits, unused_inside = slice_ports(arguments.slice_netlist, arguments.slice_module)
    instances = slice_instances(arguments.top_netlist, arguments.top_module, arguments.slice_module, widths)
    slices = sorted(instances)
    print(f"flat_spef: slices {', '.join(slices)}")

    top = Spef(arguments.top_spef)
    block = Spef(arguments.slice_spef)
    for key in AGREED_KEYS:
        if top.values.get(key) != block.values.get(key):
            raise Failure(f"{key} differs: {top.values.get(key)!r} in {top.path}, "
                          f"{block.values.get(key)!r} in {block.path}")
    delimiter = top.delimiter
    divider = top.divider

    # TOP CONNECTIONS TO SLICE PINS
    slice_heads = {}
    for index, name in top.names.items():
        if name in instances:
            slice_heads[f"*{index}"] = name
    for name in slices:
        slice_heads[name] = name
    boundary = {}
    top_ids = {}
    pins = {}
    for net in top.nets():
        connections = []
        for fields in net.connections:
            head, sep, port = fields[1].rpartition(delimiter)
            if fields[0] == "*I" and sep and head in slice_heads:
                pin = (slice_heads[head], port)
                if pin in pins:
                    raise Failure(f"{top.path}: pin {pin[0]}{divider}{port} is on nets {pins[pin]} and {net.token}")
                pins[pin] = net.token
                connections.append(pin)
        if connections:
            boundary[net.token] = connections
            top_ids[net.token] = largest_node_id(net, delimiter)
    if not pins:
        raise Failure(f"{top.path} connects no pin of {', '.join(slices)}")

    # SLICE PORT NETS
    slice_ports_spef = {block.port_name(line) for line in block.ports}
    port_nets = {}
    port_ids = {}
    port_net_of = {}
    for net in block.nets():
        ports = [block.name(fields[1]) for fields in net.connections if fields[0] == "*P"]
        if not ports:
            continue
        if len(ports) > 1:
            raise Failure(f"{block.path}: slice net {block.name(net.token)} joins ports {', '.join(ports)}, "
                          "so two top nets would meet inside the slice")
        if ports[0] not in slice_ports_spef:
            raise Failure(f"{block.path}: net {block.name(net.token)} connects {ports[0]}, which *PORTS does not list")
        port_nets[net.token] = (ports[0], net)
        port_ids[net.token] = largest_node_id(net, delimiter)
        port_net_of[ports[0]] = net.token
    for missing, source in ((set(port_bits) - slice_ports_spef, block.path), (slice_ports_spef - set(port_bits), "the slice netlist")):
        if missing:
            raise Failure(f"{source} does not list slice ports {', '.join(sorted(missing)[:5])}")

    # BOUNDARY CHECKS
    # A pin that the top SPEF connects needs the slice's port net, unless
    # nothing inside the slice connects that port. A port net needs its top
    # connection unless the top netlist leaves the pin open or tied.
    no_net_inside = []
    for (instance, port), token in sorted(pins.items()):
        if port not in port_net_of:
            if port not in slice_ports_spef:
                raise Failure(f"top net {top.name(token)} connects {instance}{divider}{port}, "
                              "which is not a port of the slice")
            if port not in unused_inside:
                raise Failure(f"top net {top.name(token)} connects {instance}{divider}{port}, "
                              f"but {block.path} has no net on port {port}")
            no_net_inside.append(f"{instance}{divider}{port}")
    unconnected = []
    for instance in slices:
        for port in sorted(port_net_of):
            if (instance, port) in pins:
                continue
            if instances[instance].get(port):
                raise Failure(f"{instance}{divider}{port} is on top net {instances[instance][port]} in the netlist, "
                              f"but {top.path} does not connect it")
            unconnected.append((instance, port))

    # NODE NUMBERS
    # A joined net keeps the top net's name, because OpenSTA keys a driver's
    # parasitics on the highest net connected to it. Its own nodes keep their
    # numbers, each slice pin becomes the next free node, and each slice part
    # is numbered after that.
    joined = {instance: {} for instance in slices}
    pin_nodes = {instance: {} for instance in slices}
    for token, connections in boundary.items():
        next_id = top_ids[token] + 1
        for instance, port in connections:
            pin_nodes[instance][port] = f"{token}{delimiter}{next_id}"
            next_id += 1
        for instance, port in connections:
            if port in port_net_of:
                slice_token = port_net_of[port]
                joined[instance][slice_token] = (token, next_id)
                next_id += port_ids[slice_token] + 1
    name_span = max(block.names, default=0) + 1
    name_bases = {instance: max(top.names, default=0) + number * name_span for number, instance in enumerate(slices)}
    for instance, port in unconnected:
        slice_token = port_net_of[port]
        head = f"*{name_bases[instance] + int(slice_token[1:])}" if slice_token.startswith("*") \
            else f"{instance}{divider}{slice_token}"
        pin_nodes[instance][port] = f"{head}{delimiter}{port_ids[slice_token] + 1}"

    def top_renamer():
        def rename(node):
            head, sep, suffix = node.rpartition(delimiter)
            if sep and head in slice_heads:
                renamed = pin_nodes[slice_heads[head]].get(suffix)
                if renamed is None:
                    raise Failure(f"{top.path}: node {node} is a slice pin that no top net connects")
                return renamed
            return node
        return rename

    def slice_renamer(instance):
        base = name_bases[instance]
        prefix = instance + divider
        parts = dict(joined[instance])
        parts.update({block.name(token): part for token, part in joined[instance].items() if token.startswith("*")})
        ports = pin_nodes[instance]
        names = block.names

        def rename(node):
            head, sep, suffix = node.rpartition(delimiter)
            if not sep:
                renamed = ports.get(block.name(node))
                if renamed is None:
                    raise Failure(f"{block.path}: node {node} is neither a port nor a net or pin node")
                return renamed
            part = parts.get(head)
            if part is not None:
                if not suffix.isdigit():
                    raise Failure(f"{block.path}: node {node} of a port net is not a number")
                return f"{part[0]}{delimiter}{part[1] + int(suffix)}"
            if head.startswith("*"):
                index = int(head[1:]) if head[1:].isdigit() else -1
                if index not in names:
                    raise Failure(f"{block.path}: {head} is not in the name map")
                return f"*{base + index}{delimiter}{suffix}"
            return prefix + node
        return rename

    def slice_net_name(instance, token):
        if token.startswith("*"):
            return f"*{name_bases[instance] + int(token[1:])}"
        return instance + divider + token

    def write_net(output, token, total, connections, caps, resistors):
        output.write(f"\n*D_NET {token} {total}\n*CONN\n")
        output.writelines(" ".join(fields) + "\n" for fields in connections)
        if caps:
            output.write("*CAP\n")
            output.writelines(f"{number} {' '.join(fields)}\n" for number, fields in enumerate(caps, 1))
        if resistors:
            output.write("*RES\n")
            output.writelines(f"{number} {' '.join(fields)}\n" for number, fields in enumerate(resistors, 1))
        output.write("*END\n")

    def renamed_net(net, rename, pin_rename, drop):
        connections = [[fields[0], pin_rename(fields[1])] + fields[2:] for fields in net.connections
                       if not drop(fields)]
        caps = [[rename(node) for node in fields[1:-1]] + [fields[-1]] for fields in net.caps]
        resistors = [[rename(fields[1]), rename(fields[2]), fields[3]] for fields in net.resistors]
        return connections, caps, resistors

    # WRITE
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    del top, block
    top = Spef(arguments.top_spef)
    block = Spef(arguments.slice_spef)
    top_rename = top_renamer()
    renamers = {instance: slice_renamer(instance) for instance in slices}
    written = 0
    with open(partial, "w", buffering=1 << 22) as output:
        output.writelines(line + "\n" for line in top.header)
        output.write("\n*NAME_MAP\n")
        output.writelines(f"*{index} {name}\n" for index, name in top.names.items())
        for instance in slices:
            base = name_bases[instance]
            output.writelines(f"*{base + index} {instance}{divider}{name}\n" for index, name in block.names.items())
        output.write("\n*PORTS\n")
        output.writelines(line + "\n" for line in top.ports)

        for net in top.nets():
            connections, caps, resistors = renamed_net(
                net, top_rename, lambda pin: pin,
                lambda fields: fields[0] == "*I" and fields[1].rpartition(delimiter)[0] in slice_heads)
            total = net.total
            for instance, port in boundary.get(net.token, []):
                slice_token = port_net_of.get(port)
                if slice_token is None:
                    continue
                rename = renamers[instance]
                part = renamed_net(port_nets[slice_token][1], rename, rename, lambda fields: fields[0] == "*P")
                connections += part[0]
                caps += part[1]
                resistors += part[2]
                total = add_values(total, port_nets[slice_token][1].total)
            write_net(output, net.token, total, connections, caps, resistors)
            written += 1

        unconnected_nets = {(instance, port_net_of[port]) for instance, port in unconnected}
        for net in block.nets():
            for instance in slices:
                if net.token in joined[instance]:
                    continue
                if net.token in port_nets and (instance, net.token) not in unconnected_nets:
                    raise Failure(f"port net {block.name(net.token)} of {instance} is neither joined nor open")
                rename = renamers[instance]
                connections, caps, resistors = renamed_net(net, rename, rename, lambda fields: fields[0] == "*P")
                write_net(output, slice_net_name(instance, net.token), net.total, connections, caps, resistors)
                written += 1
    os.replace(partial, out)

    # SUMMARY
    joined_count = sum(len(parts) for parts in joined.values())
    print(f"flat_spef: {len(boundary)} top nets reach a slice pin, {joined_count} slice port nets joined to them")
    print(f"flat_spef: {len(no_net_inside)} connected slice pins have no net inside the slice"
          + (f" ({', '.join(no_net_inside[:6])}{', ...' if len(no_net_inside) > 6 else ''})" if no_net_inside else ""))
    print(f"flat_spef: {len(unconnected)} slice port nets are open in the top and stay in their slice")
    print(f"flat_spef: wrote {written} nets to {out} in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-module", default="dcp_top")
    parser.add_argument("--slice-module", default="dcp_slice")
    arguments = parser.parse_args()
    try:
        merge(arguments)
    except Failure as failure:
        partial = Path(arguments.out + ".partial")
        if partial.exists():
            partial.unlink()
        fail(str(failure))


if __name__ == "__main__":
    main()
