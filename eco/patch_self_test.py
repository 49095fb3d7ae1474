#!/usr/bin/env python3
import argparse
import sys

import cone_patch


# The patch is built with the exact comparison switched off, as the first patch of run r15 was, and the
# finished patch is then checked with it on. The check must refuse it.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--routed-def", required=True)
    parser.add_argument("--libraries", required=True, nargs="+")
    arguments = parser.parse_args()

    library = cone_patch.read_library(arguments.libraries)
    old = cone_patch.Netlist(arguments.old, library)
    new = cone_patch.Netlist(arguments.new, library)
    routed = cone_patch.Netlist(arguments.routed, library)
    patch = cone_patch.Patch(old, new, routed, cone_patch.read_locations(arguments.routed_def))
    exact_equal = cone_patch.Exact.equal
    cone_patch.Exact.equal = lambda *unused, **named: True
    patch.make()
    cone_patch.Exact.equal = exact_equal
    try:
        patch.check()
    except cone_patch.PatchError as error:
        print(f"self test PASS: the check refuses the patch built on words alone: {error}")
        return 0
    print("self test FAIL: the check passed the patch built on words alone")
    return 1


if __name__ == "__main__":
    sys.exit(main())
