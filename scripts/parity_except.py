#!/usr/bin/env python3
# Frozen except list of the ECO sign-off

import argparse
import os
import re
import sys
import tomllib

HEADER = ("# Written by scripts/parity_except.py (make parity-except) from the cells that\n"
          "# the ECO stage removed from the start database. make checks it before sign-off.\n")


def read_list(path, table):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    if table:
        data = data.get(table)
        if data is None:
            raise ValueError(f"{path} has no [{table}] table")
    names = data.get("except")
    if not isinstance(names, list) or not all(isinstance(name, str) for name in names):
        raise ValueError(f"{path} has no except list of names")
    return names


def check(removed_path, config_path, start):
    removed = read_list(removed_path, None)
    listed = read_list(config_path, "frozen")

    # Compare the start databases by path
    with open(config_path, "rb") as handle:
        frozen_start = tomllib.load(handle)["frozen"].get("start", "")
    if os.path.realpath(frozen_start) != os.path.realpath(start):
        print(f"FAIL parity except: [frozen] of {config_path} starts from {frozen_start}, the ECO from {start}")
        return 1

    # Compare the names
    missing = sorted(set(removed) - set(listed))
    extra = sorted(set(listed) - set(removed))
    print(f"parity except: {len(removed)} cells removed by the ECO, {len(listed)} listed in {config_path}")
    for name in missing:
        print(f"parity except: removed but not listed: {name}")
    for name in extra:
        print(f"parity except: listed but not removed: {name}")
    if missing or extra or len(listed) != len(set(listed)):
        print(f"FAIL parity except: the [frozen] except list of {config_path} is not the ECO's list "
              f"{removed_path}; renew it with make parity-except and commit it")
        return 1
    print("parity except: PASS, the [frozen] except list is the ECO's")
    return 0


def write(removed_path, config_path, start):
    removed = sorted(read_list(removed_path, None))
    text = open(config_path).read()

    # Replace the except list and its header inside [frozen] only
    frozen = re.search(r"^\[frozen\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if frozen is None:
        raise ValueError(f"{config_path} has no [frozen] table")
    body = frozen.group(1)
    pattern = re.compile(r"(?:^# Written by scripts/parity_except\.py.*\n(?:^#.*\n)*)?^except = \[.*?^\]\n", re.S | re.M)
    if len(pattern.findall(body)) != 1:
        raise ValueError(f"{config_path}: [frozen] needs exactly one except list, closed by ] on its own line")
    block = HEADER + "except = [\n" + "".join(f'  "{name}",\n' for name in removed) + "]\n"
    body = pattern.sub(lambda match: block, body)
    text = text[:frozen.start(1)] + body + text[frozen.end(1):]
    with open(config_path, "w") as handle:
        handle.write(text)
    print(f"parity except: wrote {len(removed)} names into {config_path}")
    return check(removed_path, config_path, start)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "write"])
    parser.add_argument("removed", help="the ECO stage's list of removed cells")
    parser.add_argument("config", help="the ECO sign-off configuration")
    parser.add_argument("--start", required=True, help="the database that the ECO started from")
    args = parser.parse_args()
    action = check if args.mode == "check" else write
    try:
        return action(args.removed, args.config, args.start)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL parity except: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
