"""Result lines of the project's own checks."""

import re
import sys


class CheckError(Exception):
    """The check could not run or could not read its input."""


def write_result(path, name, figure, passed):
    line = f"{name}\t{figure}\t{'PASS' if passed else 'FAIL'}"
    print(line.replace("\t", "  "))
    if path:
        with open(path, "w") as handle:
            handle.write(line + "\n")
    return 0 if passed else 1


def run(name, result_path, measure):
    """Run measure(), which returns (figure, passed), and write its line.

    Anything that stops the measurement is a failure with its reason as the
    figure, never a pass or a skip."""
    try:
        figure, passed = measure()
    except CheckError as error:
        figure, passed = f"cannot run: {error}", False
    except Exception as error:
        figure, passed = f"crashed: {type(error).__name__}: {error}", False
    sys.exit(write_result(result_path, name, figure, passed))


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")


def read_lef_masters(paths):
    """{name: (width_um, height_um, class)} of every MACRO and SITE."""
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)\s*$(.*?)^END\s+\2\s*$", text, re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            klass = re.search(r"^\s*CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body, re.M)
            if not size or not klass:
                raise CheckError(f"{path}: {kind.lower()} {name} has no SIZE or CLASS")
            key = name if kind == "MACRO" else f"site {name}"
            masters[key] = (float(size.group(1)), float(size.group(2)), klass.group(1))
    return masters


def read_def(path):
    """Units, rows and components of a DEF: {name: master}."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS")
    rows = [tuple(match.groups()) for match in re.finditer(
        r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)]
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\s*$(.*?)^END COMPONENTS\s*$", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        components[match.group(1)] = match.group(2)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read of {section.group(1)} declared")
    return {"dbu": int(units.group(1)), "rows": rows, "components": components}
