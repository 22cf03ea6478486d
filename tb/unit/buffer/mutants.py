#!/usr/bin/env python3
# Cell buffer planted faults

import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BENCH = ROOT / "tb" / "unit" / "buffer"
BUILD = ROOT / "build" / "unit" / "buffer" / "mutants"
PACKAGES = ["pkg/router_hash_pkg.sv", "pkg/router_pkg.sv"]
SOURCES = {
    "cell_buffer": PACKAGES + ["buffer/buffer_arbiter.sv", "buffer/cell_buffer.sv"],
    "refcount_manager": PACKAGES + ["common/sdp_ram.sv", "buffer/buffer_arbiter.sv", "buffer/chain_queue.sv",
                                    "buffer/refcount_manager.sv"],
}
BENCHES = {"cell_buffer": "cell_buffer_bench.cpp", "refcount_manager": "refcount_bench.cpp"}

# name, file, original line, planted line, unit whose bench must fail
MUTANTS = [
    ("cell_from_grant", "buffer/cell_buffer.sv",
     "        cell_number = cell_number | (held_cell[port] & {CELL_BITS{selected_port[quarter][QUARTER_SLICES][port]}});",
     "        cell_number = cell_number | (held_cell[port] & {CELL_BITS{write_grant[quarter][port]}});",
     "cell_buffer"),
    ("half_of_other_quarter", "buffer/cell_buffer.sv",
     "        half = half | (held_half[port] & selected_port[quarter][QUARTER_SLICES][port]);",
     "        half = half | (held_half[port] & selected_port[quarter ^ 1][QUARTER_SLICES][port]);",
     "cell_buffer"),
    ("table_shifted_one", "buffer/cell_buffer.sv",
     "      double_error[quarter] = 1'(UNCORRECTABLE >> syndrome[quarter]);",
     "      double_error[quarter] = 1'(UNCORRECTABLE >> (syndrome[quarter] ^ 8'd1));",
     "cell_buffer"),
    ("prefix_skips_neighbour", "buffer/buffer_arbiter.sv",
     "      for (int lower = 0; lower < REQUESTERS; lower++) below[lower] = lower < index;",
     "      for (int lower = 0; lower < REQUESTERS; lower++) below[lower] = lower + 1 < index;",
     "cell_buffer"),
    ("prefix_skips_neighbour", "buffer/buffer_arbiter.sv",
     "      for (int lower = 0; lower < REQUESTERS; lower++) below[lower] = lower < index;",
     "      for (int lower = 0; lower < REQUESTERS; lower++) below[lower] = lower + 1 < index;",
     "refcount_manager"),
    ("fetch_ignores_arriving", "buffer/refcount_manager.sv",
     "    assign fetch = write_pointer != read_pointer && 3'(ahead_count) + 3'(free_arriving) < 3'(AHEAD);",
     "    assign fetch = write_pointer != read_pointer && 3'(ahead_count) < 3'(AHEAD);",
     "refcount_manager"),
    ("two_registers_ahead", "buffer/refcount_manager.sv",
     "    assign fetch = write_pointer != read_pointer && 3'(ahead_count) + 3'(free_arriving) < 3'(AHEAD);",
     "    assign fetch = write_pointer != read_pointer && 3'(ahead_count) + 3'(free_arriving) < 3'(AHEAD - 1);",
     "refcount_manager"),
    ("take_without_wrap", "buffer/refcount_manager.sv",
     "    if (free_pop) ahead_take <= ahead_take == 2'(AHEAD - 1) ? '0 : ahead_take + 1'b1;",
     "    if (free_pop) ahead_take <= ahead_take + 1'b1;",
     "refcount_manager"),
    ("level_without_arriving", "buffer/refcount_manager.sv",
     "  assign free_level = free_stored + (CELL_BITS + 1)'(free_arriving) + (CELL_BITS + 1)'(ahead_count);",
     "  assign free_level = free_stored + (CELL_BITS + 1)'(ahead_count);",
     "refcount_manager"),
    ("alloc_arbiter_unmasked", "buffer/refcount_manager.sv",
     "    .clock, .reset, .request(alloc_asking & ~alloc_answer), .enable(ready && free_poppable),",
     "    .clock, .reset, .request(alloc_asking), .enable(ready && free_poppable),",
     "refcount_manager"),
    ("grant_from_arriving", "buffer/refcount_manager.sv",
     "  assign free_poppable = ahead_count != '0;",
     "  assign free_poppable = ahead_count != '0 || free_arriving;",
     "refcount_manager"),
]


def run(name, file, original, planted, unit):
    tree = BUILD / f"{name}_{unit}"
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")

    # plant the fault on exactly one line
    path = tree / "rtl" / file
    lines = path.read_text().split("\n")
    if lines.count(original) != 1:
        print(f"mutants: FAIL {name}, the line to plant is not in {file} exactly once")
        return False
    path.write_text("\n".join(planted if line == original else line for line in lines))

    print(f"mutants: {name} in {file}, building {unit}", flush=True)
    sources = [str(tree / "rtl" / source) for source in SOURCES[unit]]
    build = subprocess.run(
        ["verilator", "--cc", "--exe", "--build", "-j", "2", "-Wall", "--x-assign", "unique", "--x-initial", "unique",
         str(ROOT / "lint" / "verilator.vlt"), "-CFLAGS", f"-O2 -I{BENCH} -I{ROOT / 'refmodel' / 'include'}",
         "--public-flat-rw", "--top-module", unit, "-Mdir", str(tree / "obj"), *sources, str(BENCH / BENCHES[unit])],
        capture_output=True, text=True)
    (tree / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(f"mutants: FAIL {name} does not build, see {tree / 'build.log'}")
        return False

    # the bench must fail: a failed case, an assertion or a run stopped at its limit
    print(f"mutants: {name}, running the {unit} bench", flush=True)
    try:
        result = subprocess.run([str(tree / "obj" / f"V{unit}"), "+seed=1"], capture_output=True, text=True,
                                timeout=1200)
        log, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired as expired:
        log, status = (expired.stdout or b"").decode() + (expired.stderr or b"").decode(), "timeout"
    (tree / "run.log").write_text(log)
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", log, re.M)
    first = next((line for line in log.splitlines() if re.search(r"FAIL|%Error|error", line)), "")
    if closing and int(closing[-1][1]) == 0 and status == 0:
        print(f"mutants: FAIL {name} not caught ({closing[-1][0]} passed, 0 failed)")
        return False
    summary = f"{closing[-1][1]} failed" if closing else f"stopped ({status})"
    print(f"mutants: ok   {name} caught, {summary}: {first.strip()[:150]}")
    return True


def main():
    caught = sum(run(*mutant) for mutant in MUTANTS)
    print(f"{caught} passed, {len(MUTANTS) - caught} failed")
    sys.exit(0 if caught == len(MUTANTS) else 1)


if __name__ == "__main__":
    main()
