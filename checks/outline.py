import argparse
import csv
import os
import re
import sys

from check_result import CheckError, add_outputs, finish, report_text

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "outline"
EDGES = ("north", "east", "south", "west")

# The committed outline gives the die to three decimals of a micron
SIZE_TOLERANCE = 0.001

USAGE = """%(prog)s TABLE (--odb DATABASE | --report REPORT) [--result FILE]

TABLE holds rows of a name and a value. The name is a port, a bus written as name[msb:lsb], or the word die. The
value is the port's edge (north, east, south or west), or for die the size as "W x H" in um. A .csv file has one
row a line (name,value) and may begin with the header port,edge. Any other file is read as reStructuredText, from
every simple table whose first two column titles are Port and Edge. Every signal port of the database must be in the
table exactly once."""


# TABLE
def csv_rows(text):
    rows = []
    for fields in csv.reader(line for line in text.splitlines() if line.strip() and not line.startswith("#")):
        if len(fields) != 2:
            raise CheckError(f"table row {fields} does not have two fields")
        rows.append((fields[0].strip(), fields[1].strip()))
    if rows and [cell.lower() for cell in rows[0]] == ["port", "edge"]:
        rows = rows[1:]
    return rows


def rst_rows(text):
    """Rows of the simple tables titled Port and Edge, continuation lines joined to their row."""
    rows = []
    lines = text.splitlines()

    def last(row):
        return row + 1 == len(lines) or not lines[row + 1].strip()

    index = 0
    while index < len(lines):
        if not re.fullmatch(r"\s*=+( +=+)+\s*", lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        rules = [index]
        scan = index + 1
        while scan < len(lines) and len(rules) < 3:
            if lines[scan].strip() == lines[index].strip():
                rules.append(scan)
                # A table without a header ends at its second rule
                if len(rules) == 2 and last(scan):
                    break
            scan += 1
        if len(rules) == 2 and last(rules[1]):
            index = rules[1] + 1
            continue
        if len(rules) < 3:
            raise CheckError(f"table at line {index + 1} is not closed")

        def cells(line):
            starts = [start for start, end in spans] + [None]
            return [line[starts[column]:starts[column + 1]].strip().strip("`") for column in range(len(spans))]

        header = cells(lines[index + 1])
        if [title.lower() for title in header[:2]] == ["port", "edge"]:
            table = []
            for line in lines[rules[1] + 1:rules[2]]:
                if not line.strip():
                    continue
                row = cells(line)
                if row[0]:
                    table.append(row[:2])
                elif table:
                    table[-1][1] = f"{table[-1][1]} {row[1]}".strip()
            rows += [tuple(row) for row in table]
        index = rules[2] + 1
    return rows


def expand(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if first > last else 1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_table(path):
    text = open(path).read()
    rows = csv_rows(text) if path.endswith(".csv") else rst_rows(text)
    if not rows:
        raise CheckError(f"no table rows in {path}")
    die = None
    edges = {}
    for name, value in rows:
        if name.lower() == "die":
            match = re.fullmatch(r"([\d.]+)\s*x\s*([\d.]+)(\s*um)?", value)
            if not match:
                raise CheckError(f"die size {value!r} is not W x H")
            die = (float(match.group(1)), float(match.group(2)))
            continue
        if value.lower() not in EDGES:
            raise CheckError(f"port {name} has edge {value!r}, not one of {', '.join(EDGES)}")
        for port in expand(name):
            if port in edges:
                raise CheckError(f"port {port} is twice in the table")
            edges[port] = value.lower()
    if die is None:
        raise CheckError(f"no die row in {path}")
    return die, edges


# DATABASE
def read_report(text):
    die = None
    ports = {}
    supplies = []
    count = None
    for line in text.splitlines():
        fields = line.split()
        try:
            if fields[0] == "die" and len(fields) == 5:
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "supply" and len(fields) == 2:
                supplies.append(fields[1])
            elif fields[0] == "port" and len(fields) == 3 and fields[2] == "unplaced":
                ports.setdefault(fields[1], [])
            elif fields[0] == "port" and len(fields) == 4:
                ports.setdefault(fields[1], []).append((float(fields[2]), float(fields[3])))
            elif fields[0] == "end" and len(fields) == 2:
                count = int(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"unparsed report line: {line!r}")
    if die is None or count is None:
        raise CheckError("the report has no die or no end line")
    if len(ports) + len(supplies) != count:
        raise CheckError(f"the report lists {len(ports) + len(supplies)} of {count} ports")
    return die, ports, supplies


def judge(table, report):
    body = []
    failures = []
    size, edges = table
    die, ports, supplies = report
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0

    # DIE
    body.append(f"die {width:.3f} x {height:.3f} um ({width * height:.1f} um2), table {size[0]:.3f} x {size[1]:.3f} um")
    if abs(width - size[0]) > SIZE_TOLERANCE or abs(height - size[1]) > SIZE_TOLERANCE:
        failures.append(f"die is {width:.3f} x {height:.3f} um, the table gives {size[0]:.3f} x {size[1]:.3f} um")

    # PORT EDGES
    wrong = []
    for port, centres in sorted(ports.items()):
        if port not in edges:
            wrong.append(f"{port} is not in the table")
            continue
        if not centres:
            wrong.append(f"{port} has no pin shape")
            continue
        found = set()
        for x, y in centres:
            distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            found.add(min(distances, key=distances.get))
        if found != {edges[port]}:
            wrong.append(f"{port} is on the {' and '.join(sorted(found))} edge, the table gives {edges[port]}")
    for port in sorted(set(edges) - set(ports)):
        wrong.append(f"{port} of the table is no port of the database")
    body.append(f"{len(ports)} signal ports compared, supply ports {' '.join(supplies) or 'none'} left out")
    body += [f"  {line}" for line in wrong[:50]]
    if len(wrong) > 50:
        body.append(f"  and {len(wrong) - 50} more")
    if wrong:
        failures.append(f"{len(wrong)} ports disagree with the table, first {wrong[0]}")
    return body, f"{width:.3f}x{height:.3f}um", failures


def main():
    parser = argparse.ArgumentParser(usage=USAGE, description="Die size and port edges of a database against the "
                                     "committed outline.")
    parser.add_argument("table")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database, read through checks/outline.tcl")
    source.add_argument("--report", help="a report written by checks/outline.tcl, judged alone")
    add_outputs(parser, NAME, os.path.join(ROOT, "build", "physchecks"))
    args = parser.parse_args()

    body = [f"table {args.table}"]
    try:
        table = read_table(args.table)
        text, origin = report_text(NAME, args.odb, args.report, args.work)
        body.append(origin)
        lines, figure, failures = judge(table, read_report(text))
        body += lines
    except Exception as error:
        figure, failures = "-", [str(error)]
    return finish(args.result, NAME, body, figure, failures)


if __name__ == "__main__":
    sys.exit(main())
