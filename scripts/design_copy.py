#!/usr/bin/env python3
"""Writes a design description for a copy of the sources or for a subset of the bench runs."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description to start from")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="", help="folder of the copied sources, with a trailing /")
    parser.add_argument("--runs", nargs="*", help="keep only these bench runs (+test=NAME)")
    parser.add_argument("--plusargs", default="", help="added to every run that is kept")
    args = parser.parse_args()

    design = json.load(open(args.source))
    bench = design["bench"]
    prefix = args.prefix
    design["files"] = [prefix + name for name in design["files"]]
    bench["files"] = [prefix + name for name in bench["files"]]
    bench["data"] = [prefix + name for name in bench["data"]]
    design["model"] = prefix + design["model"]
    runs = bench["plusargs"]
    if args.runs is not None:
        names = {run.split()[0].removeprefix("+test="): run for run in runs}
        missing = [name for name in args.runs if name not in names]
        if missing:
            sys.exit(f"design_copy: no bench run {', '.join(missing)} in {args.source}")
        runs = [names[name] for name in args.runs]
    extra = args.plusargs.split()
    if prefix:
        extra.append(f"+cases={prefix}tests/cases")
    bench["plusargs"] = [" ".join([run] + extra) for run in runs]
    json.dump(design, open(args.out, "w"), indent=2)
    open(args.out, "a").write("\n")


if __name__ == "__main__":
    main()
