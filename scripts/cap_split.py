#!/usr/bin/env python3
# Capacitance share of common and changed nets

import argparse
import contextlib
import io
import re
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_capacitance  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")
CONSTANT = re.compile(r"\d+'[bBoOdDhH]")
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
DEFINITION = ("a net is common when its name and its set of connected instance pins (instance:pin) are "
              "the same in the reference netlist and in the new run's extracted SPEF")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# Verilog netlist: connected instance pins of each net
class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = TOKEN.findall(path.read_text(errors="replace"))
        self.position = 0
        self.buses = set()
        self.pins = {}

    def fail(self, message):
        context = " ".join(self.tokens[max(0, self.position - 4):self.position + 4])
        raise InputError(f"{self.path}: {message} near '{context}'")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        if self.next() != token:
            self.fail(f"expected '{token}'")

    def identifier(self):
        token = self.next()
        if not IDENTIFIER.match(token):
            self.fail(f"expected a name, found '{token}'")
        return token

    def read(self):
        self.expect("module")
        self.identifier()
        self.expect("(")
        while self.peek() != ")":
            self.identifier()
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        while self.peek() != "endmodule":
            keyword = self.identifier()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword in ("assign", "reg", "supply0", "supply1", "tri"):
                self.fail(f"'{keyword}' is not read")
            else:
                self.instance()
        self.next()
        if self.peek() is not None:
            self.fail("more than one module")
        return self.pins

    def declaration(self):
        bus = self.peek() == "["
        if bus:
            self.next()
            self.number()
            self.expect(":")
            self.number()
            self.expect("]")
        while True:
            name = plain(self.identifier())
            if bus:
                self.buses.add(name)
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.fail("unexpected token in a declaration")

    def number(self):
        token = self.next()
        if not token.isdigit():
            self.fail("expected a number")
        return int(token)

    def instance(self):
        name = plain(self.identifier())
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = plain(self.identifier())
            self.expect("(")
            if self.peek() == "{":
                self.next()
                bits = [self.bit()]
                while self.peek() == ",":
                    self.next()
                    bits.append(self.bit())
                self.expect("}")
                for index, net in enumerate(bits):
                    self.connect(net, f"{name}:{pin}[{len(bits) - 1 - index}]")
            elif self.peek() != ")":
                self.connect(self.bit(), f"{name}:{pin}")
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")

    # One bit: a scalar net, a bus bit or a constant
    def bit(self):
        token = self.next()
        if CONSTANT.match(token):
            return None
        self.position -= 1
        name = plain(self.identifier())
        if self.peek() == "[":
            self.next()
            index = self.number()
            if self.peek() != "]":
                self.fail("part select is not read")
            self.next()
            return f"{name}[{index}]"
        if name in self.buses:
            self.fail(f"whole bus {name} on one pin is not read")
        return name

    def connect(self, net, pin):
        if net is not None:
            self.pins.setdefault(net, set()).add(pin)


