"""DEF statements, read as a stream."""

SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "REGIONS", "GROUPS", "SCANCHAINS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
          "GCELLGRID", "TECHNOLOGY", "HISTORY"}
PLACEMENT = {"PLACED", "FIXED", "COVER"}


class DefError(Exception):
    pass


def statements(path):
    """Yield (section, line, tokens) for each statement up to its ';', which is dropped."""
    section = None
    declared = 0
    seen = 0
    tokens = []
    start = 0
    ended = False
    found = set()
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or (not tokens and parts[0].startswith("#")):
                continue
            if ended:
                raise DefError(f"{path}:{number}: text after END DESIGN")

            # Close a section
            if not tokens and parts[0] == "END":
                if len(parts) != 2:
                    raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
                if parts[1] == "DESIGN" and section is None:
                    ended = True
                    continue
                if parts[1] != section:
                    raise DefError(f"{path}:{number}: END {parts[1]} inside {section or 'no section'}")
                if section != "PROPERTYDEFINITIONS" and seen != declared:
                    raise DefError(f"{path}:{number}: {section} declares {declared} statements and holds {seen}")
                section = None
                continue

            # Open the one section whose heading has no ';'
            if not tokens and parts == ["PROPERTYDEFINITIONS"] and section is None:
                if "PROPERTYDEFINITIONS" in found:
                    raise DefError(f"{path}:{number}: second PROPERTYDEFINITIONS section")
                found.add("PROPERTYDEFINITIONS")
                section = "PROPERTYDEFINITIONS"
                continue

            # Split at each ';'
            if ";" not in parts:
                if not tokens:
                    start = number
                tokens += parts
                continue
            for part in _pieces(parts, path, number):
                if part is None:
                    if not tokens:
                        raise DefError(f"{path}:{number}: empty statement")
                    statement = tokens
                    tokens = []
                    if section is None:
                        key = statement[0]
                        if key in SECTIONS:
                            if key in found:
                                raise DefError(f"{path}:{start}: second {key} section")
                            found.add(key)
                            section = key
                            seen = 0
                            try:
                                declared = int(statement[1])
                            except (IndexError, ValueError):
                                raise DefError(f"{path}:{start}: cannot read the {key} count")
                            yield None, start, statement
                            continue
                        if key not in HEADER:
                            raise DefError(f"{path}:{start}: unknown statement {key}")
                    elif section != "PROPERTYDEFINITIONS":
                        if statement[0] != "-":
                            raise DefError(f"{path}:{start}: {section} statement does not begin with '-'")
                        seen += 1
                    yield section, start, statement
                else:
                    if not tokens:
                        start = number
                    tokens += part
    if tokens or section is not None or not ended:
        where = f"inside {section}" if section else "before END DESIGN"
        raise DefError(f"{path}: file ends {where}")


def _pieces(parts, path, number):
    """The tokens of a line between its ';' marks, with None for each ';'."""
    run = []
    for part in parts:
        if part == ";":
            if run:
                yield run
                run = []
            yield None
        elif part.endswith(";") and not part.startswith('"'):
            raise DefError(f"{path}:{number}: ';' joined to '{part}'")
        else:
            run.append(part)
    if run:
        yield run


def component(tokens, where):
    """Name, master, placement status, x, y and orientation of a COMPONENTS statement."""
    if len(tokens) < 3:
        raise DefError(f"{where}: short component statement")
    name, master = tokens[1], tokens[2]
    status, x, y, orient = "UNPLACED", None, None, None
    index = 3
    count = len(tokens)
    while index < count:
        if tokens[index] != "+" or index + 1 >= count:
            raise DefError(f"{where}: cannot read component {name} at '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in PLACEMENT:
            if tokens[index] != "(" or tokens[index + 3] != ")":
                raise DefError(f"{where}: cannot read the place of {name}")
            status = key
            try:
                x, y = int(tokens[index + 1]), int(tokens[index + 2])
            except ValueError:
                raise DefError(f"{where}: cannot read the place of {name}")
            orient = tokens[index + 4]
            index += 5
        elif key == "UNPLACED":
            status = key
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif key == "HALO":
            index += 5 if tokens[index] == "SOFT" else 4
        elif key == "ROUTEHALO":
            index += 3
        elif key == "PROPERTY":
            index = skip_property(tokens, index, where)
        else:
            raise DefError(f"{where}: unknown component option + {key} on {name}")
    return name, master, status, x, y, orient


def skip_property(tokens, index, where):
    """Index past a '+ PROPERTY name value' whose value may be a quoted string."""
    index += 1
    if index >= len(tokens):
        raise DefError(f"{where}: PROPERTY without a value")
    first = tokens[index]
    if first.startswith('"') and not (len(first) > 1 and first.endswith('"')):
        index += 1
        while index < len(tokens) and not tokens[index].endswith('"'):
            index += 1
        if index >= len(tokens):
            raise DefError(f"{where}: unclosed string")
    return index + 1
