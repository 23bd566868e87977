#!/usr/bin/env python3
"""Bounded proof of the group engine's pending bit rule, on the group engine alone.

The engine's inputs are free under the assumptions of group_pending_env.sv, and the checker of
the bench watches one group picked by a free constant. The init address, the refresh timer and
the pending scan pointer are cut to free values in every cycle, so the initialization may end at
once, a refresh may fall due in any cycle and the scan may point at any group. These cuts only
add behaviour. The proof prints the depth reached and passes only when every step up to the
depth is proved; a counterexample, a time-out or an unparsed result fails. The self-test reopens
the merge and the staged race windows one at a time and expects each to fail.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SOURCES = ["rtl/rrb_pkg.sv", "tb/group_pending_check.sv", "tests/formal/group_pending_env.sv"]
CUTS = ["init_address", "refresh_timer", "pending_entry", "final_skip", "pass_stop"]

# each reopens one race window and must fail
MUTATIONS = {
    "merge": ("merge_clear <= merge_read_valid && !write_now_merge && !merge_stale_op;", "merge_clear <= merge_read_valid && !merge_stale_op;"),
    "staged": ("if (write_next_staged) begin", "if (1'b0) begin"),
}


def sby_file(engine, depth):
    files = [os.path.join(ROOT, name) for name in SOURCES[:1] + [engine] + SOURCES[1:]]
    names = " ".join(os.path.basename(name) for name in files)
    cuts = " ".join(f"group_engine/{name}" for name in CUTS)
    return "\n".join([
        "[options]", "mode bmc", f"depth {depth}", "",
        "[engines]", "abc bmc3", "",
        "[script]",
        f"read_slang {names} --top group_engine",
        "prep -top group_engine",
        f"cutpoint {cuts}", "",
        "[files]", *files, "",
    ])


def prove(engine, out, depth, timeout):
    os.makedirs(out, exist_ok=True)
    name = os.path.join(out, "group_pending.sby")
    with open(name, "w") as handle:
        handle.write(sby_file(engine, depth))
    work = os.path.join(out, "group_pending")
    shutil.rmtree(work, ignore_errors=True)
    log_path = os.path.join(out, "proof.log")
    try:
        result = subprocess.run([os.environ.get("SBY", "sby"), "-f", name], cwd=out,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"pending-proof: {engine}: UNDECIDED, no result within {timeout} s")
        return None
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    reached = re.search(r"No output asserted in (\d+) frames", result.stdout)
    failed = re.search(r"failed assertion .* step (\d+)", result.stdout)
    if "DONE (PASS" in result.stdout and reached and int(reached.group(1)) == depth:
        print(f"pending-proof: {engine}: no violation in {depth} cycles from reset")
        return True
    if "DONE (FAIL" in result.stdout and failed:
        trace = os.path.join(work, "engine_0", "trace.vcd")
        print(f"pending-proof: {engine}: violated in step {failed.group(1)}, trace in {trace}")
        return False
    print(f"pending-proof: {engine}: UNDECIDED, see {log_path}")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", default="rtl/group_engine.sv")
    parser.add_argument("--out", default="build/pending-proof")
    parser.add_argument("--depth", type=int, default=40)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    engine = os.path.abspath(os.path.join(ROOT, args.engine))
    if not os.path.isfile(engine):
        print(f"pending-proof: no engine at {args.engine}")
        return 1
    if args.self_test:
        with open(engine) as source:
            text = source.read()
        caught = 0
        for name, (before, after) in MUTATIONS.items():
            out = os.path.join(ROOT, args.out, "self-test", name)
            os.makedirs(out, exist_ok=True)
            if text.count(before) != 1:
                print(f"pending-proof: self-test {name}: the text to change is not in {args.engine} once")
                continue
            mutant = os.path.join(out, "group_engine.sv")
            with open(mutant, "w") as handle:
                handle.write(text.replace(before, after))
            if prove(mutant, out, args.depth, args.timeout) is False:
                caught += 1
        print(f"pending-proof: self-test, {caught} of {len(MUTATIONS)} race windows reopened were caught")
        return 0 if caught == len(MUTATIONS) else 1

    verdict = prove(engine, os.path.join(ROOT, args.out), args.depth, args.timeout)
    print("pending-proof: PASS" if verdict else "pending-proof: FAIL")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
