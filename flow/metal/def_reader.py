import hashlib
import re

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS",
            "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "PROPERTYDEFINITIONS", "STYLES"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "UNPLACED"}
QUOTED = re.compile(r'"[^"]*"')


class DefError(Exception):
    pass


def ends_statement(path, number, line):
    if ";" not in line:
        return False
    text = QUOTED.sub('""', line) if '"' in line else line
    text = text.rstrip()
    if text.count(";") == 1 and text.endswith(";"):
        return True
    if ";" not in text:
        return False
    raise DefError(f"{path}:{number}: more than one statement on a line")


def statements(path):
    """Yield (section, kind, lines, line number) for every statement, with the lines as written."""
    section = None
    lines = []
    start = 0
    with open(path, encoding="latin-1", newline="") as handle:
        for number, line in enumerate(handle, 1):
            if lines:
                lines.append(line)
                if ends_statement(path, number, line):
                    yield section, "item" if section else "top", lines, start
                    lines = []
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                yield section, "text", [line], number
            elif section and words[0] == "END" and words[1:2] == [section]:
                yield section, "end", [line], number
                section = None
            elif section:
                start = number
                lines = [line]
                if ends_statement(path, number, line):
                    yield section, "item", lines, start
                    lines = []
            elif words[0] == "BEGINEXT":
                raise DefError(f"{path}:{number}: extensions are not read")
            elif words[0] in SECTIONS:
                section = words[0]
                if not ends_statement(path, number, line):
                    raise DefError(f"{path}:{number}: section {section} opens without a count")
                yield section, "begin", [line], number
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                yield None, "top", [line], number
            else:
                start = number
                lines = [line]
                if ends_statement(path, number, line):
                    yield None, "top", lines, start
                    lines = []

    if lines or section:
        raise DefError(f"{path}: ends inside {section or 'a statement'}")


def item_name(lines):
    words = lines[0].split(maxsplit=2)
    if len(words) < 2 or words[0] != "-":
        return None
    return words[1]


def tokens(lines):
    return " ".join(lines).split()


def net_parts(lines):
    """Split a NETS or SPECIALNETS entry into its name, its connections and the rest (wiring and attributes)."""
    words = tokens(lines)
    connections = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] == "(":
            end = words.index(")", index)
            connections.append(" ".join(words[index + 1:end]))
            index = end + 1
        else:
            connections.append(words[index])
            index += 1
    return words[1], connections, words[index:]


def component_parts(lines):
    """Return name, master, placement and the remaining attributes of a COMPONENTS entry."""
    words = tokens(lines)
    name, master = words[1], words[2]
    placement = "UNPLACED"
    rest = []
    index = 3
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words) and words[index + 1] in PLACEMENTS:
            if words[index + 1] == "UNPLACED":
                index += 2
            else:
                placement = " ".join(words[index + 1:index + 7])
                index += 7
            continue
        rest.append(words[index])
        index += 1
    return name, master, placement, " ".join(rest)


def digest(text):
    return hashlib.blake2b(text.encode("latin-1"), digest_size=16).digest()


def connection_digest(connections):
    return digest("\n".join(sorted(connections)))


def read_names(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].startswith("#"):
                continue
            if len(words) > 1:
                raise SystemExit(f"{path}: one net name a line, not {line.strip()!r}")
            names.extend(words)
    return names


def count_line(line, count):
    return re.sub(r"^(\s*\S+\s+)\d+", lambda match: f"{match.group(1)}{count}", line, count=1)
