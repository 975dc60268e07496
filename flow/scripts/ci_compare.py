#!/usr/bin/env python3
"""Compare what two runs of CI left in two checkouts.

    python3 flow/scripts/ci_compare.py CHECKOUT_A CHECKOUT_B

For each level with a flow step, the placed DEF must be equal byte for byte. For each sign-off run of the CI steps
(the early runs on the placed DEFs, and lock, design, bench, mutants and coverage of each level), the verdict, every
check's status, every item's status and text, every figure but run times, and each mutant's verdict and run must be
equal. Paths inside a checkout are read relative to it. Prints one line for each thing compared and exits 0 if all
are equal, 1 if any differs and 2 if a file is missing or can't be read.

The bench run that caught a mutant is printed where it differs, and not compared: with the same commit, threads and
jobs, a run of the steps one after another and one side by side caught some of the same mutants in other bench runs
(runs/ci-time.rst).
"""
import csv
import hashlib
import json
import os
import re
import sys

PLACED_DEFS = [
    "build/padstow_ifr/place/padstow_ifr.def",
    "build/padstow_ifr_taps2/place/padstow_ifr_taps2.def",
    "build/padstow_ifr_f150/place/padstow_ifr_f150.def",
    "build/padstow_ifr_respin/place/padstow_ifr.def",
]

SIGNOFF_RUNS = [
    "build/signoff/early",
    "build/signoff/padstow_ifr_taps2.early",
    "build/signoff/padstow_ifr_f150.early",
    "build/signoff/padstow_ifr_respin.early",
    "build/signoff/ci",
    "build/signoff/ci_eco1",
    "build/signoff/ci_taps2",
    "build/signoff/ci_f150",
    "build/signoff/ci_eco2",
    "build/signoff/ci_f150_eco2",
    "build/signoff/ci_taps2_eco2",
    "build/signoff/ci_respin",
]

# Figures that time a run rather than judge the design.
TIME_FIGURE = re.compile(r"(_s|_seconds)$")
# Times that item texts may carry, such as "in 63.0 s" or "(1,146 s)".
TIME_TEXT = re.compile(r"\b[0-9][0-9,]*(\.[0-9]+)? s\b")


class Missing(Exception):
    pass


def roots(checkout):
    """The checkout's own path and the real path of its build folder, longest first, so that both read the same."""
    names = {os.path.abspath(checkout), os.path.realpath(checkout)}
    build = os.path.join(checkout, "build")
    if os.path.exists(build):
        names.add(os.path.realpath(build))
        names.add(os.path.abspath(build))
    return sorted(names, key=len, reverse=True)


def normal(text, checkout):
    for name in roots(checkout):
        if name.endswith("/build"):
            text = text.replace(name, "<build>")
        else:
            text = text.replace(name + "/build", "<build>").replace(name, "<checkout>")
    text = re.sub(r"(\.\./)+<", "<", text)
    return TIME_TEXT.sub("<time>", text)


def digest(path):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


def read_report(run, checkout):
    path = os.path.join(checkout, run, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    try:
        view = {"verdict": report["verdict"]}
        for name, figure in report["figures"].items():
            if not TIME_FIGURE.search(name):
                view[f"figure {name}"] = figure
        for check, body in report["checks"].items():
            view[f"check {check}"] = body["status"]
            for item in body["items"]:
                view[f"item {check}/{item['name']}"] = f"{item['status']}: {normal(item['text'], checkout)}"
    except (KeyError, TypeError, AttributeError) as error:
        raise Missing(f"{path}: no {error} where a report has one")
    if "mutants" in report["checks"]:
        table = os.path.join(checkout, run, "mutants", "mutants.csv")
        try:
            with open(table, newline="") as handle:
                for row in csv.DictReader(handle):
                    view[f"mutant {row['number']}"] = (f"{row['draw']} {row['verdict']} {row['run']} "
                                                       f"{normal(row['change'], checkout)}")
        except (OSError, KeyError, csv.Error) as error:
            raise Missing(f"{table}: {error}")
    return view


def split_runs(view):
    """The bench run that caught each mutant, taken out of the view."""
    runs = {}
    for key in [key for key in view if key.startswith("mutant ")]:
        draw, verdict, run, change = view[key].split(" ", 3)
        view[key] = f"{draw} {verdict} {change}"
        runs[key] = run
    return runs


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    first, second = sys.argv[1:]
    differ = 0
    try:
        for path in PLACED_DEFS:
            same = digest(os.path.join(first, path)) == digest(os.path.join(second, path))
            differ += not same
            print(f"ci_compare: {'equal ' if same else 'DIFFER'} {path}")
        for run in SIGNOFF_RUNS:
            one, two = read_report(run, first), read_report(run, second)
            one_runs, two_runs = split_runs(one), split_runs(two)
            keys = sorted(set(one) | set(two))
            changed = [key for key in keys if one.get(key) != two.get(key)]
            differ += bool(changed)
            mutants = sum(key.startswith("mutant ") for key in keys)
            figures = sum(key.startswith("figure ") for key in keys)
            print(f"ci_compare: {'equal ' if not changed else 'DIFFER'} {run}: verdict {one['verdict']}, "
                  f"{figures} figures, {len(keys) - figures - mutants - 1} checks and items, {mutants} mutants")
            for key in changed[:10]:
                print(f"ci_compare:   {key}: {one.get(key, '(none)')} | {two.get(key, '(none)')}")
            other = sorted((key for key in one_runs if key in two_runs and one_runs[key] != two_runs[key]),
                           key=lambda key: int(key.split()[1]))
            if other:
                print(f"ci_compare:   note: {len(other)} mutants caught by another bench run: " + ", ".join(
                    f"{key.split()[1]} ({one_runs[key]} | {two_runs[key]})" for key in other))
    except Missing as error:
        print(f"ci_compare: FAIL cannot read {error}")
        return 2
    total = len(PLACED_DEFS) + len(SIGNOFF_RUNS)
    if differ:
        print(f"ci_compare: FAIL {differ} of {total} differ")
        return 1
    print(f"ci_compare: PASS {total} of {total} equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
