#!/usr/bin/env python3
"""Share of SLVT cells among the instances of the final layout."""

import argparse
import os
import tomllib

from checklib import CheckError, read_def, read_lef_masters, read_text, run

# Specification's limit (%)
SLVT_LIMIT_PCT = 32.0

# Taps, fill and decap cells carry no logic and are left out of the count,
# which makes the share larger, never smaller.
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"}


def final_def(config_path):
    try:
        config = tomllib.loads(read_text(config_path))
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{config_path}: {error}")
    path = config.get("files", {}).get("def")
    if not path:
        raise CheckError(f"{config_path} names no [files] def")
    return path


def measure(arguments):
    def_path = arguments.def_file or final_def(arguments.config)
    masters = read_lef_masters(arguments.lef)
    components = read_def(def_path)["components"]

    instances = slvt = 0
    for name, master in components.items():
        if master not in masters:
            raise CheckError(f"{name} is a {master}, which no LEF defines")
        if masters[master][2] in PHYSICAL_CLASSES:
            continue
        instances += 1
        if master.endswith("_SL"):
            slvt += 1
    if instances == 0:
        raise CheckError(f"{def_path} holds no instance")

    share = 100.0 * slvt / instances
    figure = (f"{share:.2f}% (limit {SLVT_LIMIT_PCT:.0f}): {slvt} SLVT cells of {instances} instances, "
              f"{os.path.basename(def_path)}")
    return figure, share <= SLVT_LIMIT_PCT


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--config", help="sign-off configuration whose [files] def is the final layout")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--result")
    arguments = parser.parse_args()
    run("slvt_share", arguments.result, lambda: measure(arguments))


if __name__ == "__main__":
    main()
