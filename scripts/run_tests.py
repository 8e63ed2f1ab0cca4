#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_tests.py  -  run listed tests in parallel, compare with known misses
# ----------------------------------------------------------------------------
"""Each line of tests/<suite>.d/*.list is `name  command`. A test passes when
its command exits 0.

tests/known_failures.txt lists the tests that fail for a known reason. A
line in the first column gives the test's name and the reason. Indented
lines below it describe the failure: `expect REGEX` names a line that the
failing test's output must contain, at least one per test, and
`reject REGEX` one that it must not contain. A listed test that fails so is
a listed miss and does not fail the run. A listed test that fails any
other way fails the run, and so does one that passes, so the list is kept
current."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent


def load_tests(suite):
    tests = []
    folder = root / "tests" / f"{suite}.d"
    lists = sorted(folder.glob("*.list"))
    if not lists:
        sys.exit(f"run_tests: no test lists in {folder}")
    for path in lists:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                sys.exit(f"run_tests: {path}:{number}: expected 'name command'")
            tests.append((parts[0], parts[1]))
    names = [name for name, _ in tests]
    duplicates = {name for name in names if names.count(name) > 1}
    if duplicates:
        sys.exit(f"run_tests: duplicate test names {sorted(duplicates)}")
    return tests


def load_known():
    known = {}
    path = root / "tests" / "known_failures.txt"
    if not path.exists():
        return known
    entry = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path.relative_to(root)}:{number}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if not line[0].isspace():
            name, _, reason = line.partition(" ")
            if name in known:
                sys.exit(f"run_tests: {where}: {name} is listed twice")
            entry = known[name] = {"reason": reason.strip(), "expect": [], "reject": []}
            continue
        kind, _, pattern = line.strip().partition(" ")
        if entry is None or kind not in ("expect", "reject") or not pattern.strip():
            sys.exit(f"run_tests: {where}: expected 'expect REGEX' or 'reject REGEX' below a test")
        try:
            entry[kind].append(re.compile(pattern.strip()))
        except re.error as problem:
            sys.exit(f"run_tests: {where}: bad pattern: {problem}")
    for name, entry in known.items():
        if not entry["expect"]:
            sys.exit(f"run_tests: {path.relative_to(root)}: {name} has no expect line")
    return known


def unlike_listed(entry, log):
    """What in a failed test's log differs from its listed failure, or None."""
    lines = log.read_text(errors="replace").splitlines()
    for pattern in entry["expect"]:
        if not any(pattern.search(line) for line in lines):
            return f"no line matches expect {pattern.pattern}"
    for pattern in entry["reject"]:
        for line in lines:
            if pattern.search(line):
                return f"line matches reject {pattern.pattern}: {line.strip()}"
    return None


def run_one(name, command, logs, timeout):
    log = logs / f"{name}.log"
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, shell=True, cwd=root, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nrun_tests: time-out after {timeout} s\n")
            code = -1
    return name, code, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", default="ci")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("TEST_TIMEOUT", 1800)))
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    tests = load_tests(args.suite)
    if args.only:
        tests = [t for t in tests if args.only in t[0]]
        # A filter that selects nothing would otherwise end as a pass.
        if not tests:
            print(f"run_tests: no test of suite {args.suite} contains '{args.only}'")
            return 1
    known = load_known()
    logs = root / "build" / "tests" / args.suite
    logs.mkdir(parents=True, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, n, c, logs, args.timeout) for n, c in tests]
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds, log = future.result()
            note = None
            if code == 0:
                state = "PASS" if name not in known else "UNEXPECTED PASS"
            elif name not in known:
                state = "FAIL"
            else:
                note = unlike_listed(known[name], log)
                state = "KNOWN MISS" if note is None else "FAIL"
            results.append((name, state, note))
            print(f"{state:16s} {name:40s} {seconds:7.1f} s  {log.relative_to(root)}",
                  flush=True)

    passed = sum(1 for _, s, _ in results if s == "PASS")
    missed = sum(1 for _, s, _ in results if s == "KNOWN MISS")
    failed = sum(1 for _, s, _ in results if s in ("FAIL", "UNEXPECTED PASS"))
    for name, state, note in sorted(results):
        if state in ("FAIL", "UNEXPECTED PASS"):
            print(f"--- {state}: {name}")
            print((logs / f"{name}.log").read_text(errors="replace")[-3000:])
            if note:
                print(f"listed miss {name} failed otherwise: {note}")
    for name, state, _ in sorted(results):
        if state == "KNOWN MISS":
            print(f"known miss: {name}: {known[name]['reason']}")
    closing = [f"{len(results)} run, {missed} failed as listed misses (known issues)",
               f"{passed} passed, {failed} failed"]
    print("\n".join(closing))
    if not args.only:
        (logs / "summary.txt").write_text("\n".join(closing) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