# SPEF: connected instance pins of each net
def spef_pins(path):
    names = {}
    pins = {}
    section = "header"
    net = None
    with path.open(errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if section == "body":
                if line.startswith("*CAP"):
                    section = "values"
                elif line.startswith("*I "):
                    fields = line.split()
                    instance, separator, pin = fields[1].rpartition(":")
                    if not separator or len(fields) < 3:
                        raise InputError(f"{path}:{number}: unread connection '{line.strip()}'")
                    pins[net].add(f"{plain(names.get(instance, instance))}:{plain(pin)}")
                elif not line.startswith("*P ") and line.strip() != "*CONN":
                    raise InputError(f"{path}:{number}: unread line in *CONN '{line.strip()}'")
            elif section == "values":
                if line.startswith("*END"):
                    section = "nets"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise InputError(f"{path}:{number}: unread net header '{line.strip()}'")
                net = plain(names.get(fields[1], fields[1]))
                if net in pins:
                    raise InputError(f"{path}:{number}: net {net} given twice")
                pins[net] = set()
                section = "body"
            elif section == "map" and re.match(r"^\*\d+\s+\S+\s*$", line):
                key, name = line.split()
                names[key] = name
            elif section == "ports" and re.match(r"^\S+\s+[IOB]\s*$", line):
                pass
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "header" and re.match(r"^\*[A-Z_]+(\s|$)", line):
                pass
            elif line.strip():
                raise InputError(f"{path}:{number}: unread line '{line.strip()}'")
    if section != "nets":
        raise InputError(f"{path}: ends inside the *D_NET of {net}" if net else f"{path}: no *D_NET")
    return pins


# Run the capacitance check on one part of the length list
def check(arguments, lengths):
    output = io.StringIO()
    sys.argv = ["check_capacitance.py", "--grt", str(arguments.grt), "--extracted", str(arguments.extracted),
                "--lengths", str(lengths)]
    with contextlib.redirect_stdout(output):
        check_capacitance.main()
    text = output.getvalue()
    empty = re.search(r"^check-capacitance: FAIL none of (\d+) nets over \S+ um found in both$", text, re.M)
    if empty:
        return {"long": int(empty.group(1)), "compared": 0, "within": 0, "spread": "", "text": text}
    counted = re.search(r"^check-capacitance: (\d+) nets over \d+ um compared, (\d+) not in both files$",
                        text, re.M)
    spread = re.search(r"^check-capacitance: global route over extracted, (median .*)$", text, re.M)
    share = re.search(r"^check-capacitance: (?:ok +|FAIL )(\d+) of (\d+) \([\d.]+%\) within", text, re.M)
    if not (counted and spread and share) or int(share.group(2)) != int(counted.group(1)):
        raise InputError(f"check output not read:\n{text}")
    return {"long": int(counted.group(1)) + int(counted.group(2)), "compared": int(counted.group(1)),
            "within": int(share.group(1)), "spread": spread.group(1), "text": text}


def row(label, result):
    share = f"{100 * result['within'] / result['compared']:.1f}%" if result["compared"] else "-"
    return (f"{label:<8} {result['long']:>8} {result['compared']:>9} {result['within']:>8} {share:>7}   "
            f"{result['spread']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path, help="reference run's 6_final.v")
    parser.add_argument("--grt", required=True, type=Path)
    parser.add_argument("--extracted", required=True, type=Path)
    parser.add_argument("--lengths", required=True, type=Path)
    parser.add_argument("--report", type=Path)
    arguments = parser.parse_args()

    # Read both connectivities
    if arguments.reference.suffix != ".v":
        print(f"cap-split: FAIL {arguments.reference} is not a Verilog netlist (6_final.v)")
        return 1
    try:
        print(f"cap-split: reading {arguments.reference}", flush=True)
        reference = Netlist(arguments.reference).read()
        print(f"cap-split: {len(reference)} nets, {sum(map(len, reference.values()))} instance pins", flush=True)
        print(f"cap-split: reading {arguments.extracted}", flush=True)
        new = spef_pins(arguments.extracted)
        print(f"cap-split: {len(new)} nets, {sum(map(len, new.values()))} instance pins", flush=True)
    except (OSError, InputError) as error:
        print(f"cap-split: FAIL {error}")
        return 1

    # Split the length list
    parts = {"common": [], "changed": [], "new": []}
    try:
        lines = arguments.lengths.read_text().splitlines()
    except OSError as error:
        print(f"cap-split: FAIL {error}")
        return 1
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2 or not re.match(r"^-?[\d.]+(e-?\d+)?$", fields[1]):
            print(f"cap-split: FAIL {arguments.lengths}:{number}: unread line '{line}'")
            return 1
        name = plain(fields[0])
        if name not in reference:
            parts["new"].append(line)
        elif name in new and new[name] == reference[name]:
            parts["common"].append(line)
        else:
            parts["changed"].append(line)
    parts["other"] = parts["changed"] + parts["new"]
    print("cap-split: " + ", ".join(f"{len(parts[key])} {key}" for key in ("common", "changed", "new")) +
          f" of {len(lines)} routed nets", flush=True)

    # Check each part and the whole list
    results = {}
    with tempfile.TemporaryDirectory() as folder:
        for key in ("common", "other", "changed", "new"):
            part = Path(folder) / f"{key}.tsv"
            part.write_text("".join(line + "\n" for line in parts[key]))
            print(f"cap-split: checking {key} nets", flush=True)
            try:
                results[key] = check(arguments, part)
            except (InputError, ValueError) as error:
                print(f"cap-split: FAIL {error}")
                return 1
    print("cap-split: checking all nets", flush=True)
    try:
        results["total"] = check(arguments, arguments.lengths)
    except (InputError, ValueError) as error:
        print(f"cap-split: FAIL {error}")
        return 1
    print(results["total"]["text"], end="")

    # Hold the parts to the whole
    for whole, pieces in (("total", ("common", "other")), ("other", ("changed", "new"))):
        for count in ("long", "compared", "within"):
            if sum(results[piece][count] for piece in pieces) != results[whole][count]:
                print(f"cap-split: FAIL {' + '.join(pieces)} give {count} "
                      f"{sum(results[piece][count] for piece in pieces)}, the check gives {results[whole][count]}")
                return 1
    if not results["total"]["compared"]:
        print("cap-split: FAIL no net compared")
        return 1

    # Report
    report = [
        f"reference netlist {arguments.reference}",
        f"global route      {arguments.grt}",
        f"extracted         {arguments.extracted}",
        f"net lengths       {arguments.lengths}",
        f"common: {DEFINITION}",
        "changed: same name, other instance pins, or no *D_NET in the extracted SPEF",
        "new: name not in the reference netlist",
        "selection and criterion: scripts/check_capacitance.py on each part of the length list",
        "",
        "part     over20um  compared   within   share   global route over extracted",
    ]
    report += [row(key, results[key]) for key in ("common", "other", "changed", "new", "total")]
    for line in report:
        print(f"cap-split: {line}".rstrip())
    if arguments.report:
        arguments.report.write_text("".join(line + "\n" for line in report))
        print(f"cap-split: written to {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
