#!/usr/bin/env python3
"""Run clock_report.tcl in OpenROAD and pass only on its own PASS line."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("clock_report.tcl")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--taps", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow", choices=["slow", "typ", "fast"])
    parser.add_argument("--figures-only", action="store_true",
                        help="report the insertion without judging the limits, for the typical and fast corners")
    parser.add_argument("--leaves", help="write every leaf to this TSV file")
    parser.add_argument("--report", help="copy of the report")
    parser.add_argument("--insertion-min", type=float, default=2.2)
    parser.add_argument("--insertion-max", type=float, default=2.7)
    parser.add_argument("--skew-max", type=float, default=0.5)
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    env = dict(os.environ)
    env.update({
        "CLOCK_DEF": args.def_file,
        "CLOCK_SPEF": args.spef,
        "CLOCK_SDC": " ".join(args.sdc),
        "CLOCK_TAPS": args.taps,
        "CLOCK_LEFS": " ".join(args.lef),
        "CLOCK_LIBS": " ".join(args.lib),
        "CLOCK_LEAVES": args.leaves or "",
        "CLOCK_INSERTION_MIN_NS": str(args.insertion_min),
        "CLOCK_INSERTION_MAX_NS": str(args.insertion_max),
        "CLOCK_SKEW_MAX_NS": str(args.skew_max),
        "SDC_MODE": args.mode,
        "CLOCK_CORNER": args.corner,
        "CLOCK_JUDGE_LIMITS": "0" if args.figures_only else "1",
    })
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads),
               "-exit", str(SCRIPT)]
    try:
        run = subprocess.run(command, env=env, stdout=subprocess.PIPE,
                             stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        output, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\nERROR: timed out after {args.timeout} s\n"
        code = -1
    except OSError as error:
        output, code = f"ERROR: cannot run {args.openroad}: {error}\n", -1

    sys.stdout.write(output)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(output)

    verdicts = [line for line in output.splitlines() if line.startswith("CLOCK REPORT ")]
    expected = "CLOCK REPORT DONE" if args.figures_only else "CLOCK REPORT PASS"
    if code == 0 and verdicts and verdicts[-1] == expected:
        return 0
    if not verdicts or verdicts[-1] == expected:
        print(f"clock_report: FAIL, OpenROAD exited with {code} before a verdict")
    return 1


if __name__ == "__main__":
    sys.exit(main())
