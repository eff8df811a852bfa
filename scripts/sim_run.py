#!/usr/bin/env python3
import argparse
import resource
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="Run one simulation with a log and judge it by its last line: the pass line, the fail line, "
                    "or neither, which is an error (a crash, a time-out or a run cut short).")
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--pass-line", required=True)
    parser.add_argument("--fail-line", required=True)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass",
                        help="fail for a run on a planted fault, which must end on the fail line")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    args.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with args.log.open("w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    seconds = time.monotonic() - start
    peak_mib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024

    lines = [line.strip() for line in args.log.read_text(errors="replace").splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if status is None:
        outcome = "error"
        reason = f"no end after {args.timeout:.0f} s"
    elif last == args.pass_line and status == 0:
        outcome, reason = "pass", last
    elif last == args.fail_line:
        outcome, reason = "fail", last
    else:
        outcome = "error"
        reason = f"exit {status}, last line '{last[:120]}'"

    print(f"{args.name}: {outcome} ({reason}) in {seconds:.0f} s, peak {peak_mib:.0f} MiB, log {args.log}")
    if outcome != args.expect:
        for line in lines[-15:]:
            print(f"  {line}")
    sys.exit(0 if outcome == args.expect else 1)


if __name__ == "__main__":
    main()
