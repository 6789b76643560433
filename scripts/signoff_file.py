#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_file.py
# One file of the sign-off configuration's [files] table
# ----------------------------------------------------------------------------

import argparse
import string
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configuration", help="sign-off configuration, such as signoff/tfoe.toml")
    parser.add_argument("key", help="key of the [files] table, such as def")
    parser.add_argument("values", nargs="*", help="NAME=VALUE in place of an entry of [vars]")
    arguments = parser.parse_args()

    with open(arguments.configuration, "rb") as configuration:
        settings = tomllib.load(configuration)
    values = dict(settings.get("vars", {}))
    values.update(value.split("=", 1) for value in arguments.values)
    path = settings.get("files", {}).get(arguments.key)
    if path is None:
        print(f"no [files] {arguments.key} in {arguments.configuration}", file=sys.stderr)
        return 2
    print(string.Template(path).substitute(values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
