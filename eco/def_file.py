import re

SECTION = re.compile(r"^([A-Z]+) (\d+) ;$")
WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


class DefError(Exception):
    pass


class Statement:
    def __init__(self, name, first, lines):
        self.name = name
        self.first = first
        self.lines = lines

    def split(self):
        """Head lines and wiring lines of a net; the wiring starts on a line of its own."""
        for index, line in enumerate(self.lines):
            stripped = line.strip()
            if stripped.startswith(WIRING):
                return self.lines[:index], self.lines[index:]
            if any(f" {keyword} " in f"{stripped} " for keyword in WIRING):
                raise DefError(f"line {self.first + index}: wiring that starts inside a line")
        return self.lines, []

    def connections(self):
        head, _ = self.split()
        text = " ".join(line.strip() for line in head).rstrip(";")
        text = text.split(" + ")[0]
        return sorted(CONNECTION.findall(text))

    def attributes(self):
        head, _ = self.split()
        text = " ".join(line.strip() for line in head).rstrip(";").strip()
        return sorted(part.strip() for part in text.split(" + ")[1:])


class DefFile:
    """The lines of a DEF file, with the statements of each section by name."""

    def __init__(self, path):
        with open(path) as source:
            self.lines = source.read().split("\n")
        self.path = path
        self.sections = {}
        self.other = []
        section = None
        statement = None
        for number, line in enumerate(self.lines, 1):
            stripped = line.strip()
            if section is None:
                found = SECTION.match(stripped)
                if found:
                    section = found.group(1)
                    if section in self.sections:
                        raise DefError(f"{path} line {number}: second {section} section")
                    declared = int(found.group(2))
                    self.sections[section] = {}
                    self.other.append((number, section))
                else:
                    self.other.append((number, line))
                continue
            if stripped == f"END {section}":
                if statement is not None:
                    raise DefError(f"{path} line {statement.first}: statement without an end")
                if len(self.sections[section]) != declared:
                    raise DefError(f"{path}: {section} holds {len(self.sections[section])}, declared {declared}")
                self.other.append((number, line))
                section = None
                continue
            if statement is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise DefError(f"{path} line {number}: unparsed line in {section}: {stripped[:80]}")
                statement = Statement(stripped.split()[1], number, [])
            statement.lines.append(line)
            if stripped.endswith(";"):
                if statement.name in self.sections[section]:
                    raise DefError(f"{path} line {number}: {statement.name} twice in {section}")
                self.sections[section][statement.name] = statement
                statement = None
        if section is not None:
            raise DefError(f"{path}: no END {section}")
        for needed in ("COMPONENTS", "NETS"):
            if needed not in self.sections:
                raise DefError(f"{path}: no {needed} section")

    def section(self, name):
        return self.sections.get(name, {})


def read_names(path):
    with open(path) as source:
        names = [line.strip() for line in source if line.strip()]
    if not names:
        raise DefError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names
