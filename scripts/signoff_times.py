#!/usr/bin/env python3
"""Run times of one whole sign-off run, for its run record.

Reads the run's folder (build/signoff/NAME): report.json for each check's seconds as the report
gives them, and each
tool session's command file (*.log.cmd, written when the session starts) against its log
(last written when it ends) for the session's wall time. Prints the longest checks and the
longest sessions, and the longest session against the time-out: the command stops a tool
session after BASE minutes times the configuration's patience (its message for the timer:
'had not finished after 60 minutes').

Exits 1 when the folder, the report or a session's log is missing, when the report holds no
check or a check without seconds, when no session is found, or when the longest session has
used more than --share of its time-out.

    signoff_times.py build/signoff/grosseto_tlb_eco signoff/grosseto_tlb_eco.toml
"""
import argparse
import json
import pathlib
import sys
import tomllib


def fail(message):
    print(f"signoff times: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run_dir", type=pathlib.Path, help="the run's folder, build/signoff/NAME")
    parser.add_argument("config", type=pathlib.Path, help="the configuration the run used")
    parser.add_argument("--base-minutes", type=float, default=60.0,
                        help="a tool session's time-out at patience 1 (default 60)")
    parser.add_argument("--share", type=float, default=0.5,
                        help="largest share of the time-out that the longest session may use (default 0.5)")
    parser.add_argument("--top", type=int, default=5, help="how many checks and sessions to list")
    args = parser.parse_args()

    if not args.run_dir.is_dir():
        fail(f"{args.run_dir} is not a folder")
    report_path = args.run_dir / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        checks = report["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{report_path} can't be read: {error}")
    if not checks:
        fail(f"{report_path} holds no check")
    check_times = []
    for name, check in checks.items():
        if not isinstance(check.get("seconds"), (int, float)):
            fail(f"check {name} has no seconds in {report_path}")
        check_times.append((check["seconds"], name, check.get("status", "?")))
    check_times.sort(reverse=True)

    try:
        config = tomllib.loads(args.config.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config} can't be read: {error}")
    patience = config.get("patience", 1)
    if not isinstance(patience, (int, float)) or patience <= 0:
        fail(f"patience {patience!r} in {args.config} is not a positive number")
    timeout_s = args.base_minutes * 60 * patience

    sessions = []
    for command in sorted(args.run_dir.rglob("*.log.cmd")):
        log = command.with_suffix("")
        if not log.is_file():
            fail(f"{log} is missing (session started, no log)")
        seconds = log.stat().st_mtime - command.stat().st_mtime
        sessions.append((max(seconds, 0.0), str(log.relative_to(args.run_dir))))
    if not sessions:
        fail(f"no tool session (*.log.cmd) under {args.run_dir}")
    sessions.sort(reverse=True)

    print(f"signoff times: {report.get('name', args.run_dir.name)}, verdict {report.get('verdict', '?')}, "
          f"patience {patience}, session time-out {timeout_s / 60:.0f} min")
    for seconds, name, status in check_times[:args.top]:
        print(f"  check   {name:<48} {status:<5} {seconds:8.0f} s (the report's seconds)")
    for seconds, name in sessions[:args.top]:
        print(f"  session {name:<54} {seconds:8.0f} s")
    longest_s, longest = sessions[0]
    share = longest_s / timeout_s
    line = (f"longest session {longest}: {longest_s / 60:.1f} min of {timeout_s / 60:.0f} min "
            f"({100 * share:.0f}% of its time-out)")
    if share > args.share:
        fail(f"{line}, more than {100 * args.share:.0f}%")
    print(f"signoff times: pass {line}")


if __name__ == "__main__":
    main()
