#!/usr/bin/env python3
"""Print a file name from the sign-off configuration, with its [vars] filled in."""

import argparse
import string
import sys
import tomllib


def load(path):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        for key, value in load(name).items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            elif isinstance(value, dict):
                config[key] = {**value, **config.get(key, {})}
            else:
                config.setdefault(key, value)
    return config


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("what", help="files.KEY, or sdc.MODE for a mode's constraint files")
    args = parser.parse_args()

    config = load(args.config)
    variables = {name: str(value) for name, value in config.get("vars", {}).items()}

    kind, _, key = args.what.partition(".")
    if kind == "files":
        values = [config.get("files", {}).get(key)]
    elif kind == "sdc":
        values = next((mode.get("sdc") for mode in config.get("mode", []) if mode.get("name") == key), None)
    else:
        sys.exit(f"signoff_config: unknown item '{args.what}'")
    if not values or None in values:
        sys.exit(f"signoff_config: {args.config} names no {args.what}")

    try:
        print(" ".join(string.Template(value).substitute(variables) for value in values))
    except (KeyError, ValueError) as error:
        sys.exit(f"signoff_config: {args.what} uses an undefined variable {error}")


if __name__ == "__main__":
    main()
