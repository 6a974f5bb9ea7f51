#!/usr/bin/env python3
import subprocess
import sys
import time


def main(targets):
    passed = []
    failed = []

    for target in targets:
        start = time.monotonic()
        print(f"=== make {target}", flush=True)
        result = subprocess.run(["make", "--no-print-directory", target])
        seconds = time.monotonic() - start
        verdict = "PASS" if result.returncode == 0 else "FAIL"
        print(f"=== {target}: {verdict} in {seconds:.0f} s", flush=True)
        (passed if result.returncode == 0 else failed).append(target)

    # SUMMARY
    for target in failed:
        print(f"failed: {target}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: run_checks.py TARGET...", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
