#!/usr/bin/env python3
# Reset handshake runs

import argparse
import fcntl
import hashlib
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "reset_eco_tb.sv"
TOP = "reset_eco_tb"
CUTS = ["stalled", "input", "output", "both"]
SECOND_CASES = ["short", "reset_b"]

# First stream of each cut, and the output beats over which its cut point is drawn. In reset_a the input
# is still offering beats up to about beat 65, and its input is rarely ready while a section leaves, so the
# cuts that need both come from the longer random case.
FIRST_CASES = {"stalled": ("reset_a", 64), "output": ("reset_a", 64), "input": ("random", 600), "both": ("random", 600)}


def say(label, message):
    print(f"{label}: {message}", flush=True)


def relative(path):
    path = Path(path).absolute()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def build_folder(work, simulator, sources, defines):
    digest = hashlib.sha256()
    for part in [simulator, *defines]:
        digest.update(part.encode() + b"\0")
    for path in [BENCH, *sources]:
        digest.update(str(Path(path).resolve()).encode() + b"\0")
        digest.update(Path(path).read_bytes())
    return work / f"{simulator}_{digest.hexdigest()[:12]}"


def netlist_sources(netlist, folder):
    sys.path.insert(0, str(ROOT / "scripts"))
    import scan_flush

    folder.mkdir(parents=True, exist_ok=True)
    models = scan_flush.kit_models() + scan_flush.MACRO_MODELS
    parsed = scan_flush.Netlist(netlist, scan_flush.read_pins(models))
    return scan_flush.write_models(parsed, folder) + models, parsed.module


