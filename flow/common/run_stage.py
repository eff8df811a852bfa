#!/usr/bin/env python3
import argparse
import resource
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Run one flow stage with a log, its run time and peak memory.")
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    args.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with args.log.open("w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        status = process.wait()
    seconds = time.monotonic() - start

    # ru_maxrss of the children is the largest single process, in KiB on Linux.
    peak_mib = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    args.summary.write_text(f"stage {args.stage}\nstatus {status}\nseconds {seconds:.0f}\npeak_mib {peak_mib:.0f}\n")
    print(f"{args.stage}: {seconds:.0f} s, peak {peak_mib:.0f} MiB, exit {status}")
    sys.exit(status)


if __name__ == "__main__":
    main()
