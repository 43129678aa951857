"""PASS and FAIL lines of the project's own checks, with their figures printed at the end."""
import sys

results = []


def report(passed, what, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {what}")
    results.append((passed, figure))


def finish():
    for _, figure in results:
        print(figure)
    sys.exit(0 if results and all(passed for passed, _ in results) else 1)


def stop(what, figure):
    report(False, what, figure)
    finish()