def compile_bench(label, simulator, sources, defines, folder):
    binary = folder / (f"obj/{TOP}" if simulator == "verilator" else f"{TOP}.vvp")
    log = folder / "build.log"
    with open(folder.parent / f"{folder.name}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if binary.exists():
            say(label, f"reusing the {simulator} build in {relative(folder)}")
            return binary
        folder.mkdir(parents=True, exist_ok=True)
        say(label, f"compiling the bench and {len(sources)} design files with {simulator}")
        flags = [f"-D{define}" for define in defines]
        if simulator == "verilator":
            command = ["verilator", "--binary", "--timing", "-j", "3", "-Wno-fatal", "--x-initial", "unique",
                       "--top-module", TOP, "--Mdir", str(folder / "obj"), "-o", TOP, *flags, str(BENCH),
                       *map(str, sources)]
        else:
            command = ["iverilog", "-g2012", "-s", TOP, "-o", str(binary), *flags, str(BENCH), *map(str, sources)]
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        log.write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not binary.exists():
            for line in (result.stdout + result.stderr).splitlines():
                if "error" in line.lower():
                    print(f"  {line}")
            say(label, f"FAIL: {simulator} cannot build the bench, see {relative(log)}")
            return None
        say(label, f"built in {time.time() - started:.0f} s")
        return binary


def plan_runs(test, count, first_seed):
    runs = []
    for index in range(count):
        seed = first_seed + index
        if test == "powerup":
            name = f"seed {seed}"
            arguments = [f"+seed={seed}", f"+offer_early={seed % 2}", "+second=short"]
        else:
            cut = CUTS[index % len(CUTS)]
            offer_early = (index // len(CUTS)) % 2
            second = SECOND_CASES[(index // (2 * len(CUTS))) % len(SECOND_CASES)]
            first, span = FIRST_CASES[cut]
            offer = "offered during reset" if offer_early else "offered at in_ready"
            name = f"seed {seed}, {first} cut {cut}, then {second} {offer}"
            arguments = [f"+seed={seed}", f"+first={first}", f"+cut_span={span}", f"+cut={cut}",
                         f"+offer_early={offer_early}", f"+second={second}"]
        runs.append((seed, name, arguments))
    return runs


def simulate(label, simulator, binary, test, seed, name, arguments, folder, timeout, settle_ns):
    log = folder / f"{test}_{seed}.log"
    command = [str(binary)] if simulator == "verilator" else ["vvp", "-n", str(binary)]
    command += [f"+test={test}", f"+case_dir={ROOT / 'tests' / 'cases'}", f"+settle_ns={settle_ns}", *arguments]
    if simulator == "verilator":
        command += ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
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
    faults = [line for line in lines if line.startswith("RESET FAIL")]
    results = [line for line in lines if line.startswith("RESULT ")]
    errors = [line for line in lines if line.startswith("%Error") or "timed out" in line]
    passed = code == 0 and len(results) == 1 and results[0].startswith("RESULT PASS") and not faults and not errors
    report = [f"{label}: {name}: {'PASS' if passed else 'FAIL'} in {time.time() - started:.0f} s ({relative(log)})"]
    report += [f"  {line}" for line in faults + errors + results]
    if code is None:
        report.append("  simulation timed out")
    elif not results:
        report.append(f"  simulation ended with code {code} and no result line")
    return passed, report


def main():
    parser = argparse.ArgumentParser(description="Run the reset handshake tests on RTL or a gate netlist")
    parser.add_argument("--test", choices=["powerup", "traffic"], required=True)
    parser.add_argument("--rtl", nargs="*", default=[], help="design files, for an RTL run")
    parser.add_argument("--models", nargs="*", default=[], help="memory models, for an RTL run")
    parser.add_argument("--netlist", help="gate netlist, simulated with the kit's cell models in Icarus")
    parser.add_argument("--top", default="fse_encoder", help="module name of the design")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--runs", type=int, default=20)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one simulation")
    parser.add_argument("--settle-ns", default="0.010", help="time after each fall of rst_n at which the ports are checked")
    parser.add_argument("--work", default=str(ROOT / "build" / "eco_tb"))
    arguments = parser.parse_args()
    label = f"eco-reset-{arguments.test}"
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Gather the design
    simulator = arguments.simulator
    top = arguments.top
    if arguments.netlist:
        simulator = "icarus"
        netlist = Path(arguments.netlist)
        if not netlist.is_file():
            say(label, f"FAIL: no netlist at {netlist}")
            print("0 passed, 1 failed")
            return 1
        say(label, f"mapping {relative(netlist)} onto the kit's cell models")
        sources, top = netlist_sources(netlist, work / f"netlist_{netlist.stem}")
        design = f"netlist {relative(netlist)}"
    else:
        sources = [Path(path) for path in arguments.rtl + arguments.models]
        missing = [str(path) for path in sources if not path.is_file()]
        if not arguments.rtl or missing:
            say(label, f"FAIL: design files missing: {' '.join(missing) or 'none given'}")
            print("0 passed, 1 failed")
            return 1
        folders = sorted({str(relative(path.parent)) for path in map(Path, arguments.rtl)})
        design = f"RTL of {len(arguments.rtl)} files in {', '.join(folders)}"
    say(label, f"design {design}, top {top}, simulator {simulator}")

    # Build once for every run
    defines = [f"DUT_TOP={top}"]
    folder = build_folder(work, simulator, sources, defines)
    binary = compile_bench(label, simulator, sources, defines, folder)
    if binary is None:
        print("0 passed, 1 failed")
        return 1

    # Simulate
    runs = plan_runs(arguments.test, arguments.runs, arguments.first_seed)
    say(label, f"{len(runs)} runs, {arguments.jobs} at a time, {arguments.timeout} s each at most")

    def one(run):
        seed, name, extra = run
        return simulate(label, simulator, binary, arguments.test, seed, name, extra, folder, arguments.timeout,
                        arguments.settle_ns)

    passed = failed = 0
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for good, report in pool.map(one, runs):
            print("\n".join(report), flush=True)
            passed += good
            failed += not good

    say(label, f"{'PASS' if failed == 0 and passed > 0 else 'FAIL'} on {design}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
