# ============================================================================
# verdict.py: pass and fail lines of the own checks
# ============================================================================

import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}", flush=True)


def passed(message):
    print(f"ok    {message}", flush=True)


def judge(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)


def note(message):
    print(f"      {message}", flush=True)


def finish(label):
    verdict = "passed" if not failures else f"{len(failures)} failed"
    print(f"{label}: {verdict}", flush=True)
    sys.exit(1 if failures else 0)
