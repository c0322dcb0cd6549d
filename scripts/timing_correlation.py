#!/usr/bin/env python3
"""Per-endpoint slack of the flow's final timing against sign-off's on the same layout."""
import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = {"setup": "max", "hold": "min"}
FLOW_HEADER = ["check", "rank", "slack", "endpoint", "startpoint"]


class CorrelationError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def finite(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def read_flow(path):
    """{check: [(endpoint, slack)]} in the file's order, worst first."""
    if not path.is_file():
        raise CorrelationError(f"{path}: no such file")
    rows = {check: [] for check in CHECKS}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != FLOW_HEADER:
        raise CorrelationError(f"{path}:1: header is not {' '.join(FLOW_HEADER)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            check, rank, slack, endpoint, _ = fields
            rows[check].append((clean(endpoint), finite(slack)))
            if int(rank) != len(rows[check]):
                raise ValueError
        except (KeyError, ValueError):
            raise CorrelationError(f"{path}:{number}: cannot parse {line!r}") from None
    for check, found in rows.items():
        if not found:
            raise CorrelationError(f"{path}: no {check} endpoints")
    return rows


def read_signoff(path):
    """({side: {endpoint: worst slack}}, {side: worst}) from sign-off's sta.tsv."""
    if not path.is_file():
        raise CorrelationError(f"{path}: no such file")
    slacks = {side: {} for side in CHECKS.values()}
    worst = {}
    ended = False
    with path.open() as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "slack":
                    _, side, _, _, slack, endpoint, _ = fields
                    if side not in slacks:
                        raise ValueError
                    value = finite(slack)
                    endpoint = clean(endpoint)
                    known = slacks[side].get(endpoint)
                    slacks[side][endpoint] = value if known is None else min(known, value)
                elif kind == "worst":
                    _, side, slack = fields
                    worst[side] = finite(slack)
                elif kind == "end":
                    ended = True
                elif not kind or not kind.replace("_", "").isalpha() or len(fields) < 2:
                    raise ValueError
            except ValueError:
                raise CorrelationError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
    if not ended:
        raise CorrelationError(f"{path}: no closing 'end' line, the file is cut short")
    for side in CHECKS.values():
        if side not in worst or not slacks[side]:
            raise CorrelationError(f"{path}: no {side} slacks")
        listed = min(slacks[side].values())
        # The worst line is the timer's own figure; the listed endpoints must reach it.
        if abs(listed - worst[side]) > 1e-6:
            raise CorrelationError(f"{path}: worst {side} {worst[side]} but the endpoints' worst is {listed}")
    return slacks, worst


def compare(flow_rows, signoff_slacks, signoff_worst):
    count = len(flow_rows)
    signoff_top = {name for name, _ in sorted(signoff_slacks.items(), key=lambda item: item[1])[:count]}
    pairs = [(name, slack, signoff_slacks[name]) for name, slack in flow_rows if name in signoff_slacks]
    if not pairs:
        raise CorrelationError("no endpoint of the flow's list is in sign-off's")
    differences = [flow - signoff for _, flow, signoff in pairs]
    return {
        "listed": count,
        "matched": len(pairs),
        "flow_worst": flow_rows[0][1],
        "signoff_worst": signoff_worst,
        "mean": sum(differences) / len(differences),
        "max": max(differences, key=abs),
        "shared": sum(1 for name, _ in flow_rows if name in signoff_top),
        "pairs": pairs,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", type=Path, help="folder of the flow's MODE_CORNER.tsv files")
    parser.add_argument("signoff", type=Path, help="sign-off's output folder, which holds timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--joined", type=Path, help="also write every matched endpoint to this TSV")
    arguments = parser.parse_args()

    results = []
    try:
        for mode in arguments.modes:
            for corner in arguments.corners:
                flow = read_flow(arguments.flow / f"{mode}_{corner}.tsv")
                signoff, worst = read_signoff(arguments.signoff / "timing" / mode / corner / "sta.tsv")
                for check, side in CHECKS.items():
                    try:
                        result = compare(flow[check], signoff[side], worst[side])
                    except CorrelationError as error:
                        raise CorrelationError(f"{mode} {corner} {check}: {error}") from None
                    results.append((mode, corner, check, result))
    except CorrelationError as error:
        print(f"timing_correlation: {error}", file=sys.stderr)
        return 1

    header = ("mode", "corner", "check", "matched", "flow worst", "sign-off worst", "mean diff", "max diff",
              "in both worst")
    layout = "{:<6} {:<16} {:<6} {:>8} {:>11} {:>15} {:>10} {:>9} {:>14}"
    print("Slack in ns; a difference is the flow's slack less sign-off's on the same endpoint.")
    print(layout.format(*header))
    print("-" * 103)
    for mode, corner, check, result in results:
        print(layout.format(mode, corner, check, f"{result['matched']}/{result['listed']}",
                            f"{result['flow_worst']:+.4f}", f"{result['signoff_worst']:+.4f}",
                            f"{result['mean']:+.4f}", f"{result['max']:+.4f}",
                            f"{result['shared']}/{result['listed']}"))

    if arguments.joined:
        with arguments.joined.open("w") as stream:
            stream.write("mode\tcorner\tcheck\tendpoint\tflow\tsignoff\tdifference\n")
            for mode, corner, check, result in results:
                for name, flow, signoff in result["pairs"]:
                    stream.write(f"{mode}\t{corner}\t{check}\t{name}\t{flow:.4f}\t{signoff:.6f}\t{flow - signoff:+.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
