# List tables of the documents


class TableError(ValueError):
    pass


def list_table(path, title):
    """Return the lines of path and the rows of its list-table titled title, the header first, each row a
    list of [line index, text] cells. A cell continued on further lines has their words joined to it."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    starts = [number for number, line in enumerate(lines) if line.strip() == f".. list-table:: {title}"]
    if len(starts) != 1:
        raise TableError(f"{path}: {len(starts)} tables titled '{title}'")

    # gather the rows up to the first line that is not indented
    rows = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if line and not line[0].isspace():
            break
        words = line.strip()
        if words.startswith("* - "):
            rows.append([[number, words[4:]]])
        elif words.startswith("- ") and rows:
            rows[-1].append([number, words[2:]])
        elif words and rows and not words.startswith(":"):
            rows[-1][-1][1] += " " + words
    if len(rows) < 2:
        raise TableError(f"{path}: the table '{title}' has no rows")
    return lines, rows
