#!/usr/bin/env python3
import argparse
import json
import re
import sys
from decimal import Decimal, InvalidOperation

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<flavour>SL|L|R)$")
IMPLANT_LAYER = re.compile(r"^(?:SL|L|R)VT(?P<well>[NP])$")
LISTED_FAULTS = 20
LISTED_DIFFERENCES = 3


class LefError(Exception):
    pass


class DefError(Exception):
    pass


class Faults:
    def __init__(self):
        self.listed = []
        self.count = 0

    def add(self, message):
        self.count += 1
        if len(self.listed) < LISTED_FAULTS:
            self.listed.append(message)


# LEF CELLS

def normal_word(word):
    try:
        return str(Decimal(word).normalize())
    except InvalidOperation:
        return word


class LefReader:
    def __init__(self, path):
        self.path = path
        self.line = 0
        self.tokens = self.read_tokens()

    def read_tokens(self):
        with open(self.path, encoding="utf-8") as lef:
            for self.line, text in enumerate(lef, 1):
                yield from text.split("#", 1)[0].replace(";", " ; ").split()

    def fail(self, message):
        raise LefError(f"{self.path} line {self.line}: {message}")

    def next(self):
        token = next(self.tokens, None)
        if token is None:
            self.fail("file ends inside a block")
        return token

    def statement(self):
        words = []
        while (word := self.next()) != ";":
            words.append(normal_word(word))
        return tuple(words)

    def close(self, name):
        if self.next() != name:
            self.fail(f"{name} is not closed by END {name}")

    def geometry(self):
        shapes = []
        layer = None
        while (keyword := self.next()) != "END":
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")

                # Implant layers are named after the flavour, so only their shapes are compared.
                implant = IMPLANT_LAYER.match(words[0])
                layer = (f"VT{implant['well']}",) + words[1:] if implant else words
            elif keyword in ("RECT", "POLYGON", "PATH", "WIDTH"):
                if layer is None:
                    self.fail(f"{keyword} before any LAYER")
                shapes.append((layer, keyword, words))
            elif keyword in ("VIA", "CLASS"):
                shapes.append(((), keyword, words))
            else:
                self.fail(f"unexpected {keyword} in a PORT or OBS")
        return tuple(sorted(shapes))

    def pin(self, name):
        attributes = []
        ports = []
        while (keyword := self.next()) != "END":
            if keyword == "PORT":
                ports.append(self.geometry())
            else:
                attributes.append((keyword, self.statement()))
        self.close(name)
        return tuple(sorted(attributes)), tuple(sorted(ports))

    def macro(self, name):
        cell = {"statements": {}, "pins": {}, "obs": ()}
        while (keyword := self.next()) != "END":
            if keyword == "PIN":
                pin = self.next()
                if pin in cell["pins"]:
                    self.fail(f"pin {pin} of {name} is given twice")
                cell["pins"][pin] = self.pin(pin)
            elif keyword == "OBS":
                cell["obs"] = tuple(sorted(cell["obs"] + self.geometry()))
            elif keyword == "FOREIGN":
                words = self.statement()
                if words[:1] != (name,):
                    self.fail(f"FOREIGN of {name} names another cell")
                cell["statements"][keyword] = words[1:]
            else:
                cell["statements"][keyword] = self.statement()
        self.close(name)
        return cell

    def cells(self):
        for token in self.tokens:
            if token == "PROPERTYDEFINITIONS":
                words = [token]
                while words[-2:] != ["END", "PROPERTYDEFINITIONS"]:
                    words.append(self.next())
            elif token == "MACRO":
                name = self.next()
                yield name, self.macro(name)


def read_cells(paths):
    cells = {}
    for path in paths:
        found = 0
        for name, cell in LefReader(path).cells():
            if cells.get(name, cell) != cell:
                raise LefError(f"{path}: {name} is defined differently in another LEF")
            cells[name] = cell
            found += 1
        if not found:
            raise LefError(f"{path}: no MACRO")
    return cells


