#!/usr/bin/env python3
# Reset review runs

import argparse
import hashlib
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "reset_review_tb.sv"
TOP = "reset_review_tb"

PULSE = ["+test=pulse", "+case=short"]
RUNS = {
    "pulse-1": PULSE + ["+pulse_cycles=1"],
    "pulse-2": PULSE + ["+pulse_cycles=2"],
    "pulse-3": PULSE + ["+pulse_cycles=3"],
    "pulse-4": PULSE + ["+pulse_cycles=4"],
    "pulse-5": PULSE + ["+pulse_cycles=5"],
    "pulse-15": PULSE + ["+pulse_cycles=15"],
    "glitch": PULSE + ["+glitch_ns=0.300"],
    "glitch-skew": PULSE + ["+glitch_ns=0.300", "+skew_ns=0.400"],
    "glitch-skew-input": PULSE + ["+glitch_ns=0.300", "+skew_ns=0.400", "+cut_on_input", "+trials=40"],
    "edge-before": PULSE + ["+pulse_cycles=20", "+lead_ns=0.005"],
    "edge-after": PULSE + ["+pulse_cycles=20", "+lead_ns=-0.005"],
    "scan-pulse-1": PULSE + ["+pulse_cycles=1", "+scan_mode"],
    "scan-glitch": PULSE + ["+glitch_ns=0.300", "+scan_mode"],
    "powerhigh-1": ["+test=powerhigh", "+case=short", "+seed=1"],
    "powerhigh-2": ["+test=powerhigh", "+case=short", "+seed=2"],
    "powerhigh-3": ["+test=powerhigh", "+case=short", "+seed=3"],
    "stall-1": ["+test=stall", "+case=short", "+seed=1", "+stall_after=0"],
    "stall-2": ["+test=stall", "+case=short", "+seed=2", "+stall_after=40"],
}


def say(message):
    print(f"eco-review: {message}", flush=True)


def build(sources, work):
    digest = hashlib.sha256()
    for path in [BENCH, *sources]:
        digest.update(str(Path(path).resolve()).encode() + b"\0")
        digest.update(Path(path).read_bytes())
    folder = work / f"verilator_{digest.hexdigest()[:12]}"
    binary = folder / TOP
    if binary.exists():
        say(f"reusing the build in {folder}")
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    say(f"compiling the bench and {len(sources)} design files")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "--x-initial", "unique",
               "--top-module", TOP, "--Mdir", str(folder), "-o", TOP, str(BENCH), *map(str, sources)]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        for line in (result.stdout + result.stderr).splitlines():
            if "%Error" in line:
                print(f"  {line}")
        say(f"FAIL: the bench does not build, see {folder / 'build.log'}")
        return None
    say(f"built in {time.time() - started:.0f} s")
    return binary


def simulate(binary, name, arguments, work, timeout):
    seed = next((argument.split("=")[1] for argument in arguments if argument.startswith("+seed=")), "1")
    command = [str(binary), f"+case_dir={ROOT / 'tests' / 'cases'}", *arguments, "+verilator+rand+reset+2",
               f"+verilator+seed+{seed}"]
    log = work / f"{name}.log"
    started = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\ntimed out after {timeout} s\n"
        code = None
    log.write_text(output)
    lines = output.splitlines()
    results = [line for line in lines if line.startswith("RESULT ")]
    passed = code == 0 and len(results) == 1 and results[0].startswith("RESULT PASS")
    shown = [line for line in lines if line.startswith(("REVIEW FAIL", "RESULT", "%Error"))]
    shown += [line for line in lines if line.startswith("[") and ("cuts run" in line or "over all" in line
                                                                  or "ports 10 ps" in line or "beats taken" in line)]
    report = [f"eco-review: {name}: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s ({log})"]
    report += [f"  {line}" for line in shown]
    if code is None:
        report.append("  simulation timed out")
    elif not results:
        report.append(f"  simulation ended with code {code} and no result line")
    return passed, report


def main():
    parser = argparse.ArgumentParser(description="Run the reset review bench on an RTL copy of fse_encoder")
    parser.add_argument("--rtl", nargs="+", required=True, help="design files")
    parser.add_argument("--models", nargs="*", default=[], help="memory models")
    parser.add_argument("--runs", default=",".join(RUNS), help="comma-separated run names")
    parser.add_argument("--consistency-only", action="store_true",
                        help="judge the packets only, not whether the ports close with rst_n")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--work", default=str(ROOT / "build" / "review"))
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Check the design and the runs
    sources = [Path(path) for path in arguments.rtl + arguments.models]
    missing = [str(path) for path in sources if not path.is_file()]
    names = [name for name in arguments.runs.split(",") if name]
    unknown = [name for name in names if name not in RUNS]
    if missing or unknown or not names:
        say(f"FAIL: missing files {missing}, unknown runs {unknown}")
        print("0 passed, 1 failed")
        return 1
    folders = sorted({str(path.parent) for path in map(Path, arguments.rtl)})
    judged = "packets only" if arguments.consistency_only else "packets and closed ports"
    say(f"design of {len(arguments.rtl)} files in {', '.join(folders)}, {len(names)} runs, judging {judged}")

    # Build once, then run
    binary = build(sources, work)
    if binary is None:
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        extra = ["+consistency_only"] if arguments.consistency_only else []
        jobs = [pool.submit(simulate, binary, name, RUNS[name] + extra, work, arguments.timeout) for name in names]
        for job in jobs:
            good, report = job.result()
            print("\n".join(report), flush=True)
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
