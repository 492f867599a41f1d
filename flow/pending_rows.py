import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(?P<name>\S.*?)\s+(?P<result>PASS|FAIL|OPEN)\s+\d+s  ")


def pending_keys(path):
    if not Path(path).is_file():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# A project check under a key without a colon stands in the pending list
# exactly while it fails. Rows with a colon belong to the sign-off command,
# which judges them itself and reports OPEN when only they fail.
def judge(results, keys):
    failed = [name for name, result in results if result == "FAIL"]
    unlisted = [name for name in failed if name not in keys]
    stale = sorted(key for key in keys if ":" not in key and key not in failed)
    lines = [f"FAIL: {name} failed and has no row in signoff/pending" for name in unlisted]
    lines += [f"FAIL: signoff/pending lists {key}, which did not fail" for key in stale]
    if unlisted or stale:
        lines.append(f"FAIL: {', '.join(failed) or 'no check'}; signoff/pending does not match the run")
        return lines, 1
    if failed:
        lines.append(f"OPEN, not signed off: {', '.join(failed)} failed, each with its row in signoff/pending")
        return lines, 1
    if any(result == "OPEN" for _, result in results):
        lines.append("OPEN: every own check passes, and sign-off fails only on its pending rows")
        return lines, 0
    lines.append("PASS: every sign-off run and every own check")
    return lines, 0


def main():
    parser = argparse.ArgumentParser(description="judge a table of make signoff against the pending list")
    parser.add_argument("--table", required=True, help="own_checks.txt of a make signoff run")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    results = []
    for line in Path(arguments.table).read_text().splitlines()[1:]:
        match = ROW.match(line)
        if match:
            results.append((match["name"], match["result"]))
    if not results:
        print(f"FAIL: no result rows in {arguments.table}")
        return 1
    lines, status = judge(results, pending_keys(arguments.pending))
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
