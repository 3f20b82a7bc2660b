#!/usr/bin/env python3
# Directed cases against the reference model

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import slc_model  # noqa: E402


def bench_case_list(bench):
    text = bench.read_text()
    return set(re.findall(r'"tests/cases/([\w.]+\.hex)"', text))


def check(cases_dir, bench):
    files = sorted(cases_dir.glob("*.hex"))
    passed = 0
    failed = 0
    if not files:
        print(f"check_cases: no case files in {cases_dir}")
        return 0, 1

    # Keep the bench's list and the folder in step
    listed = bench_case_list(bench)
    names = {path.name for path in files}
    for name in sorted(listed - names):
        print(f"check_cases: the bench runs {name}, which is missing")
        failed += 1
    for name in sorted(names - listed):
        print(f"check_cases: {name} is not run by the bench")
        failed += 1

    for path in files:
        steps = slc_model.read_case(path)
        run = slc_model.CaseRun(steps)
        try:
            problems = run.run()
        except ValueError as error:
            problems = [str(error)]
        if problems:
            failed += 1
            print(f"check_cases: {path.name}: FAILED, {len(problems)} disagreements")
            for problem in problems:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"check_cases: {path.name}: {len(steps)} steps, {run.checks} checks agree")
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--bench", type=pathlib.Path, default=ROOT / "tb" / "slc_tb_case.svh")
    arguments = parser.parse_args()
    passed, failed = check(arguments.cases, arguments.bench)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
