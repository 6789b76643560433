#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdf_drop_checks.py
# Timing checks of synchronizer stages taken out of an SDF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
ESCAPE = re.compile(r"\\(.)")


def depth_change(line):
    # Names escape their brackets and parentheses with a backslash, so only
    # bare parentheses count.
    bare = ESCAPE.sub("", line)
    return bare.count("(") - bare.count(")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", help="SDF file as the timer wrote it")
    parser.add_argument("output", help="SDF file to write")
    parser.add_argument("--instances", nargs="+", required=True,
                        help="regular expressions on instance names whose timing checks are dropped")
    arguments = parser.parse_args()

    patterns = [re.compile(pattern) for pattern in arguments.instances]
    matched = {pattern.pattern: [] for pattern in patterns}
    dropped_checks = 0

    try:
        with open(arguments.sdf) as source, open(arguments.output, "w") as target:
            instance = None
            dropping = False
            skip_depth = 0
            for line in source:
                if skip_depth > 0:
                    skip_depth += depth_change(line)
                    if line.lstrip().startswith("("):
                        dropped_checks += 1
                    continue
                match = INSTANCE.match(line)
                if match:
                    instance = ESCAPE.sub(r"\1", match.group(1))
                    dropping = False
                    for pattern in patterns:
                        if pattern.search(instance):
                            matched[pattern.pattern].append(instance)
                            dropping = True
                elif dropping and line.lstrip().startswith("(TIMINGCHECK"):
                    skip_depth = depth_change(line)
                    continue
                target.write(line)
    except OSError as error:
        print(f"CHECK sdf_checks ERROR {error}")
        return 2

    for pattern, instances in matched.items():
        for instance in instances:
            print(f"NOTE timing checks dropped on {instance}")
        if not instances:
            print(f"CHECK sdf_checks ERROR no instance in {arguments.sdf} matches {pattern}")
            return 2
    count = sum(len(instances) for instances in matched.values())
    print(f"CHECK sdf_checks PASS {dropped_checks} timing checks dropped on {count} synchronizer instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