def footprint_differences(first, second):
    differences = []
    for keyword in sorted(set(first["statements"]) | set(second["statements"])):
        one, other = (" ".join(cell["statements"].get(keyword, ("none",))) for cell in (first, second))
        if one != other:
            differences.append(f"{keyword} {one} against {other}")

    if set(first["pins"]) != set(second["pins"]):
        differences.append(f"pins {' '.join(sorted(first['pins']))} against {' '.join(sorted(second['pins']))}")
    else:
        for name in sorted(first["pins"]):
            (attributes, ports), (other_attributes, other_ports) = first["pins"][name], second["pins"][name]
            if attributes != other_attributes:
                differences.append(f"pin {name} attributes")
            if ports != other_ports:
                differences.append(f"pin {name} geometry")

    if first["obs"] != second["obs"]:
        differences.append("OBS geometry")
    return differences


def swap_fault(before, after, cells):
    matches = []
    for master in (before, after):
        match = CELL_NAME.match(master)
        if not match:
            return f"{master} is not an ASAP7 standard cell"
        if master not in cells:
            return f"unknown master {master}"
        matches.append(match)

    differences = []
    if matches[0]["base"] != matches[1]["base"]:
        differences.append(f"cell {matches[0]['base']} against {matches[1]['base']}")
    differences += footprint_differences(cells[before], cells[after])
    if len(differences) > LISTED_DIFFERENCES:
        differences[LISTED_DIFFERENCES:] = [f"{len(differences) - LISTED_DIFFERENCES} more differences"]
    return ", ".join(differences)


# DEF STREAMS

def shorten(text, length=100):
    text = text.decode(errors="replace").strip()
    return text if len(text) <= length else text[:length] + " ..."


class DefFile:
    def __init__(self, path, stream):
        self.path = path
        self.stream = stream
        self.line = 0
        self.ended = False
        self.components = 0

    def component(self):
        """Returns (first line, words) of the next component, or None at END COMPONENTS or the end of the file."""
        words = []
        start = None
        for text in self.stream:
            self.line += 1
            line_words = text.split()
            if not line_words or line_words[0].startswith(b"#"):
                continue
            if words and line_words[0] in (b"-", b"END"):
                raise DefError(f"{self.path} line {start}: component without a closing ;")
            if line_words[:2] == [b"END", b"COMPONENTS"]:
                return None
            start = start or self.line
            words += line_words
            if words[-1] == b";":
                self.components += 1
                return start, words
        self.ended = True
        return None


def parse_component(words):
    if len(words) < 4 or words[0] != b"-" or words[3] not in (b"+", b";"):
        return None
    return words[1].decode(), words[2].decode(), words[3:]


# COMPONENTS

def compare_components(before, after, expected, cells, faults, counts):
    verdicts = {}
    while True:
        first, second = before.component(), after.component()
        if first is None or second is None:
            break

        parsed = []
        for source, (line, words) in ((before, first), (after, second)):
            parsed.append(parse_component(words))
            if parsed[-1] is None:
                faults.add(f"cannot parse line {line} of {source.path}: {shorten(b' '.join(words))}")
        if None in parsed:
            continue
        (name, master, attributes), (other_name, other_master, other_attributes) = parsed
        if other_name != name:
            faults.add(f"component {before.components} (line {first[0]}) is {name} before and {other_name} after")
            continue
        if other_attributes != attributes:
            faults.add(f"instance {name}: {shorten(b' '.join(attributes))} against "
                       f"{shorten(b' '.join(other_attributes))}")

        # MASTER SWAP
        if other_master == master:
            counts["unchanged"] += 1
            continue
        pair = (master, other_master)
        if pair not in verdicts:
            verdicts[pair] = swap_fault(master, other_master, cells)
        if verdicts[pair]:
            faults.add(f"instance {name}: {master} -> {other_master} is not a same-footprint Vt swap "
                       f"({verdicts[pair]})")
            counts["rejected"] += 1
            continue
        kind = " -> ".join(FLAVOURS[CELL_NAME.match(cell)["flavour"]] for cell in pair)
        counts["swaps"][kind] = counts["swaps"].get(kind, 0) + 1

    # SECTION END
    for source, component in ((before, first), (after, second)):
        while component is not None:
            component = source.component()
        if source.ended:
            faults.add(f"{source.path} ends inside COMPONENTS")
            return False
        if source.components != expected:
            faults.add(f"{source.path} has {source.components} components, but COMPONENTS {expected} in its header")
    counts["instances"] = before.components
    return True


