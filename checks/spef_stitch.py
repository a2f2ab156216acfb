#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

UNITS = {
    "T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
HEADER_KEYS = {
    "SPEF", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DESIGN_FLOW",
    "DIVIDER", "DELIMITER", "BUS_DELIMITER", "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT",
}

# A map index takes a fixed-width digit suffix per source, so that every reference in a
# copied net is renumbered by one substitution.
INDEX = re.compile(r"(?<!\\)\*\d+")
PORT_MARK = re.compile("\x01([^\x02]*)\x02")
PREFIX_MARK = "\x00"


class StitchError(Exception):
    pass


class Net:
    __slots__ = ("name", "total", "conn", "cap", "res", "line")

    def __init__(self, name, total, line):
        self.name = name
        self.total = total
        self.conn = []
        self.cap = []
        self.res = []
        self.line = line


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = []
        self.nets = []
        self.read()
        self.divider = self.single("DIVIDER")
        self.delimiter = self.single("DELIMITER")
        brackets = self.header["BUS_DELIMITER"].replace(" ", "")
        if len(brackets) not in (1, 2):
            raise StitchError(f"{path}: cannot read *BUS_DELIMITER {self.header['BUS_DELIMITER']}")
        self.bus = (brackets[0], brackets[1:])
        self.scale = {}
        for key, table in UNITS.items():
            fields = self.header[key].split()
            if len(fields) != 2 or fields[1].upper() not in table:
                raise StitchError(f"{path}: cannot read *{key} {self.header[key]}")
            self.scale[key] = float(fields[0]) * table[fields[1].upper()]

    def fail(self, number, text):
        raise StitchError(f"{self.path}:{number}: {text}")

    def single(self, key):
        value = self.header[key]
        if len(value) != 1:
            raise StitchError(f"{self.path}: *{key} is not a single character")
        return value

    def read(self):
        section = "header"
        net = None
        with open(self.path, "r") as spef:
            for number, line in enumerate(spef, 1):
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if text[0] == "*" and not text[1:2].isdigit():
                    keyword, _, rest = text[1:].partition(" ")
                    if net is not None:
                        if keyword in ("CONN", "CAP", "RES"):
                            section = keyword
                            continue
                        if keyword == "END":
                            self.nets.append(net)
                            net = None
                            section = "nets"
                            continue
                        if keyword in ("I", "P") and section == "CONN":
                            self.check(number, text, section)
                            net.conn.append(text)
                            continue
                        self.fail(number, f"unexpected *{keyword} inside *D_NET {net.name}")
                    if keyword == "D_NET":
                        fields = rest.split()
                        if len(fields) != 2:
                            self.fail(number, "bad *D_NET line")
                        net = Net(fields[0], fields[1], number)
                        section = None
                        continue
                    if section == "header" and keyword in HEADER_KEYS:
                        self.header[keyword] = rest.strip().strip('"') if keyword in ("DESIGN",) else rest.strip()
                        continue
                    if keyword in ("NAME_MAP", "PORTS") and section in ("header", "NAME_MAP", "PORTS"):
                        section = keyword
                        continue
                    self.fail(number, f"unsupported section *{keyword}")
                if net is not None and section in ("CAP", "RES"):
                    self.check(number, text, section)
                    getattr(net, section.lower()).append(text)
                elif section == "NAME_MAP":
                    fields = text.split()
                    if len(fields) != 2 or fields[0][0] != "*" or not fields[0][1:].isdigit():
                        self.fail(number, "bad name map entry")
                    self.names[int(fields[0][1:])] = fields[1]
                elif section == "PORTS":
                    self.ports.append(text)
                else:
                    self.fail(number, "line outside any section")
        if net is not None:
            self.fail(net.line, f"*D_NET {net.name} has no *END")
        for key in ("DESIGN", "DESIGN_FLOW", "DIVIDER", "DELIMITER", "BUS_DELIMITER",
                    "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT"):
            if key not in self.header:
                raise StitchError(f"{self.path}: no *{key} in the header")

    def check(self, number, text, section):
        fields = text.split()
        if section == "CONN":
            if len(fields) < 3:
                self.fail(number, "bad *CONN entry")
            return
        if len(fields) not in ((3, 4) if section == "CAP" else (4,)) or not fields[0].isdigit():
            self.fail(number, f"bad *{section} entry")
        if any(node[0] in "0123456789.+-" for node in fields[1:-1]):
            self.fail(number, f"bad node in *{section} entry")
        try:
            [float(part) for part in fields[-1].split(":")]
        except ValueError:
            self.fail(number, f"bad value in *{section} entry")

    def resolve(self, token):
        if not token.startswith("*"):
            return token
        name = self.names.get(int(token[1:]))
        if name is None:
            raise StitchError(f"{self.path}: {token} is not in the name map")
        return name


def split_node(token, delimiter):
    cut = token.rfind(delimiter)
    while cut > 0 and token[cut - 1] == "\\":
        cut = token.rfind(delimiter, 0, cut - 1)
    if cut <= 0:
        return token, None
    return token[:cut], token[cut + 1:]


# The slice's netlist is flat, so a divider inside one of its names is part of the name. It is
# escaped once the instance path stands in front, or the tool looks for an instance of that name.
class Names:
    def __init__(self, source, target):
        self.same = (source.divider, source.delimiter, source.bus) == (target.divider, target.delimiter, target.bus)
        self.divider = source.divider
        self.swap = {source.divider: "\\" + target.divider, source.bus[0]: target.bus[0]}
        if source.bus[1]:
            self.swap[source.bus[1]] = target.bus[1]
        self.special = {target.divider, target.delimiter, target.bus[0], target.bus[1]} - {""}

    def __call__(self, name):
        if self.same and self.divider not in name:
            return name
        out = []
        escaped = False
        for char in name:
            if escaped:
                out.append("\\" + char)
                escaped = False
            elif char == "\\":
                escaped = True
            elif char in self.swap:
                out.append(self.swap[char])
            elif char in self.special:
                out.append("\\" + char)
            else:
                out.append(char)
        return "".join(out)


def scaled(value, factor):
    if factor == 1.0:
        return value
    return ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


class Block:
    def __init__(self, spef, top):
        self.spef = spef
        self.names = Names(spef, top)
        self.delimiter = top.delimiter
        self.cap_factor = spef.scale["C_UNIT"] / top.scale["C_UNIT"]
        self.res_factor = spef.scale["R_UNIT"] / top.scale["R_UNIT"]
        self.time_factor = spef.scale["T_UNIT"] / top.scale["T_UNIT"]
        self.plain = self.names.same and self.cap_factor == self.res_factor == self.time_factor == 1.0
        self.ports = {self.names(spef.resolve(entry.split()[0])) for entry in spef.ports}
        self.map_names = {index: self.names(name) for index, name in spef.names.items()}

        # ports and their nets
        self.port_net = {}
        self.port_node_id = {}
        self.net_names = []
        for index, net in enumerate(spef.nets):
            for entry in net.conn:
                if entry.startswith("*P "):
                    port = self.port(entry.split()[1])
                    if port in self.port_net:
                        spef.fail(net.line, f"port {port} is on two nets")
                    if any(port_net == index for port_net in self.port_net.values()):
                        spef.fail(net.line, f"net {net.name} drives two ports, which is not handled")
                    self.port_net[port] = index
                    self.port_node_id[port] = max_node_id(spef, net) + 1

        # Each net is rewritten once into a template that holds marks for the instance name and the
        # port nodes, and is then filled in for every instance.
        self.templates = [self.template(net) for net in spef.nets]

    def port(self, token):
        port = self.names(self.spef.resolve(token))
        if port not in self.ports:
            raise StitchError(f"{self.spef.path}: {port} is not a port")
        return port

    def node(self, token):
        base, pin = split_node(token, self.spef.delimiter)
        if pin is None:
            return "\x01" + self.port(token) + "\x02"
        if base.startswith("*") and self.names.same:
            return token
        if not base.startswith("*"):
            base = PREFIX_MARK + self.names(base)
        return base + self.delimiter + (pin if pin.isdigit() else self.names(pin))

    def template(self, net):
        name = net.name if net.name.startswith("*") else PREFIX_MARK + self.names(net.name)
        self.net_names.append(name)
        lines = [f"*D_NET {name} {scaled(net.total, self.cap_factor)}", "*CONN"]
        for entry in net.conn:
            if entry.startswith("*P "):
                continue
            fields = entry.split()
            if self.plain and fields[1].startswith("*"):
                lines.append(entry)
                continue
            fields[1] = self.node(fields[1])
            for position in range(3, len(fields) - 1):
                if fields[position] == "*L":
                    fields[position + 1] = scaled(fields[position + 1], self.cap_factor)
                elif fields[position] == "*S":
                    fields[position + 1] = scaled(fields[position + 1], self.time_factor)
                    fields[position + 2] = scaled(fields[position + 2], self.time_factor)
            lines.append(" ".join(fields))
        for section, factor in (("cap", self.cap_factor), ("res", self.res_factor)):
            lines.append("*" + section.upper())
            for entry in getattr(net, section):
                fields = entry.split()
                nodes = fields[1:-1]
                if self.plain and all(node[0] == "*" and self.spef.delimiter in node for node in nodes):
                    lines.append(entry)
                    continue
                nodes = [self.node(node) for node in nodes]
                lines.append(" ".join([fields[0]] + nodes + [scaled(fields[-1], factor)]))
        lines.append("*END")
        return "\n".join(lines) + "\n\n"


def max_node_id(spef, net):
    name = spef.resolve(net.name)
    highest = 0
    for entry in net.cap + net.res:
        for node in entry.split()[1:-1]:
            base, pin = split_node(node, spef.delimiter)
            if pin is not None and pin.isdigit() and spef.resolve(base) == name:
                highest = max(highest, int(pin))
    return highest


class Instance:
    def __init__(self, name, suffix, divider):
        self.name = name
        self.suffix = suffix
        self.prefix = name + divider
        self.joins = {}
        self.merged = set()

    def fill(self, template, delimiter):
        text = INDEX.sub(r"\g<0>" + self.suffix, template)
        text = text.replace(PREFIX_MARK, self.prefix)
        if "\x01" in text:
            text = PORT_MARK.sub(lambda match: self.joins.get(match.group(1), self.name + delimiter + match.group(1)), text)
        return text


def renumber(entries):
    return [f"{number} {entry.split(' ', 1)[1]}" for number, entry in enumerate(entries, 1)]


def stitch(arguments):
    started = time.time()
    top = Spef(arguments.top)
    spef = Spef(arguments.block)
    if spef.header["DESIGN"] != arguments.block_cell:
        raise StitchError(f"{arguments.block} is the SPEF of {spef.header['DESIGN']}, not of {arguments.block_cell}")
    if top.header["DESIGN_FLOW"] != spef.header["DESIGN_FLOW"]:
        raise StitchError(f"*DESIGN_FLOW differs: {top.header['DESIGN_FLOW']} against {spef.header['DESIGN_FLOW']}")
    block = Block(spef, top)
    print(f"stitch: top {top.header['DESIGN']} {len(top.nets)} nets, "
          f"{arguments.block_cell} {len(spef.nets)} nets and {len(block.port_net)} ports on nets, "
          f"read in {time.time() - started:.0f} s")

    # SLICE INSTANCES
    names = set()
    for net in top.nets:
        for entry in net.conn:
            fields = entry.split()
            if "*D" in fields and fields[fields.index("*D") + 1] == arguments.block_cell:
                names.add(top.resolve(split_node(fields[1], top.delimiter)[0]))
    if not names:
        raise StitchError(f"no instance of {arguments.block_cell} in {arguments.top}")
    width = len(str(len(names)))
    instances = {name: Instance(name, str(k).zfill(width), top.divider) for k, name in enumerate(sorted(names))}
    top_suffix = str(len(names)).zfill(width)
    print(f"stitch: {len(instances)} instances of {arguments.block_cell}: {' '.join(sorted(names))}")

    def top_fill(text):
        return INDEX.sub(r"\g<0>" + top_suffix, text)

    # JOINS
    # Each slice pin in a top net becomes one new node of that net, which both halves share.
    merged = {}
    top_joins = {}
    bases = set()
    attached = 0
    no_block_net = 0
    for index, net in enumerate(top.nets):
        attachments = []
        next_id = None
        for entry in net.conn:
            fields = entry.split()
            base, pin = split_node(fields[1], top.delimiter)
            if fields[0] != "*I" or pin is None:
                continue
            instance = instances.get(top.resolve(base))
            if instance is None:
                continue
            if next_id is None:
                next_id = max_node_id(top, net) + 1
            if pin in instance.joins:
                top.fail(net.line, f"{fields[1]} appears twice")
            node = top_fill(net.name) + top.delimiter + str(next_id)
            next_id += 1
            instance.joins[pin] = node
            top_joins[top_fill(fields[1])] = node
            bases.add(top_fill(base))
            block_net = block.port_net.get(pin)
            if block_net is None:
                no_block_net += 1
            else:
                instance.merged.add(block_net)
            attachments.append((instance, block_net))
        if attachments:
            merged[index] = attachments
            attached += len(attachments)

    # slice ports open at the top
    loose = 0
    for instance in instances.values():
        for port, block_net in block.port_net.items():
            if port not in instance.joins:
                loose += 1
                name = instance.fill(block.net_names[block_net], top.delimiter)
                instance.joins[port] = name + top.delimiter + str(block.port_node_id[port])
    print(f"stitch: {len(merged)} top nets joined to {attached} slice pins, "
          f"{no_block_net} of those pins without a slice net, {loose} slice ports left open at the top")
    if len(merged) == 0:
        raise StitchError("no top net reaches a slice pin")

    join_pattern = re.compile(r"(?<!\S)(?:" + "|".join(re.escape(base) for base in sorted(bases)) + ")" + re.escape(top.delimiter) + r"\S+")

    def join(match):
        return top_joins.get(match.group(0), match.group(0))

    # top and joined nets
    def top_net_text(net):
        text = top_fill("\n".join([f"*D_NET {net.name} {net.total}", "*CONN"] + net.conn + ["*CAP"] + net.cap + ["*RES"] + net.res + ["*END"]))
        return join_pattern.sub(join, text) + "\n\n"

    def merged_text(net, attachments):
        conn = []
        for entry in net.conn:
            base, pin = split_node(entry.split()[1], top.delimiter)
            if pin is not None and top.resolve(base) in instances:
                continue
            conn.append(top_fill(entry))
        cap = [join_pattern.sub(join, top_fill(entry)) for entry in net.cap]
        res = [join_pattern.sub(join, top_fill(entry)) for entry in net.res]
        total = float(net.total)
        for instance, block_net in attachments:
            if block_net is None:
                continue
            lines = instance.fill(block.templates[block_net], top.delimiter).split("\n")
            total += float(lines[0].split()[2])
            section = None
            for line in lines[1:]:
                if line in ("*CONN", "*CAP", "*RES"):
                    section = line
                elif line == "*END":
                    break
                elif section == "*CONN":
                    conn.append(line)
                elif section == "*CAP":
                    cap.append(line)
                else:
                    res.append(line)

        # Both halves carry a ground cap on the shared node, so the two are summed into one entry.
        grounded = {}
        joined = []
        for entry in cap:
            fields = entry.split()
            if len(fields) == 3 and fields[1] in grounded:
                kept = grounded[fields[1]]
                kept[2] = f"{float(kept[2]) + float(fields[2]):.6g}"
                continue
            if len(fields) == 3:
                grounded[fields[1]] = fields
            joined.append(fields)
        cap = renumber(" ".join(fields) for fields in joined)
        lines = [f"*D_NET {top_fill(net.name)} {total:.6g}", "*CONN"] + conn + ["*CAP"] + cap + ["*RES"] + renumber(res) + ["*END"]
        return "\n".join(lines) + "\n\n"

    # OUTPUT
    # Written aside and renamed at the end, so that a failed run leaves no file behind that make would trust.
    partial = arguments.output + ".partial"
    with open(partial, "w", buffering=1 << 22) as out:
        # header
        out.write('*SPEF "ieee 1481-1999"\n')
        out.write(f'*DESIGN "{top.header["DESIGN"]}"\n')
        out.write(f'*DATE "{time.strftime("%H:%M:%S %A %B %d, %Y")}"\n')
        out.write("*VENDOR " + top.header.get("VENDOR", '""') + "\n")
        out.write('*PROGRAM "spef_stitch.py"\n')
        out.write("*VERSION " + top.header.get("VERSION", '""') + "\n")
        for key in ("DESIGN_FLOW", "DIVIDER", "DELIMITER", "BUS_DELIMITER", "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT"):
            out.write(f"*{key} {top.header[key]}\n")

        # name map
        out.write("\n*NAME_MAP\n")
        for index, name in top.names.items():
            out.write(f"*{index}{top_suffix} {name}\n")
        for instance in instances.values():
            for index, name in block.map_names.items():
                out.write(f"*{index}{instance.suffix} {instance.prefix}{name}\n")

        # top ports
        out.write("\n*PORTS\n")
        for entry in top.ports:
            out.write(top_fill(entry) + "\n")
        out.write("\n")

        # top nets with the joins
        for index, net in enumerate(top.nets):
            if index in merged:
                out.write(merged_text(net, merged[index]))
            else:
                out.write(top_net_text(net))

        # slice nets
        copied = 0
        for instance in instances.values():
            for index, template in enumerate(block.templates):
                if index not in instance.merged:
                    out.write(instance.fill(template, top.delimiter))
                    copied += 1
    os.replace(partial, arguments.output)
    size = os.path.getsize(arguments.output) / 1e6
    print(f"stitch: wrote {arguments.output}, {len(top.nets)} top nets of which {len(merged)} joined, "
          f"{copied} slice nets copied, {size:.0f} MB in {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        stitch(arguments)
    except (StitchError, OSError) as error:
        print(f"stitch: error: {error}", file=sys.stderr)
        try:
            os.remove(arguments.output + ".partial")
        except OSError:
            pass
        sys.exit(1)


if __name__ == "__main__":
    main()
