import argparse
import json
import sys

PASSED = {"pass", "n/a"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--name", required=True, help="the configuration's name")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        checks = report["checks"]
        name = report["name"]
        not_run = report["not_run"]
    except (OSError, ValueError, KeyError) as error:
        print(f"release_state: {arguments.report} cannot be read: {error}")
        return 1

    problems = []
    if name != arguments.name:
        problems.append(f"the run is of {name}, not {arguments.name}")
    if not_run:
        problems.append(f"the run left out {', '.join(not_run)}")
    if verdict not in ("PASS", "OPEN"):
        problems.append(f"the verdict is {verdict}")
    if not checks:
        problems.append("the run holds no checks")

    # Only a pending row whose reason starts with 'tool:' may stay open.
    pending = []
    for check, result in checks.items():
        status = result.get("status")
        if status in PASSED:
            continue
        if status != "open":
            problems.append(f"{check} is {status}")
            continue
        items = [item for item in result.get("items", []) if item.get("status") not in PASSED]
        if not items:
            problems.append(f"{check} is open with no open item")
        for item in items:
            reason = item.get("pending", "")
            label = f"{check}:{item.get('name')}"
            if not reason.startswith("tool:"):
                problems.append(f"{label} is {item.get('status')} and not pending on a 'tool:' reason")
            else:
                pending.append(label)

    for problem in problems:
        print(f"release_state: {arguments.name}: {problem}")
    if problems:
        print(f"release_state: {arguments.name}: FAIL")
        return 1
    held = f", open only on {', '.join(pending)} (tool: rows)" if pending else ""
    print(f"release_state: {arguments.name}: SIGNOFF {verdict}{held}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