# LINE BY LINE

def compare(before_path, after_path, cells, faults, counts):
    section = "header"
    seen = {"COMPONENTS": 0, "END DESIGN": 0}
    with open(before_path, "rb") as before_stream, open(after_path, "rb") as after_stream:
        before, after = DefFile(before_path, before_stream), DefFile(after_path, after_stream)
        for text in before_stream:
            before.line += 1
            other = next(after_stream, None)
            if other is None:
                faults.add(f"{after_path} ends at line {after.line}, {before_path} goes on")
                break
            after.line += 1

            if text[:1].isalpha():
                words = text.split()
                if words[0] == b"END":
                    seen["END DESIGN"] += words[1:] == [b"DESIGN"]
                    section = "between sections"
                else:
                    section = words[0].decode(errors="replace")
            if text != other:
                if text.split() == other.split():
                    faults.add(f"line {before.line} ({section}) differs in white space: {shorten(text)}")
                else:
                    faults.add(f"line {before.line} ({section}): {shorten(text)} against {shorten(other)}")
                if section == "COMPONENTS" or other.startswith(b"COMPONENTS"):
                    faults.add("the COMPONENTS sections differ in size or position, so the instances are not compared")
                    return
                continue

            if section == "COMPONENTS":
                seen["COMPONENTS"] += 1
                words = text.split()
                if len(words) != 3 or not words[1].isdigit() or words[2] != b";":
                    faults.add(f"cannot parse line {before.line} of {before_path}: {shorten(text)}")
                    return
                if not compare_components(before, after, int(words[1]), cells, faults, counts):
                    return
                section = "between sections"

        if next(after_stream, None) is not None:
            faults.add(f"{after_path} goes on after line {before.line}, the last of {before_path}")

    for keyword, count in seen.items():
        if count != 1:
            faults.add(f"{before_path} has {count} {keyword} lines, where exactly one is expected")


def main():
    parser = argparse.ArgumentParser(description="Check that a routed DEF differs from the one it was made from "
                                                 "only by Vt swaps of standard cells of the same footprint.")
    parser.add_argument("before", help="routed DEF before the swap")
    parser.add_argument("after", help="routed DEF after the swap")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the standard cells of every flavour")
    parser.add_argument("--results", help="JSON file for the counts")
    args = parser.parse_args()

    faults = Faults()
    counts = {"instances": 0, "unchanged": 0, "rejected": 0, "swaps": {}}
    try:
        cells = read_cells(args.lef)
        compare(args.before, args.after, cells, faults, counts)
    except (OSError, LefError, DefError, UnicodeDecodeError) as error:
        faults.add(f"cannot read the inputs: {error}")

    # SUMMARY
    swapped = sum(counts["swaps"].values())
    for kind, count in sorted(counts["swaps"].items()):
        print(f"{kind} {count}")
    print(f"swapped {swapped}")
    print(f"unchanged {counts['unchanged']}")
    print(f"rejected {counts['rejected']}")
    for fault in faults.listed:
        print(f"FAIL {fault}")
    if faults.count:
        print(f"FAIL {faults.count} {'fault' if faults.count == 1 else 'faults'}, {len(faults.listed)} listed")
    else:
        print(f"PASS {args.after} differs from {args.before} only by {swapped} same-footprint Vt swaps "
              f"among {counts['instances']} instances")

    if args.results:
        results = dict(counts, before=args.before, after=args.after, swapped=swapped, faults=faults.count,
                       listed_faults=faults.listed, status="FAIL" if faults.count else "PASS")
        with open(args.results, "w", encoding="utf-8") as output:
            json.dump(results, output, indent=2)
            output.write("\n")
    sys.exit(1 if faults.count else 0)


if __name__ == "__main__":
    main()
